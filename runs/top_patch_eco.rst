.. ------------------------------------------------------------------
.. top_patch_eco.rst
.. Second timing repair on the routed top, changed nets only
.. ------------------------------------------------------------------

==================================================
Runs 84 to 87: timing patches on the routed top
==================================================

Run 82's top missed setup by 0.752 ns at the slow corner and hold by 0.094 ns at the fast one, on
the write path into quad 4's banks and on the banks' capture registers into the reorderer. Its
repair had been made on run 73's wires before the whole top was routed again
(runs/top_timing_eco.rst). Run 83 repaired once more on run 82's own wires and routed only the
changed nets, but its detailed route stood at 1,697 markers after eight rounds. Runs 84 and 85 are
that stage (flow/scripts/eco_timing_patch.tcl, make top-patch) after the changes below, each on the
previous run's routed database, at twelve threads in checkouts of their own. Run 86 is a probe of
the route stage's global route with a layer range for the clock nets, and run 87 a third repair
pass.

1 Run 84: fewer changed cells
=============================

Run 83's full legalization after the repair moved 1,375 cells, nearly all inside the page
allocator's window in the spine, whose cells fill 0.98 to 1.01 of the row area. Of the 2,946
markers after its fifth round, 2,780 lay in that window. From commit 7beedcd the stage legalizes
only its own new and resized cells (detailed_placement -incremental). It also takes the slew and
capacitance misses in hand: each driver of a pin over its limit at the slow corner gets the next
drive strength of its own cell, whose output limit is twice as large, or a sg13g2_buf_4 beside it
when there is none larger. repair_design was not used, since it counts antenna diodes against the
fanout limit (run 74). The nets of the source route's router markers lose their wires too.

::

  [INFO FLW-0981] slew and capacitance: 34 drivers sized up, 20 buffered, 0 left
  [INFO RSZ-0040] Inserted 12 buffers.
  [INFO RSZ-0051] Resized 38 instances: 38 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0032] Inserted 21 hold buffers.
  [INFO FLW-0971] slow  setup WNS   0.105 TNS    0.000  hold WNS   0.123 TNS    0.000 ns
  [INFO FLW-0971] fast  setup WNS   3.609 TNS    0.000  hold WNS   0.050 TNS    0.000 ns
  [INFO FLW-0972] 750 nets changed by 325 new, resized or moved cells; 10 lose their wires

Legalization moved 365 cells by up to 83.8 um. The detailed router's markers after each round
were as follows:

::

  round   0      1      2      3    4    5    6    8    12   13   16   21   24
  run 84  7,552  1,897  1,473  450  233  169  118  74   70   6    3    2    2
  run 83  24,670 9,053  7,982  4,871 3,828 2,946 2,507 1,697 (stopped)

The antenna rounds found 16 nets over a rule, then 4, and left none, with 3 router markers at one
place (a Metal5 short between a bank arbiter net and a read merge net, which had also shorted in
run 82). The finish stage then read:

::

  [INFO FLW-0951] slow  setup WNS  -2.690 TNS  -28.710  hold WNS   0.121 TNS    0.000 ns
  [INFO FLW-0951] fast  setup WNS   3.610 TNS    0.000  hold WNS   0.035 TNS    0.000 ns

Hold is met at both corners, but one write path misses setup by 2.690 ns:

::

  g_port[1].u_write_port/_2399_/Y (sg13g2_nand2_1)                               +0.730
  fanout42326/X (sg13g2_buf_2) / wire42327/X (sg13g2_buf_8)              +0.826 +0.369
  fanout50509/X (sg13g2_buf_1)                     fanout 5  0.664 pF  slew 4.173 +2.591
  fanout50507/X (sg13g2_buf_2)                                                   +2.041
  u_write_select_q3_p1/g_bit[37].u_mux/X (sg13g2_mux4_1)                         +1.165
  u_bank_q3_k3/u_sram/u_macro/A_DIN[37]                    slack -2.690 ns (slow, wideband)

The net behind fanout50509 has its pins within 620 um (half-perimeter) and 777 um of wire in run
82. Its load fanout50507 was resized, so the net was routed again, and the detailed router gave it
2,873 um. A count over the routed database found 20 nets longer than twice their half-perimeter
and 300 um (run 82: 12). The router's last rounds, which took the markers from 70 to 6, are the
likely place of the detours; that was not traced.

A second fault came out in the sign-off run on run 84 (configuration of commit 7beedcd): a short
from VDD to VSS on Metal1, an LVS short between the two supplies, and the grid and IR checks
stopping on "VDD is not in one piece". Incremental legalization keeps a cell's orientation, and
the resizer makes its cells in R0, so 11 of the 21 hold buffers stood in R0 in flipped (MX) rows,
with their rails reversed. Full legalization had set the orientation in run 83.

Run 84's sign-off run gave (against run 82):

