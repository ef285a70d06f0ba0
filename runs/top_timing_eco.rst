.. ------------------------------------------------------------------
.. top_timing_eco.rst
.. Timing ECO on the routed top's extracted parasitics
.. ------------------------------------------------------------------

=============================================
Runs 74 to 83: timing ECO on the routed top
=============================================

Run 73's top missed setup by 0.685 ns on extracted parasitics, hold by 0.028 ns at the fast corner,
and the slew, capacitance and clock-pin slew limits of the sign-off run
(runs/top_signoff_repairs.rst, section 8). The route stage repairs on the global route's estimate,
so these misses were left for an ECO stage on the routed database (flow/scripts/eco_timing.tcl,
stage 5_timing after the antenna ECO, make top-timing). Runs 74 to 82 start from run 73's antenna
ECO database (5_eco.odb) in checkouts of their own, at eight threads (run 78 at seven, runs 80 to
82 at twelve). The repairs reach their targets on the session's parasitics. The detailed route
after them did not converge in runs 75 to 80, and converged in run 81 once the repaired netlist
got a global route of its own. Run 83 starts from run 82's timing ECO database.

1 Repair on extracted parasitics
================================

The stage extracts the database in a session of its own (flow/scripts/eco_extract.tcl), since
extraction rewrites the wires that it measures, and writes the three corners as the finish stage
does. The repair session then starts the global router (runs 74 to 78 with a global route of
their own, from run 79 incrementally on the guides that the database holds), estimates every net
on it, and reads the extracted SPEF over the estimate, so that every net keeps its extracted
parasitics until the repair changes it. The resizer estimates each changed net on the global
route, and the router takes the changed nets incrementally. After the repairs, fill goes back and
the detailed router routes every net whose pins changed or moved (runs 74 to 79), or the whole
top (run 80).

Read back on the extracted parasitics, the session gave exactly the finish stage's figures of run
73 (setup -0.685 ns, TNS -30.574 ns at the slow corner, hold -0.028 ns at the fast one), so the
SPEF is read in full.

The first trials (run 74) stopped three times:

- on EST-0104 in repair_design, because fill was removed after the estimate. Fill now comes out
  before the global route;
- on GRT-0013 in the setup repair, when a buffer removal merged two nets that the router did not
  hold. The repair now keeps every buffer (-skip_buffer_removal);
- repair_design buffered 336 nets, 113 of them for fanout. No net of run 73 has more than eight
  logic loads, but 115 have more than eight with their antenna diodes, which the resizer counts
  against the library's limit of 8. set_max_fanout on the design did not lift it. Those buffers
  took setup from -0.685 to -2.19 ns on the mixed parasitics, and the setup repair took it back to
  +0.06 ns.

2 Clock leaf buffers far from their registers
=============================================

Run 73's 68 clock pins over the sign-off run's 150 ps slew at the typical corner are all in the
reorderer, on 18 leaf nets of its gated clocks. Their buffers' outputs switch in about 100 ps, but
the buffers stand up to 1.2 mm from their four to six registers:

::

  clknet_3_2_0_u_reorderer/_4338_, typical corner (run 73)
    clkbuf_3_2_0_u_reorderer/_4338_/X      5158.1  1328.6 um   slew 0.127 ns
    u_reorderer/record_stamp[3][5]/CLK     5290.0  2175.1 um   slew 0.281 ns
    u_reorderer/record_stamp[3][16]/CLK    5387.0  2058.5 um   slew 0.269 ns
    12 antenna diodes on the net

Of the top's 4,926 clock nets, 176 drive only registers from more than 200 um away, nearly all in
the reorderer. The stage moves each such buffer to the middle of its registers, so that the long
wire lies ahead of the buffer, where no register sees its slew.

3 Clock port buffers
====================

clk_dp's latest register was 5.248 ns from clk_w at the slow corner in the flat clock check, over
the specification's 5.1 ns, with the lanes' registers up to 5.100 ns. Of that, 0.54 ns lies ahead
of clk_w's first buffer, which stood about 900 um from its port on the north edge, so the port's
driver in the constraints (sg13g2_buf_4) drove that wire. With a strong driver at the port, the
flat session put the buffer's output 0.26 ns earlier (a what-if on run 73's netlist, with
sg13g2_buf_16 as the port's driver). From run 76 on, the stage moves clk_w's and clk_n's first
buffers beside their ports, where the tree stage already places scan_clk's. Run 82 measured
the insertion with the moved buffers (section 6).

