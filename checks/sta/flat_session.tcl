# ------------------------------------------------------------------
# flat_session.tcl
# Top and lane netlists linked and annotated together
# ------------------------------------------------------------------

# Sourced by flat_timing.tcl and clock_tree.tcl in OpenSTA. Every message
# that a reading step prints is kept in load.log, and any warning or error
# among them is a load fault, so that a net left out of a SPEF or a port
# left out of the SDC shows in the verdict.

set mode         $::env(STA_MODE)
set corner       $::env(STA_CORNER)
set out_dir      $::env(STA_OUT)
set load_faults  {}
set fault_count  0

file mkdir $out_dir
set load_log [open $out_dir/load.log w]

proc note_fault {text} {
  incr ::fault_count
  if {[llength $::load_faults] < 10} {
    lappend ::load_faults $text
  }
}

proc load_step {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts $::load_log "# $what"
  puts $::load_log $text
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      note_fault "$what: $line"
    }
  }
  if {$failed} {
    note_fault "$what: $message"
  }
}

# ------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------
# The lane's module comes from its own netlist, so no lane Liberty view
# is read and every u_laneN links as a hierarchical instance.
foreach liberty $::env(STA_LIBERTY) {
  load_step "read_liberty [file tail $liberty]" [list read_liberty $liberty]
}
load_step "read_verilog lane" [list read_verilog $::env(STA_LANE_NETLIST)]
load_step "read_verilog top"  [list read_verilog $::env(STA_TOP_NETLIST)]
load_step "link_design"       [list link_design deint_top]

set lanes {}
set black_boxes 0
if {[catch {sta::top_instance}] == 0 && [sta::top_instance] ne "NULL"} {
  foreach cell [get_cells -quiet -hierarchical *] {
    if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
      incr black_boxes
      note_fault "link: [get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
    }
  }
  foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq "deint_lane" && ![$cell is_leaf]} {
      lappend lanes [get_full_name $cell]
    }
  }
}
if {![llength $lanes]} {
  note_fault "link: no hierarchical deint_lane instance in deint_top"
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# Parasitics are read before the SDC, whose port budgets take the mean
# clock arrival with the wires in place. A second read of the same SPEF
# moved every slack on trial data, so each file is read once per instance.
load_step "read_spef top" [list read_spef $::env(STA_TOP_SPEF)]
foreach lane $lanes {
  load_step "read_spef $lane" [list read_spef -path $lane $::env(STA_LANE_SPEF)]
}

sta::redirect_string_begin
catch {report_parasitic_annotation -report_unannotated}
set annotation [sta::redirect_string_end]
set annotation_file [open $out_dir/unannotated.rpt w]
puts $annotation_file $annotation
close $annotation_file

set unannotated -1
set partial     -1
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# The tree builder's dummy loads (clkload*) drive no net, so there is no
# parasitic for them to carry. A listed driver without a net is counted
# apart, and every other one stays a fault.
set unconnected 0
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $name -> section]} {
    continue
  }
  if {$name eq "" || $section ne "unannotated"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
    incr unconnected
  }
}
if {$unannotated >= 0} {
  set unannotated [expr {$unannotated - $unconnected}]
}
puts $load_log "# report_parasitic_annotation: $unconnected listed drivers without a net, not counted"

if {$unannotated < 0 || $partial < 0} {
  note_fault "parasitics: no annotation counts in report_parasitic_annotation"
} elseif {$unannotated + $partial > 0} {
  note_fault "parasitics: $unannotated unannotated and $partial partially annotated drivers (unannotated.rpt)"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# With clock_tree_built set, the SDC's port budgets propagate every clock
# and refer to the register nearest the mean arrival. STA_CLOCKS=ideal is
# only for databases without a clock tree.
if {$::env(STA_CLOCKS) eq "propagated"} {
  set clock_tree_built 1
}
foreach sdc_file $::env(STA_SDC) {
  load_step "read_sdc [file tail $sdc_file]" [list read_sdc $sdc_file]
}
if {$::env(STA_CLOCKS) eq "propagated"} {
  load_step "set_propagated_clock" {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
}

close $load_log