::

  check         run 82                               run 84
  slack         setup -0.752 ns, hold -0.094 ns fast  setup -2.690 ns, hold met
  electrical    62 slew, 32 capacitance pins          35 slew, 7 capacitance pins
  routing       6 Metal5 shorts                       1 Metal5 short, 1 VDD-VSS short (Metal1)
  lvs           4 shorts                              2 shorts (one VDD-VSS)
  grid, ir      pass                                  fail, VDD not in one piece
  DRC           passes                                NWell and pSD rules at the turned cells
  clocks, typ   41 pins over 150 ps, 281.92 ps        41 pins over 150 ps, 282.73 ps

The kit's DRC deck flagged NWell width, enclosure and spacing and pSD width (for example 44 of
NW.a and 232 of NW.d) at the hold buffers' places, and the record check failed on the setup slack
against the figure of run 82.

2 Run 85: cell orientation, marker nets and a second repair
===========================================================

Run 85 starts from run 84's database with three changes to the stage:

- after legalization every cell takes the orientation of its row;
- the nets of the source route's markers get new guides from the incremental global route, which
  takes a net whose driver is connected again as changed. Kept on their old guides in run 84, two
  of them had shorted again at the same places;
- a pass without repair (ECO_REPAIR=0) routes again, from new guides, the nets whose extracted wire
  capacitance stands for more than twice their half-perimeter and 300 um (at 0.19 fF/um), so that
  the repair pass after it could read them extracted.

The first pass (5_reroute, make top-reroute) turned run 84's 11 hold buffers to their rows, and
routed 105 nets again (81 long ones, 2 of the markers and the turned cells' nets). Its detailed
router went from 2,065 markers to 1 in six rounds and kept that one, a Metal5 short between the
same two nets (a bank arbiter wire and a read merge net) at another place over quad 2's k1 bank,
4 um below the bank's upper edge. It did not shorten the long nets: the repair pass found 73 of
them again, and the write path into quad 3's k3 bank stood at -2.648 ns on the new extraction.

The repair pass (5_patch2, make top-patch2) then repaired on that extraction (first line below)
and kept the long nets' wires:

::

  [INFO FLW-0971] slow  setup WNS  -2.648 TNS  -30.376  hold WNS   0.121 TNS    0.000 ns
  [INFO RSZ-0040] Inserted 3 buffers.
  [INFO RSZ-0051] Resized 26 instances: 26 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0032] Inserted 26 hold buffers.
  [INFO FLW-0981] slew and capacitance: 3 drivers sized up, 0 buffered, 0 left
  [INFO FLW-0987] 4 cells turned to their row's orientation
  [INFO FLW-0971] slow  setup WNS   0.100 TNS    0.000  hold WNS   0.121 TNS    0.000 ns
  [INFO FLW-0971] fast  setup WNS   3.616 TNS    0.000  hold WNS   0.050 TNS    0.000 ns
  [INFO FLW-0972] 186 nets changed by 83 new, resized or moved cells; 0 lose their wires

Its detailed router went from 1,925 markers to 1 in six rounds and ended with 1 after 24, the
same pair of nets, and the antenna rounds found 2 nets over a rule, inserted 4 diodes and left none
(3 router markers at that one place). The finish stage read:

::

  [INFO FLW-0951] slow  setup WNS  -0.005 TNS   -0.005  hold WNS   0.121 TNS    0.000 ns
  [INFO FLW-0951] fast  setup WNS   3.620 TNS    0.000  hold WNS   0.035 TNS    0.000 ns

The one endpoint left is the page allocator's clock gate enable (u_page_alloc/search_group[12] to
_9360_/GATE), 5 ps short. The write path into quad 3's k3 bank now meets setup with its long net
in place; which of the repair's changes took it there was not read.

The sign-off run on run 85 (configuration of commit 491ad86, pending list of run 82) gave the
following against run 82:

::

  check         run 82                                 run 85
  slack         setup -0.752 ns (84), hold -0.094 fast  setup -0.005 ns (1), hold met
  electrical    62 slew, 32 capacitance pins            4 slew, 1 capacitance pin (301.3 fF)
  routing       6 Metal5 shorts                         1 Metal5 short
  lvs           4 shorts                                1 short, at the routing short
  clocks, typ   41 pins over 150 ps, 281.92 ps          41 pins over 150 ps, 282.73 ps
  grid, ir      pass                                    pass
  DRC           passes                                  passes

The run gave SIGNOFF FAIL with 25 checks passing (DRC with the kit's deck, antenna, grid, IR drop,
crossings, gatesim and power at 113.7 mW among them). Besides the open items above, the record
check failed on the setup slack against run 82's figure; a run of the slack check alone with
--record then wrote run 85's setup and hold slack to runs/signoff.csv, whose other figures are
still run 82's and lie within the record check's 2%.