4 Detailed route of the changed nets
====================================

After the repairs the session's figures were as follows (slow corner unless named; the changed
nets on the global route's estimate, the others extracted):

::

  run  changes                                    setup    hold    hold fast  changed nets
  73   (extracted, before repair)                 -0.685   +0.116  -0.028
  75   repair, 176 leaf buffers moved             +0.051   +0.162  +0.050     4,522
  76   and clk_w's and clk_n's buffers moved      +0.051   +0.162  +0.050     4,531
  78   setup and hold repair only                 +0.048   +0.162  +0.050     1,888
  79   as 76, router started incrementally        +0.053   +0.162  +0.050     4,472

Runs 75 and 76 inserted 380 buffers for slew, capacitance and fanout, 32 for setup and 55 for
hold, and resized 119 cells. Legalization then moved about 2,400 more cells by up to 56 um, and
every net on a new, resized or moved cell was routed again from its guides.

The detailed router did not converge on them. Its markers after each round:

::

  run  round  0       1       2       3      4      5      6      7
  75          61,813  15,656  14,215  9,003  7,812  6,675  6,294  5,970
  76          62,015  15,878  13,986  8,493  7,699  6,686  6,376  6,072
  77          62,015  15,878  13,986
  78          29,428  12,309  10,916
  79          60,807  17,072

The antenna ECO's router, which patched 1,538 diodes into nets that kept their wires, went 20,629,
2,018, 1,549, 350 on the same database, and the route stage's 47,899, 14,116, 12,406, 2,937. At
round 5 of run 75, 3,065 of the 6,675 markers were shorts on Metal2 and 1,295 on Metal3.

Three causes were tried in turn:

- The session's own global route gave every net new guides, off the unchanged nets' wires.
  Run 77 gave the route stage's guides back to the 62,412 nets that kept their wires, and its
  first three rounds were identical to run 76's, so the guides were not the cause (commit
  6c78c26, taken back in bbb9683).
- The number of changed nets. Run 78 (a trial without the slew repair and the clock moves)
  changed 1,888 nets and still had 12,309 markers after round 1, six times the antenna ECO's.
- The global route's picture of the free tracks. Run 79 starts the router with
  global_route -start_incremental on the guides that the database holds, with no global route of
  its own (a probe showed that the resizer then runs without the crash of an unstarted router).
  Its round 1 gave 17,072.

What sets the ECO apart from the antenna ECO is that each changed net loses its whole wire and is
routed again from scratch through a finished route, where the antenna ECO only extends nets that
keep their wires. That is inferred from the counts above, not traced in the router.

5 Run 80: the whole top routed again
====================================

Run 80 (commit b51ac66) takes every signal net's wires off after the repair (62,488 nets) and
routes the top again from the database's guides, as the route stage did, in up to 24 rounds at
twelve threads. It was stopped in its seventh round, for want of time:

::

  round                 0       1       2       3       4      5      6
  run 80 (ECO)          60,677  25,961  23,869  11,447  8,767  7,404  6,792
  run 73 (route stage)  47,899  14,116  12,406   2,937  1,437    998    792

The router's report after round 5 (5_timing_drc.rpt-5.rpt) places 5,646 of its 7,404 markers in one
window of about 330 by 140 um in the spine (x 1,667 to 1,996 um, y 863 to 1,000 um), on the page
allocator's signal nets (3,191 of the markers' net names), the two write selects of quad 2 (2,067)
and the write ports (at least 646). The route stage's report after its round 5 had 998 markers
spread over the core, 630 of them on Metal5. A probe on run 73's antenna ECO database (5_eco.odb,
before any repair) put the cells in that window at 0.98 to 1.01 of the row area in 50 um bins, the
densest part of the core, so the window was full before the ECO. What run 80 changed there was its
guides: its unchanged nets kept the route stage's, and the changed ones were added to them by the
incremental global route, which accepts overflow.

