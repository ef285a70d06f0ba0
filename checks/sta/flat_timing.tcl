# ------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold across the top and the lanes
# ------------------------------------------------------------------

# Setup is held to zero at the slow corner and hold at every corner. The
# worst slack covers every check of its side (setup, recovery, gating and
# path delays, or hold and removal).

set verdict_label "FLAT"
if {[catch {source [file join [file dirname [info script]] flat_session.tcl]} message]} {
  puts "$verdict_label FAIL $::env(STA_MODE) $::env(STA_CORNER): session did not load: $message"
  exit 1
}

set label "$mode $corner"
set misses $load_faults
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set figures {}
file delete -force $out_dir/setup.rpt $out_dir/hold.rpt $out_dir/violators.rpt

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------
# A session that failed to link still reaches the verdict.
if {[catch {
  foreach side $sides {
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    if {abs($worst) > 1e20} {
      lappend misses "$name: no constrained path"
      continue
    }
    lappend figures [format "%s WNS %.3f ns TNS %.3f ns" $name $worst $total]
    if {$worst < 0} {
      lappend misses [format "%s WNS %.3f ns" $name $worst]
    }

    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap input_pin fanout} -digits 3 > $out_dir/$name.rpt
    puts "worst $name paths, $label:"
    report_checks -path_delay $side -group_path_count 5 -format end -digits 3
  }

  report_check_types -violators -max_delay -min_delay -recovery -removal \
    -clock_gating_setup -clock_gating_hold > $out_dir/violators.rpt
} message]} {
  lappend misses "timing: $message"
}

# A warning while timing, such as two clocks without a common period, is
# printed but does not fail the run. OpenSTA then takes the closest pair of
# edges it found, so such a slack errs on the pessimistic side.
set timing_warnings {}
foreach report [glob -nocomplain $out_dir/{setup,hold,violators}.rpt] {
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(Warning|Error)} $line] && $line ni $timing_warnings} {
      lappend timing_warnings $line
    }
  }
  close $file
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
if {$unannotated < 0} {
  lappend figures "parasitics not counted"
} else {
  lappend figures "$unannotated unannotated and $partial partly annotated drivers"
}
lappend figures "$black_boxes black boxes"
if {$fault_count > [llength $load_faults]} {
  lappend misses "[expr {$fault_count - [llength $load_faults]}] more load faults not listed"
}
foreach line $timing_warnings {
  puts "$verdict_label NOTE $label: $line"
}
if {[llength $misses]} {
  foreach miss $misses {
    puts "$verdict_label MISS $label: $miss"
  }
  puts "$verdict_label FAIL $label: [join $figures {, }]"
  exit 1
}
puts "$verdict_label PASS $label: [join $figures {, }]"
exit 0
