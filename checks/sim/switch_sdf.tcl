# ------------------------------------------------------------------
# switch_sdf.tcl
# SDF and clock pin arrivals of one level at one corner
# ------------------------------------------------------------------

# Run in sta with LEVEL, NETLIST, LIBS, SPEF (empty for none), SDC, SDF
# and ARRIVALS set.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
read_sdc $::env(SDC)

# vvp takes the typical value of each triple, which -include_typ writes
# as the corner's delay without the derates of the SDC.
write_sdf -divider / -include_typ -no_timestamp -digits 4 $::env(SDF)

# ------------------------------------------------------------------
# Clock pin arrivals
# ------------------------------------------------------------------
# The clocks are propagated for the arrivals only, after the SDF is written.
set_propagated_clock [all_clocks]

set out [open $::env(ARRIVALS) w]
proc arrival {out kind pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  puts $out "$kind [get_full_name $pin] $rise $fall"
}
if {$::env(LEVEL) eq "deint_top"} {
  arrival $out root [get_pins u_clk_switch/u_test_mux/Y]
  foreach pin [get_pins u_lane*/clk] {
    arrival $out lane $pin
  }
}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_dp]] {
  arrival $out sink $pin
}

# Edges of clk_dp's source, from which each sink's high phase is read
set edges [lmap time [[get_clocks clk_dp] waveform] {sta::time_sta_ui $time}]
puts $out "edges clk_dp [lindex $edges 0] [lindex $edges 1]"
close $out
puts "switch_sdf: wrote $::env(SDF) and $::env(ARRIVALS)"
