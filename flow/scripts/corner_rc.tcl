# ------------------------------------------------------------------
# corner_rc.tcl
# Wire capacitance of the slow and fast corners
# ------------------------------------------------------------------

# Sourced after the platform's setRC.tcl. Sign-off times the slow corner
# with 12% more wire capacitance than nominal and the fast corner with 12%
# less, so the estimates that timing repair works on are scaled alike. The
# platform's own commands are issued again for each loaded corner.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl r]
set rc_lines [split [read $channel] "\n"]
close $channel

foreach {corner scale} {slow 1.12 fast 0.88} {
  if {$corner ni $::env(CORNERS)} {
    continue
  }
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command words]} {
      continue
    }
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      set value [lindex $words [expr {$index + 1}]]
      lset words [expr {$index + 1}] [expr {$value * $scale}]
    }
    $command {*}$words -corner $corner
  }
}
unset rc_lines
