# ------------------------------------------------------------------
# clock_tree.tcl
# Skew and insertion of clk_dp and pclk, flat
# ------------------------------------------------------------------

# Figures come from the late arrival of the clock's rising edge at every
# register clock pin, lane flops, lockup latches and SRAM clocks included,
# so that the skew is the balance of the tree whichever edge a register
# uses. report_clock_skew is not used, because on this kit it overstated
# the skew of these trees.

set verdict_label "CLOCKS"
if {[catch {source [file join [file dirname [info script]] flat_session.tcl]} message]} {
  puts "$verdict_label FAIL $::env(STA_MODE) $::env(STA_CORNER): session did not load: $message"
  exit 1
}

set label "$mode $corner"
set misses $load_faults

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------
#              clock   skew  insertion (ns)
set limits {
               clk_dp  0.7   5.1
               pclk    0.5   4.6
}
set source_ports {wideband clk_w narrowband clk_n}
if {![dict exists $source_ports $mode]} {
  puts "$verdict_label FAIL $label: no clock tree limits for mode $mode"
  exit 1
}
set source_port [dict get $source_ports $mode]

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------
# Latest arrival of the clock's rising edge at one pin, whether the pin
# sees it rise or fall
proc pin_latency {pin clock} {
  set edge_time [[sta::find_clock $clock] time rise]
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        set latency [expr {[$path arrival] - $edge_time}]
        if {$latest eq "" || $latency > $latest} {
          set latest $latency
        }
      }
    }
    $paths finish
  }
  return $latest
}

# ------------------------------------------------------------------
# Skew and insertion
# ------------------------------------------------------------------
if {$::env(STA_CLOCKS) ne "propagated"} {
  lappend misses "clocks are ideal, and the tree figures need propagated clocks"
  set limits {}
}

set figures {}
set clock_file [open $out_dir/clock_pins.rpt w]
if {[catch {
  # arrivals are found only once timing is updated
  sta::worst_slack -max

  foreach {clock skew_limit insertion_limit} $limits {
    if {[get_clocks -quiet $clock] eq ""} {
      lappend misses "$clock is not defined in this mode"
      continue
    }
    set latencies {}
    set missing {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set latency [pin_latency $pin $clock]
      if {$latency eq ""} {
        lappend missing [get_full_name $pin]
        continue
      }
      lappend latencies [list [sta::time_sta_ui $latency] [get_full_name $pin]]
    }
    if {[llength $missing]} {
      lappend misses "[llength $missing] clock pins of $clock without a propagated arrival, [lindex $missing 0] first"
    }
    if {![llength $latencies]} {
      lappend misses "$clock reaches no register"
      continue
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set origin [expr {$clock eq "clk_dp" ? $source_port : $clock}]

    puts $clock_file "# $clock from port $origin, $label, [llength $latencies] clock pins, late arrival (ns)"
    foreach entry $latencies {
      puts $clock_file [format "%8.3f  %s" {*}$entry]
    }
    puts [format "%s: %d clock pins, earliest %.3f ns at %s, latest %.3f ns at %s" \
            $clock [llength $latencies] $earliest $earliest_pin $latest $latest_pin]

    lappend figures [format "%s skew %.3f ns (max %.1f), insertion %.3f ns from %s (max %.1f)" \
                       $clock $skew $skew_limit $latest $origin $insertion_limit]
    if {$skew > $skew_limit} {
      lappend misses [format "%s skew %.3f ns over %.1f" $clock $skew $skew_limit]
    }
    if {$latest > $insertion_limit} {
      lappend misses [format "%s insertion %.3f ns over %.1f" $clock $latest $insertion_limit]
    }
  }
} message]} {
  lappend misses "timing: $message"
}
close $clock_file

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
if {$fault_count > [llength $load_faults]} {
  lappend misses "[expr {$fault_count - [llength $load_faults]}] more load faults not listed"
}
if {[llength $misses]} {
  foreach miss $misses {
    puts "$verdict_label MISS $label: $miss"
  }
  puts "$verdict_label FAIL $label: [expr {[llength $figures] ? [join $figures {, }] : "no figures"}]"
  exit 1
}
puts "$verdict_label PASS $label: [join $figures {, }]"
exit 0