6 Runs 81 and 82: a new global route
====================================

From commit b4fa2ec the timing ECO is two stages. The repair stage (flow/scripts/eco_timing.tcl)
writes 5_timing_repair.odb. The route stage (flow/scripts/eco_timing_route.tcl) takes every
signal wire off, routes the repaired netlist globally from scratch with the route stage's layers
and ten rip-up rounds, and then runs the detailed router for up to 24 rounds. Run 81 is that
commit at twelve threads on run 73's antenna ECO database.

Its global route ended with an overflow of 297 (the route stage's, 264) and 14.65 m of wire (14.17
m). The detailed router then followed the route stage round by round and ended with fewer markers:

::

  round                 0       1       2       3      4      5     6    10   14   21   24
  run 81 (ECO)          50,193  16,161  15,404  2,744  1,419  1,180 1,029 557  126  18   18
  run 80 (ECO)          60,677  25,961  23,869  11,447 8,767  7,404 6,792
  run 73 (route stage)  47,899  14,116  12,406  2,937  1,437  998   792  391  112  35   35

The stage then repaired antennas in the same session, and the detailed router stopped on them:

::

  [INFO GRT-0012] Found 562 antenna violations.
  [INFO GRT-0015] Inserted 1339 diodes.
  [ERROR DRT-0352] Input route guides are congested.

The session's router still held the global route's overflow, which the route stage passes with
-allow_congestion, and repair_antennas had reset that setting. The routed database had not been
saved, so it was lost. From commit 002310c the route stage saves 5_timing_route.odb after its
detailed route, and the antennas are repaired in a session of their own by the antenna ECO's
script (flow/scripts/eco_route.tcl, now given its source and target), as after the route stage.
The final stage reads the timing ECO's database, so make rebuilds the repaired top.

Run 82 is commit 002310c at twelve threads on run 81's repair database, with the stages from the
route onwards.

