# ------------------------------------------------------------------
# gate_test_enable.tcl
# Clock gates from synthesis opened by test_mode
# ------------------------------------------------------------------

# Synthesis ties the scan enable SCE of the clock gates that it adds.
# Each such pin is moved to test_mode, so that every gated register sees
# its clock in shift and capture. Gates that the RTL instantiates already
# drive SCE and are left as they are.
set block     [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
set opened    0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  set driver [[$enable getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $enable disconnect
  $enable connect $test_mode
  incr opened
}
utl::info FLW 930 "clock gates: $opened synthesized gates opened by test_mode"
