# ------------------------------------------------------------------
# lane_phase.tcl
# Clock duty change inside the routed lane
# ------------------------------------------------------------------

# Run with CORNERS=slow. The lane's tree changes clk_dp's high phase
# between its clock port and each register by a different amount,
# through the rise and fall delays of its clock gates and buffers. The
# timing views carry only the rising arrival, so the top's mode pass
# reads the range from here when it sizes the buffers ahead of each lane.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final_$::env(CORNERS).spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The port's clock is ideal, high for half the period
set clock [get_clocks clk_dp]
set half [expr {[get_property $clock period] / 2.0}]
set shortest ""
set longest ""
set count 0
foreach pin [all_registers -clock_pins -clock $clock] {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} {
    utl::error FLW 1060 "[get_full_name $pin] has no clock arrival"
  }
  set change [expr {$fall - $rise - $half}]
  if {$shortest eq "" || $change < [lindex $shortest 0]} {
    set shortest [list $change [get_full_name $pin]]
  }
  if {$longest eq "" || $change > [lindex $longest 0]} {
    set longest [list $change [get_full_name $pin]]
  }
  incr count
}
if {$count == 0} {
  utl::error FLW 1061 "no register clock pins of clk_dp"
}

file mkdir $::env(WORK_HOME)/views
set file_name $::env(WORK_HOME)/views/deint_lane_phase.txt
set channel [open $file_name w]
puts $channel "# high phase change from the clock port, $::env(CORNERS) corner, ns"
puts $channel [format "shortest %.4f %s" {*}$shortest]
puts $channel [format "longest %.4f %s" {*}$longest]
close $channel
utl::info FLW 1062 [format "%d clock pins, high phase change %.3f to %.3f ns, written to %s" \
  $count [lindex $shortest 0] [lindex $longest 0] $file_name]
