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
# clk_dp_out against the mean arrival, the sign-off's bar for registers
# on port paths
set forward_tolerance 0.3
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
set pin_latencies [dict create]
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
    dict set pin_latencies $clock $latencies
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

  # ------------------------------------------------------------------
  # Forwarded clock
  # ------------------------------------------------------------------
  # clk_dp_out must leave at the mean arrival at the port registers of
  # the symbol inputs and the decoder port. The mean over the top's own
  # registers, from which the SDC's port budgets count (lanes and banks
  # are macros there), is reported beside it. Both use the same late
  # rising arrivals as the insertion above. The port's own arrival is
  # that of the generated clock that the SDC puts on it, whose source
  # latency runs through the tree.
  if {[dict exists $pin_latencies clk_dp]} {
    set forward [pin_latency [sta::get_port_pin_error port [get_ports clk_dp_out]] clk_dp_out]
    if {$forward eq ""} {
      lappend misses "clk_dp_out has no propagated arrival"
    } else {
      set forward [sta::time_sta_ui $forward]
      set top_values {}
      foreach entry [dict get $pin_latencies clk_dp] {
        lassign $entry latency name
        if {![string match u_lane* $name] && [file tail $name] ne "A_CLK"} {
          lappend top_values $latency
        }
      }

      # Port registers: endpoints of the input ports' paths (clock gates
      # among them) and startpoints of the outputs' paths
      set port_instances {}
      foreach path_end [find_timing_paths -from [concat [get_ports sym*] [get_ports dec_ready]] -path_delay max \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend port_instances [[$path_end pin] instance]
      }
      foreach path_end [find_timing_paths -to [get_ports dec_*] -path_delay max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        lappend port_instances [[[[$path_end path] start_path] pin] instance]
      }
      set port_values {}
      set unclocked {}
      foreach instance [lsort -unique $port_instances] {
        set latency ""
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
          set pin [$pins next]
          if {[file tail [get_full_name $pin]] eq "CLK"} {
            set latency [pin_latency $pin clk_dp]
          }
        }
        $pins finish
        if {$latency eq ""} {
          lappend unclocked [get_full_name $instance]
        } else {
          lappend port_values [sta::time_sta_ui $latency]
        }
      }
      if {[llength $unclocked]} {
        lappend misses "[llength $unclocked] port registers without an arrival of clk_dp at CLK, [lindex $unclocked 0] first"
      }
      if {![llength $port_values] || ![llength $top_values]} {
        lappend misses "no port registers or top registers of clk_dp found for clk_dp_out"
      } else {
        set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]
        set top_mean [expr {[tcl::mathop::+ {*}$top_values] / [llength $top_values]}]
        lappend figures [format "clk_dp_out %.3f ns, %+.3f ns from the mean of %d port registers (%.3f), %+.3f ns from the mean of %d top registers (%.3f), tolerance %.1f" \
                           $forward [expr {$forward - $port_mean}] [llength $port_values] $port_mean \
                           [expr {$forward - $top_mean}] [llength $top_values] $top_mean $forward_tolerance]
        if {abs($forward - $port_mean) > $forward_tolerance} {
          lappend misses [format "clk_dp_out %.3f ns is %+.3f ns from the mean of the port registers (%.3f), over %.1f" \
                            $forward [expr {$forward - $port_mean}] $port_mean $forward_tolerance]
        }
      }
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
