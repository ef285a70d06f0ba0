# ------------------------------------------------------------------
# abstract.tcl
# Lane timing views and LEF for the top
# ------------------------------------------------------------------

# Run once for each corner, with CORNERS naming that corner alone.
# ABSTRACT_SOURCE names the stage whose database is read (3_place when
# unset). From the clock tree stage on the lane has its own tree, and the
# routed lane (6_final) is timed on its extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [env_var_or_empty ABSTRACT_SOURCE]
if {$stage eq ""} {
  set stage 3_place
}
set tree_built [expr {[string index $stage 0] >= 4}]
set corner $::env(CORNERS)
set spef_file $::env(RESULTS_DIR)/${stage}_$corner.spef

read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
if {$stage eq "6_final"} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------
# The clock port's driving cell would be counted into every arc of the
# view, so the ports are driven ideally here. The parasitics are read
# again, as the timer keeps the reduced nets of the first arrival that
# the port budgets asked for.
set_drive 0 [all_inputs]
if {$stage eq "6_final"} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(WORK_HOME)/views
# Each corner's library has a name of its own, since a second library of
# the same name is not read for another corner.
set lib_file $::env(WORK_HOME)/views/deint_lane_$corner.lib
write_timing_model -library_name deint_lane_$corner -cell_name deint_lane $lib_file

# A placed lane has no clock tree yet, and its unbuffered clock net
# (several ns) would stand in the view as the lane's insertion delay. Its
# clock tree arcs are dropped, so that the lane's registers are clocked
# ideally like the top's at that stage. A lane with its tree keeps them,
# so that the top's tree allows for the lane's own insertion delay.
if {$tree_built} {
  utl::info FLW 933 "lane view $corner from $stage: clock tree arcs kept"
} else {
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
}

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