The own checks on run 85: the scan shift through all 24 chains and the four-state reset check
pass. Flat timing fails only on the -0.005 ns above, and narrowband and shift pass at both corners
(run 82 missed hold by 0.087 ns at the fast corner in shift). The clock check fails on clk_dp skew
0.952 ns and insertion 5.428 ns from clk_w (5.402 ns from clk_n) at the slow corner (run 82: 0.941
and 5.432 ns). pclk meets its limits (0.391 and 4.448 ns, against 0.227 and 4.285 ns in run 82,
since the long-net pass routed some pclk tree nets again). The switch on the routed netlist is
unchanged at 38.3 ns from pready and a shortest phase of 4.909 ns at the farthest lane sink.

The remaining short lies 8 to 12 um below the upper edge of quad 2's k1 bank. Read on run 85's
database, both nets run east-west on Metal5 over the bank with several wrong-way jogs on Metal5
within that band, the read merge net coming down from its pin in the channel above through a Via4
at the bank's edge. Over the banks only Metal5 is free, so the router has no other layer to pass
on there, and given new guides the pair met again about 100 um from the first place.

Several tries of run 85 stopped before these passes and are not counted as runs:

- repair_timing stopped on EST-0104 (inconsistent parasitics state) once replace_cell had run in
  the session with no buffer insertion after it, and once a net's driver had been connected again.
  The repair now comes first, the hand sizing after it, and the reconnection after both;
- the long-net count read dbWire lengths, which reach Tcl as an unconverted pointer, and now reads
  the wire capacitance;
- a try that repaired first and then routed the long nets again from new guides put fast hold at
  -0.043 ns on the global route's estimate of those nets, which the repair had not seen. Routed
  again, 73 of 81 came back as long, so a repair pass keeps them.

3 Run 86: clock nets on the upper layers (probe)
================================================

The own clock check on run 82 gave clk_dp 0.941 ns of skew and 5.432 ns of insertion. Its late
pins sit in whole subtrees (the row 2 bank taps, the east strip's taps, the reorderer's and the
reader's gated clocks), not on single leaves. A count of the routed clock wires on run 82 found
many long tree nets on Metal2 and Metal3, whose resistance per micron is 4 and 2.5 times that of
Metal4 (for example 1,220 um of Metal3 on row 0's k1 trunk, 800 um of Metal2 on a reorderer
branch), while flow/scripts/cts_top.tcl builds and balances the tree on Metal4.

Run 86 repeats the route stage's global route on the tree stage's database (run 73's, ten rounds,
the route stage's layers) twice, without and with set_routing_layers -clock Metal4-TopMetal1, and
reads clk_dp's arrival at every register and bank clock pin of the top on the global route's
estimate at the slow corner:

::

  clock layers       overflow  setup   hold    p50 arrival  p99     latest
  as the signals     264       -1.98   -0.35   4.966        5.419   5.812 ns
  Metal4 and above   300       -1.96   -0.13   4.939        5.191   5.500 ns

The latest pin in both is u_reorderer/record_stamp[0][54]. Restricting the clock nets takes 0.23 ns
off the 99th percentile and 0.31 ns off the latest pin, for 36 more overflow. It is a change to the
route stage, which every later stage follows, so it is left for a rebuild from that stage. In the
patch stage the setting was in the first try of run 85 and was taken out when that try stopped on
EST-0104, whose cause turned out to be the hand sizing; it was not tried there again.

4 Run 87: a third repair pass
=============================

Run 87 repaired once more on run 85's extraction at eight threads (trial change to the stage, not
committed: a lane output over its slew limit also gets a buffer at its pin). It changed 31 nets by
8 cells and reached +0.100 ns on the session's parasitics, and its route ended with 1 marker. The
finish stage read setup -0.144 ns (TNS -0.319 ns) and hold +0.035 ns at the fast corner. The hand
sizing had taken fanout50409, a sg13g2_buf_1 in the page allocator's window, to sg13g2_buf_2, and
incremental legalization found room for it 53 um away. Its net was routed again in 1,742 um of
wire (784 um in run 85), 0.405 pF on a write path into quad 4's k3 bank. Run 85 stays the top's
result.

5 Not done
==========

- The remaining setup endpoint, the Metal5 short, 4 slew pins and 1 capacitance pin of run 85 are
  not repaired. Runs 84 and 87 show that each change in the page allocator's window can move a cell
  tens of microns and send its net round; the window's cell density (0.98 to 1.01 of the row area)
  is set by the placement, which these stages do not change.
- The clock items (skew, insertion, clock-pin slew at the typical corner) are unchanged. The clock
  layer range of run 86 and clustering the reorderer's gated registers need the route and tree
  stages to run again.
- A rebuild with the committed files runs the first patch with commit 491ad86's stage, which turns
  cells and guides marker nets already in that pass, so its databases will differ from runs 84
  and 85; that rebuild was not run.
- The pending list that the sign-off run on run 85 read was run 82's; the rows now name run 85.
