# ------------------------------------------------------------------
# route_top.tcl
# Top's steps ahead of the global route
# ------------------------------------------------------------------

# Clock nets without non-default rules
# The tree builder gives its root nets double spacing. In the top's
# crowded spine the global router then spent its rounds taking those
# rules away again, 30 rounds a turn, and did not finish in 1 h 45 min
# (run 50). The nets are routed at the default width and spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 962 "non-default rule taken off $cleared nets"
