# ------------------------------------------------------------------
# placed_views.tcl
# Netlist and estimated SPEF of a placed database
# ------------------------------------------------------------------

# For trying the flat checks before routing. The estimate is written with
# the kit's layer RC, the same for both corners.

read_liberty $::env(STA_VIEW_LIBERTY)
read_db $::env(STA_VIEW_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The estimate's SPEF names internal nodes NET:N, which OpenSTA takes for
# an instance pin when the net shares its name with an instance (tie
# cells and scan port buffers). Such nets are renamed first.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

file mkdir [file dirname $::env(STA_VIEW_NETLIST)]
write_verilog $::env(STA_VIEW_NETLIST)
estimate_parasitics -placement -spef_file $::env(STA_VIEW_SPEF)
