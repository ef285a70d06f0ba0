# ------------------------------------------------------------------
# abstract.tcl
# Lane timing views and LEF for the top
# ------------------------------------------------------------------

# Run once for each corner, with CORNERS naming that corner alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block  [ord::get_db_block]
set corner $::env(CORNERS)

# ------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------
# The clock port's driving cell would be counted into every arc of the
# view, so the ports are driven ideally here.
set_drive 0 [all_inputs]
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(WORK_HOME)/views
# Each corner's library has a name of its own, since a second library of
# the same name is not read for another corner.
set lib_file $::env(WORK_HOME)/views/deint_lane_$corner.lib
write_timing_model -library_name deint_lane_$corner -cell_name deint_lane $lib_file

# The placed lane has no clock tree yet, and its unbuffered clock net
# (several ns) would stand in the view as the lane's insertion delay. The
# clock tree arcs are dropped, so that the lane's registers are clocked
# ideally like the top's at this stage.
set channel [open $lib_file r]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set dropped 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string trim $line] eq "timing() \{"
      && [string match "*_clock_tree_path;*" [lindex $lines [expr {$index + 2}]]]} {
    set indent [string range $line 0 [expr {[string first t $line] - 1}]]
    while {$index < [llength $lines] && [lindex $lines $index] ne "$indent\}"} {
      incr index
    }
    incr dropped
    continue
  }
  lappend kept $line
}
set channel [open $lib_file w]
puts -nonewline $channel [join $kept "\n"]
close $channel
utl::info FLW 932 "lane view $corner: $dropped clock tree arcs dropped"

# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------
# Metal1 to Metal4 are the lane's own and are blocked whole. Above them
# only the grid's Metal5 landing pads are blocked, so that the top can
# route Metal5 across the lane, and TopMetal1 holds the supply pins.
if {$corner eq "slow"} {
  set lef_file $::env(RESULTS_DIR)/deint_lane.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  set metal5 [[[ord::get_db] getTech] findLayer Metal5]
  set pads {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes {}
        set x 0
        set y 0
        if {![$box isVia]} {
          set shapes [list $box]
        } else {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          set shapes [$via getBoxes]
        }
        foreach shape $shapes {
          if {[$shape getTechLayer] eq $metal5} {
            lappend pads [format "      RECT %.3f %.3f %.3f %.3f ;" \
              [ord::dbu_to_microns [expr {$x + [$shape xMin]}]] \
              [ord::dbu_to_microns [expr {$y + [$shape yMin]}]] \
              [ord::dbu_to_microns [expr {$x + [$shape xMax]}]] \
              [ord::dbu_to_microns [expr {$y + [$shape yMax]}]]]
          }
        }
      }
    }
  }

  set channel [open $lef_file r]
  set text [read $channel]
  close $channel
  if {![regsub {(\n\s*LAYER Metal5 ;\n)(\s*RECT[^\n]*\n)+} $text \
        "\\1[join [lsort -unique $pads] \n]\n" text]} {
    utl::error FLW 930 "no Metal5 obstruction in $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
  utl::info FLW 931 "lane LEF: [llength [lsort -unique $pads]] Metal5 pads of the grid"
}