Its route stage repeated run 81's rounds exactly (18 markers after round 24) and saved its
database. The antenna ECO's three rounds then found 562 nets over an antenna rule, inserted diodes
and left none, with 17 router markers (run 73's antenna ECO: 584 nets to 2, and 35 markers). The
finish stage read the result on extracted parasitics:

::

  [INFO FLW-0951] slow  setup WNS  -0.752 TNS  -19.257  hold WNS  -0.079 TNS   -0.105 ns
  [INFO FLW-0951] fast  setup WNS   3.609 TNS    0.000  hold WNS  -0.094 TNS   -0.788 ns

Against run 73 setup TNS halved, but the worst setup path is 0.07 ns worse and hold misses by 0.094
ns at the fast corner, against 0.028 ns. The repair had met its margins on run 73's wires, and the
new route gave the write path's long nets other lengths. An extraction of the route stage's
database, before the antennas, showed the worst path:

::

  g_port[0].u_write_port/_2241_/Y (sg13g2_nand2_1)  fanout 4  0.263 pF  slew 1.653  +1.245 ns
  fanout42438/X (sg13g2_buf_1)                      fanout 3  0.341 pF  slew 2.145  +1.875 ns
  u_write_select_q4_p1/g_bit[13].u_mux/X (sg13g2_mux4_1)                          +0.989 ns
  u_bank_q4_k3/u_sram/u_macro/A_DIN[13]             slack -0.810 ns (slow, wideband)

Two one-drive cells drive some 0.6 pF of wire from lane 0's write port to quad 4's write select.
The hold misses at the fast corner end at the reorderer's and the reader's data and scan inputs,
for example from a bank's capture register to u_reorderer/start_pls[16] (-0.092 ns), where the
repair had left +0.050 ns on run 73's wires.

The sign-off run on run 82 (commit 002310c's configuration) gave the following against run 73:

::

  check            run 73                          run 82
  antenna          2 nets                          pass (fails only on its stale pending row)
  routing          11 shorts                       6 shorts, all on Metal5
  lvs              6 shorts                        4 shorts
  slack, setup     -0.685 ns, 131 endpoints        -0.752 ns, 84 endpoints, TNS -19.25 ns
  slack, hold      -0.028 ns fast, 4 endpoints     -0.094 ns fast, 26 endpoints
  electrical       171 slew, 68 capacitance pins   62 slew, 32 capacitance pins
  clocks, typ      68 pins over 150 ps, 281 ps     41 pins over 150 ps, 281.92 ps
  DRC              passes                          passes

The own checks on run 82 give the scan shift through all 24 chains and the four-state reset check
passing, flat timing as above, and the switch on the routed netlist at 38.3 ns from pready with
its shortest clk_dp phase 4.985 ns at the switch output and 4.909 ns at the farthest lane sink
(slow corner). The clock check regressed:

::

  CLOCKS FAIL wideband slow: clk_dp skew 0.941 ns (max 0.7), insertion 5.432 ns from clk_w (max 5.1),
    pclk skew 0.227 ns (max 0.5), insertion 4.285 ns from pclk (max 4.6)
  clk_dp: 20015 clock pins, earliest 4.491 ns at g_port[3].u_write_port/finish_page[3]$_DFFE_PN0P_/CLK,
    latest 5.432 ns at u_store_reader/lane[1]$_DFFE_PN0P_/CLK

Read on run 82's database, the latest pin's leaf buffer stands at the middle of its five registers,
which lie 400 um apart, where the ECO moves such buffers, so the wire that the registers saw now
lies ahead of the buffer. The 41 clock pins over 150 ps at the typical corner are on leaf nets that
the move left alone. One of them (clknet_3_3_0_u_reorderer/_4346_, read on run 73's antenna ECO
database) has its sg13g2_buf_8 at y 1,119 um, four registers at y 1,777 to 2,060 um, and beside
the buffer a sg13g2_inv_1 (clkload230) that the tree stage added as a dummy load. The stage moves
a buffer only when every load is a register, so the dummy load kept this one in place. Moving buffers after the tree stage
trades clock-pin slew against skew and insertion, so the tree stage has to cluster these registers
instead.

7 Run 83: a second repair on run 82's wires
===========================================

Commit eeaa46a adds a second repair (flow/scripts/eco_timing_patch.tcl, make top-patch) on the
timing ECO's routed database. It extracts that database (eco_extract.tcl now takes its source from
ECO_SOURCE), repairs setup and hold only, and routes only the changed nets again, since a new route
of the whole top would give the repaired nets other lengths once more. Run 83 is that commit at
six threads on run 82's 5_timing.odb, with the stages invoked one by one as flow.mk does.

::

  [INFO FLW-0971] slow  setup WNS   0.029 TNS    0.000  hold WNS   0.123 TNS    0.000 ns
  [INFO FLW-0971] fast  setup WNS   3.609 TNS    0.000  hold WNS   0.050 TNS    0.000 ns
  [INFO FLW-0972] 2019 nets changed by 1375 new, resized or moved cells; 0 lose their wires

The repair inserted 14 buffers and 21 hold buffers and resized 52 cells, and legalization moved
the rest of the 1,375 cells by up to 73 um. The detailed router's markers after each round:

::

  round   0       1      2      3      4      5      6      7      8
  run 83  24,670  9,053  7,982  4,871  3,828  2,946  2,507  1,877  1,697

As in runs 75 to 79, the changed nets routed through the finished route converge slowly. FLW-0972
found no wire on any changed net when it came to take them off, so an earlier step of the session
(the legalization or the incremental global route) had already removed them; which one was not
traced. The run was stopped in its round 9, at six threads about 7 min a round, for want of time.

8 Not done
==========

- Run 83 was stopped in its detailed route before the end of the session, so no database carries
  the second repair, and the final stage reads run 82's timing ECO.
- The 6 shorts on Metal5 of run 82 were not read for their cause.
- The other leaf nets behind the 41 clock pins were not each read for a dummy load.
- The what-if of section 3 (the port buffers 0.26 ns earlier) was not checked against run 82's
  clock arrivals, since the leaf moves changed the latest pin.
- Runs 81 and 82 route the whole top again, so their slack rests on a repair made on other wires.

Next: take the clock leaf moves out of the ECO and cluster the reorderer's and the reader's gated
registers in the tree stage; then repair in the route stage's own session on fitted parasitics
close enough to the extraction that the timing ECO changes few nets, and route those nets alone.



