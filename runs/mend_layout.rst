.. ------------------------------------------------------------------
.. mend_layout.rst
.. Both levels laid out again on the mended RTL
.. ------------------------------------------------------------------

====================================================
Runs 99 to 102: the layout of the mended RTL
====================================================

The RTL changed after run 98 in five commits, each with the testbench check that failed before it:
the TIMEOUT comparison in the lane's frame control (c345396), FRAME_COUNT at the decoder port
(bfc2a8b), the reorderer's group-order assertion (bec8f76, assertion logic only), the return of an
aborted or dropped frame's pages in one request (078b958) and the page allocator's area (7a7e05f).
The tree stage also gained the balancing of clk_dp_out (commit 8f81cf6). Both levels are therefore
laid out again from synthesis in the build folder of a fresh machine, the lane at six threads and
the top at twelve.

1 Run 99: the lane
==================

make lane-gds lane-views on commit c345396 rebuilt the lane from synthesis to GDS and views in 40
minutes. Its route stage's repair ended short on the global route's estimate, and the finish read
one setup miss on extracted parasitics:

::

  5_route, repair_timing after the global route   WNS -0.461 ns at u_demapper/stage1_a[3][11]
  6_final, slow corner                            setup -0.056 ns, 1 of 8,298 endpoints

  u_pilot_drop/out_i[7]$_DFFE_PP_/Q to u_demapper/stage1_a[3][11]$_DFFE_PP_/D
     1    0.088    1.335    1.119   11.062 ^ u_demapper/_13271_/Y (sg13g2_o21ai_1)
                                    -0.056   slack (VIOLATED)

Its sign-off run passed lock, design, size, structure, antenna, grid, LVS, placement, crossings,
routing, equivalence, parasitics, corners, clocks, SDC, coverage, RTL and gatesim, and failed slack
(the miss above) and electrical (four pins over the slow corner's slew limit, worst
u_demapper/_10520_/A at 2.56 ns against 2.507 ns). It was stopped before its DRC, mutant and power
checks. Run 26's lane had met setup with +0.236 ns on the RTL before commit c345396, whose only lane
change is the TIMEOUT comparison. The failing path does not pass that comparison.

The lane now runs the top's patch stage on its route's extraction (commit 7877fa3). By hand at
three threads on run 99's route it repaired to +0.054 ns setup and +0.051 ns fast hold on its
estimate, buffered one driver over its slew limit and routed the changed nets to 0 markers. make
lane-gds lane-views at six threads then ran the stage as committed. On extracted parasitics the
finish read setup +0.098 ns at the slow corner and hold +0.051 ns at the fast corner, with no antenna
violation. The sign-off run on commit 7877fa3 then passed every check but the record of run 26's
figures:

::

  fail excepted_endpoints: 10744, recorded as 10740 (within 0.02)
  fail wire_length_um: 1.0028e+06, recorded as 8.4241e+05 (within 1.68e+04)

A second run with --record renewed the lane's rows of runs/signoff.csv:

::

  figures: ... cell_area_um2=3.5711e+05 wire_length_um=1.0028e+06 power_mw=15.111 period_ns=10
           setup_slack_ns=0.098434 hold_slack_ns=0.050772
  SIGNOFF PASS deint_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The lane's synthesized area gives a die of 1,070.88 um by 548.10 um (run 26: 1,068.48 um by 544.32
um), so the top's die is 5,477.76 um wide, 2.4 um more than run 98's. The lane's wire is 19% longer
than run 26's, which was not traced. The own lane utilization check passes at 63.13%.

2 Run 100: a trial tree for clk_dp_out
======================================

The top was synthesized, placed and given its tree (make top-cts at eight threads) on the RTL of
commit bec8f76 with the page return still one page a cycle, in a checkout of its own, to try the
balancing of clk_dp_out. Before it, clk_dp_out's chain from the root had no delay of its own. A
first version of the step balanced it against the mean arrival over all of the top's registers
at the slow corner:

::

  clk_dp_out round 1: 2.09 ns against the mean of 4.24 ns
  clk_dp_out round 5: 4.18 ns against the mean of 4.24 ns        (4 delay cells)

The own clock check then read the tree's database flat, with the lane's routed netlist and an
estimated SPEF of the top, and failed as it should:

::

  CLOCKS MISS wideband slow: clk_dp_out 4.326 ns is -1.106 ns from the mean of the port registers (5.432), over 0.3
  mean of 9,255 top registers 5.075 ns, of 258 port registers 5.432 ns
  CLOCKS MISS wideband fast: clk_dp_out 2.127 ns is -0.745 ns from the mean of the port registers (2.873), over 0.3

The port registers of the symbol inputs lie in the lanes, behind the lanes' own trees, and their
mean was 0.36 ns later than the top's. The committed step balances against the port registers, a
lane input counting as the lane's clock pin plus its insertion of 1.93 ns. On the same tree it
added three cells, from 4.43 ns to 5.54 ns against a mean of 5.55 ns. Without a full timing update
before it, its path search ran for over 20 minutes, so the step updates timing first.

3 Run 101: the size check
=========================

make top-gds on commit 8f81cf6 synthesized the top with the one-request page return, and the size
check failed:

::

  fail cells: 39524 cells (at most 39000), buffers and ties aside; 26000 planned

The page allocator had grown from 6,294 to 10,297 cells. Synthesized alone (Yosys with the kit's
typical view, not the flow's script), it came to 3,783 cells before the change and 6,289 after it,
and a version without the lane selects came to 4,081, so most of the growth was the 2:1 load
select of each of the 320 lane bits and the two 4:1 lane selects a page. Two rewrites were
synthesized in the flow:

::

  version                                                        size check
  one lane select a page, closes held while returns act         38,997 cells
  the same, lane and open bit under one enable, gates of three   38,198 cells

Commit 7a7e05f takes the second, with SYNTH_GATE_MIN_REGISTERS = 3 for the top (the lane keeps
groups of four, and its netlist is unchanged). The flow's synthesis of that commit gives 38,242
cells and 619 clock gates, against 454. Run 101 was stopped in its placement.

4 Runs 102 and 103: the top
===========================

Run 102 is make top-gds on commit 7877fa3 at twelve threads, from the top's synthesis, after the
lane's patch stage. The placement's repair inserted 10,368 buffers in 2,461 nets (run 100: 9,877).
The tree stage gave 41 tap groups their delay (latest 4.80 to 4.97 ns in its own session), gave 593
clock gates 726 delay cells (run 100: 432 gates and 516 cells) and gave clk_dp_out five delay cells,
from 2.19 ns to 4.79 ns against a port-register mean of 4.87 ns. Its repair ended at -1.205 ns on one
path of the link table's read:

::

  Startpoint: link_read_page[2]$_DFF_PN0_       clock network delay 4.885 ns
  Endpoint:   reader_link_next[0]$_DFF_PN0_     clock network delay 3.754 ns
  page_alloc's 160:1 select, 15 stages          -1.205   slack (VIOLATED)

The own clock check on the tree's database, with an estimated SPEF of the top and the lane's routed
netlist, read clk_dp_out 0.557 ns ahead of the port registers' mean at the slow corner:

::

  CLOCKS FAIL wideband slow: clk_dp skew 1.039 ns (max 0.7), insertion 5.723 ns from clk_w (max 5.1),
    ... clk_dp_out 4.908 ns, -0.557 ns from the mean of 258 port registers (5.464), -0.216 ns from the
    mean of 9687 top registers (5.123), tolerance 0.3
  CLOCKS FAIL wideband fast: ... clk_dp_out 2.368 ns, -0.513 ns from the mean of 258 port registers (2.881)

A session on the written tree, set up as the route stage sets up its own, read the same port
registers' mean as 5.59 ns (5.64 ns on the database before the tree stage's repair), against the
4.87 ns of the tree stage's session. The lanes' port registers average 5.29 ns and the decoder port's
5.57 ns in the flat check. The route stage's global route then left 834 overflow (Metal3 221,
Metal4 330, Metal5 206) and its repair began at -10.72 ns, TNS -1,396.77 ns. Run 102 was stopped in
that repair, and the step moved to the route stage (commit 05096af).

Run 103 is make top-gds on commit 05096af in the same build folder. The tree stage gave the same
figures without clk_dp_out's cells, and the route stage's step took clk_dp_out from 2.41 ns to
5.52 ns against a mean of 5.59 ns with five delay cells. Its global route left 793 overflow, and
the repair on the global route's parasitics began at -11.79 ns (TNS -1,400.77 ns). Its electrical
repair took 1,156 s, and its timing repair found 1,143 violating endpoints and was at -3.943 ns
(TNS -635.2 ns) after 70 rounds, on the link table's read path:

::

  [INFO RSZ-0094] Found 1143 endpoints with setup violations.
        10* | ... |   -6.470 |     -111.6 |     -645.6 |   1143 | reader_link_next\[0\]$_DFF_PN0_/D
        70* | ... |   -3.943 |     -104.7 |     -635.2 |   1143 | reader_link_next\[0\]$_DFF_PN0_/D

The route stage's congestion report holds 1,097 overflow in 776 regions. 355 of the regions, with 594
of the overflow, hold page allocator nets, and most of the overflow lies in the spine between x 1,500
and 2,250 um and y 1,250 and 1,500 um, where the page allocator and the write ports are placed. A
further 252 lie in regions of no capacity over the north edge of lane 0 near x 1,000 um, y 2,200 um,
on scan_in nets. Run 103 was stopped in the repair, since the detailed route would start from about
-4 ns and 793 overflow.

A separate session repeated run 103's global route on its tree (the same route_top.tcl, ten rip-up
rounds, congestion allowed) and read the timing before any repair. 1,883 endpoints missed setup:
368 in the reorderer, 223 in the decoder port, 140 in the write ports, 138 in the page allocator,
about 1,000 at the banks' pins and 37 at the link table's read registers. The worst is the link
table's read, where single-drive cells in the page allocator drive long wires:

::

  u_page_alloc/fanout47890/X (sg13g2_buf_1)     0.383 pF   2.410 ns slew
  u_page_alloc/_09228_/Y (sg13g2_nand3_1)       0.333 pF   4.506 ns slew   4.145 ns
  reader_link_next[0]$_DFF_PN0_/D                          -11.786   slack (VIOLATED)

The page allocator's area grew by 35% with the one-request return, and its 160 pages' lane, open
bit and clock gate are driven from a few registers, which is the likely cause of the congestion over
it. That was not traced. The next step is to read its placement and congestion map, and either give the allocator's
band room for its wiring or take the page state's wide nets out of the window, before the route
stage runs again.

5 Run 104: the link table beside the reader
===========================================

Run 103's congestion report put 594 of its 1,097 overflow over the page allocator, whose band of
213,491 um2 (11,344 cells at 30%) lay across the spine between lanes 1 and 2, where the write ports'
buses turn east. About 6,000 of its cells were the link table, its row decodes and its 160:1 read
select, whose only reader is the store reader in the east strip. A further 252 overflow lay in
regions of no capacity over lane 0's north edge, on the scan_in pins placed there. Commit d28807c
therefore moves the link table into a module of its own, held in the east strip with the reorderer,
the reader and the decoder port, widens that strip from 320 to 400 um, and places the test pins over
the spine between the clock and APB pins. Commit f875a81 adds the full-queue rank of the bank
arbiter (runs/bank_contention.rst).

Run 104 is make top-gds on commit f875a81 at twelve threads, in a copy of run 99's build folder, so
the lane's stages were kept. Synthesis gave 38,434 cells to the size check (at most 39,000), and the
page allocator's band shrank to 4,054 cells in 788 x 328 um. The tree stage's repair ended at
-0.455 ns on the link table's read, now inside the east strip, and the route stage's step put
clk_dp_out at 5.31 ns against a port-register mean of 5.29 ns. The route stage's global route and
repair gave:

::

  Metal4   159 overflow   (161 of 167 vertical, most around the row channel of quad 1)
  Total    167 overflow   (run 103: 793)
  Global route before repair   worst slack max -5.67   worst slack min -0.63
  repair_timing, round 2       final WNS +0.002 ns, 0 violating endpoints
  Global route after repair    worst slack max -0.93   worst slack min -0.29   tns max -2.17

The worst miss before repair ran from a write port's queue pointer through single-drive cells at
up to 2.46 ns of slew, and after the electrical and timing repairs the worst was -0.93 ns. The hold repair stopped at -0.285 ns at u_dec_port/entry[0][663]/SCD, a scan input of
the decoder port's beat buffer. The detailed route ran at about 12 minutes a round and was stopped in
its ninth round, so that the session could end between runs. No database of the stage was written.

::

  round      0       1       2       3      4      5      6      7      8      9 (at 90%)
  markers    56,820  21,558  21,304  8,704  6,747  5,293  4,707  4,361  4,175  3,336

Run 73 went from 47,899 markers in its first round to 35 after 24 rounds. Run 104 was not resumed,
since its placement was the cause of the slow rounds (section 6).

6 Run 108: the route stage
==========================

Run 104's detailed route stalled on two places where cells filled their area, the mouth of row 2's
channel in the spine and the east strip. Commits 5eb94ec to 419107b change the placement step, and
runs 105 to 108 judged each change at the placement (runs/top_placement_spread.rst). The spine's
bands now end west of the write selects' column, a held unit whose cells leave their area in the
last round is spread again in two dimensions, the link registers between the store reader and the
link table are held in the east strip, and the east strip's cells move halfway to an even spread.

Run 108 is make top-gds on commit 419107b at twelve threads, in the build folder of runs 105 to 107,
whose synthesis ran on the RTL of commit 2cde1af (the RTL of commit 419107b). Its placement read
-2.76 ns (TNS -740.69 ns) and its tree stage's repair ended at -0.01 ns (run 104: -0.455 ns). The
route stage gave:

::

  clk_dp_out step          6 delay cells, 5.33 ns against a port-register mean of 5.30 ns
  Global route             80 overflow (Metal4 73), run 104: 167
  Before repair            worst slack max -1.34   worst slack min -0.11   tns max -334.28
  After repair             worst slack max  0.00   worst slack min +0.05   tns max 0.00

  round      0       1       2       3      4      5      6      ...  15   16   17   18  19  20 to 23
  markers    45,436  11,511  10,435  1,998  1,248  1,054  1,010       122  113  172  122 87  43, 21, 21, 21
  minutes    4.4     3.8     3.9     4.3    2.2    1.3    1.9         3.0  2.5  3.1  2.9 0.3 0.8 to 3.9

The stage took 1 hour 30 minutes from the end of the tree stage, of which the detailed route took
59 minutes (run 104: 12 to 40 minutes a round, 3,837 markers after ten rounds). In
round 5's report 883 of the 1,054 markers were Metal5 shorts, most along the top edge of row 1's
banks (y 1,795 to 1,799 um).

The project's own clock check (make sta-clocks-MODE-CORNER) ran on the stage's database, with the
stage's netlist, an extraction by flow/scripts/eco_extract.tcl scaled to the corners, and the lane
of run 99. It passes in both modes at both corners:

::

  CLOCKS PASS wideband slow: clk_dp skew 0.542 ns (max 0.7), insertion 4.806 ns from clk_w (max 5.1),
    ... clk_dp_out 4.969 ns, +0.242 ns from the mean of 258 port registers (4.727), tolerance 0.3
  CLOCKS PASS wideband fast: clk_dp skew 0.399 ns, insertion 2.180 ns, clk_dp_out 2.105 ns,
    +0.066 ns from the mean of 258 port registers (2.039)
  CLOCKS PASS narrowband slow: ... insertion 4.876 ns from clk_n, clk_dp_out 5.038 ns, +0.242 ns
  CLOCKS PASS narrowband fast: ... insertion 2.207 ns from clk_n, clk_dp_out 2.132 ns, +0.066 ns

These are figures of the route stage, before the ECO passes, which size clock buffers and add hold
buffers and can move the registers' arrivals. The own flat timing check (make sta-flat-wideband-slow and
-fast) on the same views reads:

::

  FLAT FAIL wideband slow: setup WNS -0.775 ns TNS -31.043 ns, hold WNS 0.085 ns TNS 0.000 ns
    u_page_alloc/search_group[16]$_DFF_PN0_/D                      -0.775 (VIOLATED)
    u_bank_q3_k3/u_sram/u_macro/A_DIN[54]                          -0.626 (VIOLATED)
  FLAT FAIL wideband fast: hold WNS -0.055 ns TNS -0.102 ns
    u_bank_q3_k3/captured[63]$_DFF_P_/SCD                          -0.055 (VIOLATED)

The repair's estimate on the global route had met both. The timing ECO after the route stage
repairs on such an extraction (run 98 began it at -0.752 ns). Its ECO stage (5_eco) repaired every antenna, 553 nets on the routed database, in three rounds (49 and 4 left after the first two, 0 after the third), and kept 46 router markers, which the timing ECO's new global and detailed route replaces. The timing
ECO and the first patch then gave, in the form of runs/top_rebuild.rst (slack on the pass's own
extraction of the previous database, then on its repair's estimate):

::

  pass             setup / fast hold, before   setup / fast hold, after   markers
  timing ECO       -0.662 / -0.049             +0.050 / +0.050            22 after 24 rounds,
                                                                          33 after the antenna session
  first patch      -0.730 / -0.033             +0.093 / +0.050            route not finished

  run 98:  timing ECO -0.752 / -0.094 before, first patch +0.029 / -0.038 after its repair

The timing ECO's route took 46 minutes, and its antenna session repaired 559 nets to 0. The first
patch changed 710 nets, and the run was stopped in their route.

7 Run 108: the ECO passes and the finish
========================================

make top-gds started again in run 108's build folder at the first patch, at twelve threads, and ran
every pass once to the GDS in 3 hours 22 minutes (run 98: 4 hours 16 minutes). Each pass's slack is
read on its own extraction of the previous database and then on its repair's estimate:

::

  pass           setup / fast hold, before    setup / fast hold, after    markers after the pass
  first patch    -0.730 / -0.033              +0.093 / +0.050             30, 16 antenna nets repaired
  reroute        -0.255 / +0.047              no repair                   16
  second patch   -0.255 / +0.047              +0.106 / +0.051             15, 4 antenna nets repaired
  clock          -0.218 / +0.051              -0.218 / -0.000             13
  late           -0.218 / +0.042              -0.094 / -0.008             2
  late2          -0.121 / -0.015              no change                   4
  third patch    -0.121 / -0.015              -0.028 / +0.050             0
  fourth patch   -0.092 / +0.050              -0.024 / +0.050             0, 6 antenna nets repaired
  fifth, sixth   -0.100 / +0.051              nothing changed             0
  seventh patch  -0.100 / +0.051              +0.132 / +0.051             0, 1 antenna net repaired
  finish         -0.096 / +0.051 (slow hold +0.214)                       0

From the second patch on, every repair reached its target on its estimate and the route took it
back. The seventh pass repaired u_page_alloc/used[0] to +0.132 ns with a 0.2 ns margin, and the
finish's extraction read -0.096 ns on the same endpoint (TNS -0.148 ns, two endpoints). The path
runs 8.9 ns through the page allocator's search from search_group[9], and its capture clock arrives
1.04 ns before its launch clock at the slow corner (3.589 against 4.631 ns with the derates, 0.682 ns
of which the reconvergence pessimism gives back). The clock pass sized 5 of the 35 drivers of slow
clock pins, and 30 had no larger buffer.

8 Run 108: the project's own checks on the final layout
=======================================================

The sign-off run and the own checks read a copy of the finish's database, netlist, SPEF and GDS,
taken before run 110 rewrote the build folder. The own checks (make check-flat check-clocks
check-lane-util check-scan check-reset4 check-switch) gave:

::

  FLAT FAIL wideband slow: setup WNS -0.096 ns TNS -0.148 ns, hold WNS 0.162 ns
  FLAT PASS narrowband slow: setup WNS 1.615 ns, hold WNS 0.162 ns
  FLAT PASS wideband fast / narrowband fast: hold WNS 0.048 ns
  FLAT FAIL shift slow: hold WNS -0.183 ns TNS -0.366 ns
  FLAT FAIL shift fast: hold WNS -0.080 ns TNS -0.159 ns
  CLOCKS FAIL wideband slow: clk_dp skew 0.607 ns, insertion 4.965 ns from clk_w, pclk skew 0.108 ns,
    insertion 4.236 ns, clk_dp_out 5.076 ns, +0.349 ns from the mean of 258 port registers (4.727)
  CLOCKS FAIL narrowband slow: insertion 4.909 ns from clk_n, clk_dp_out 5.020 ns, +0.349 ns (4.671)
  CLOCKS PASS wideband fast: clk_dp skew 0.397 ns, insertion 2.286 ns, clk_dp_out +0.108 ns (2.098)
  CLOCKS PASS narrowband fast: insertion 2.259 ns, clk_dp_out +0.108 ns (2.071)
  SCAN PASS deint_top: 24 chains of 671 to 1259 flops, 1459 shift cycles, 20806 of 20806 flops
  RESET4 PASS deint_top: every output known; RESET4 PASS deint_lane
  SWITCH FAIL: switch_ns 38.3 from pready, shortest phase 4.965 / 4.996 / 4.998 ns at the switch
    output and 4.886 / 4.918 / 4.982 ns at the farthest lane sink (slow / typ / fast)

The clk_dp insertion that run 98 missed (5.142 ns) is now within 5.1 ns. Three misses are new:

- The shift-mode miss is one path at two endpoints, the removal check of presetn at
  u_preset_sync_p's first stage. The port is timed against the mean arrival of scan_clk (3.813 ns),
  and scan_clk reaches that flop through pclk's test mux and pclk's root delay chain at 4.328 ns, so
  presetn released at the mean arrival comes 0.18 ns too early at the slow corner. No ECO pass times
  shift mode, so none repaired it. Run 94's flat check passed shift mode (hold +0.119 ns).
- clk_dp_out left 0.107 ns later than on the route stage's database (5.076 against 4.969 ns) through
  the same chain of cells (six delay cells and the port buffer output11884), while the port
  registers' mean stayed at 4.727 ns. The port buffer is a sg13g2_buf_1, and the extracted
  capacitance of its net to the pin grew from 47.3 fF to 61.9 fF. Which pass routed that net again
  was not traced.
- The page allocator's setup miss above.

The sign-off run, `signoff run signoff/deint_top.toml -j 6` on commit 76b756a, took 4,247 s:

::

  PASS  lvs, routing, antenna, drc, grid, ir, clocks, gatesim (24 of 24), mutants, coverage
  FAIL  electrical   capacitance, every mode, slow: u_write_select_q3_p0/g_bit[34].u_mux/X
                     307.5 fF (at most 300)
  FAIL  slack        setup/wideband/slow: -0.096112 ns, search_group[9] to used[0], 2 of 22599
                     removal/shift/slow: -0.17787 ns, presetn to u_preset_sync_p/first_stage,
                     typ -0.05534 ns, fast -0.024938 ns
  FAIL  record       synth_cells 40725, recorded as 38615; timed_endpoints 66038, recorded as 62901
  SIGNOFF FAIL deint_top (not signed off): 28 passed; failed: slack, electrical, record

Power was 113.48 mW. The record check compares with run 98's figures in runs/signoff.csv, which only a
passing run's --record renews.

9 Run 109: the lane's sign-off run on the current bench
=======================================================

The lane's RTL and layout are run 99's, and the bench has changed since its sign-off run (the order
and errors runs of commits 56a283c and f853dab). `signoff run signoff/deint_lane.toml -j 3` on
commit 76b756a, with run 99's lane, took 2,478 s:

::

  PASS  bench        15 of 15 items passed     note: the runs took 48 s in all
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed       survivors lane_demapper.sv:54, 343, 393,
                                               lane_frame_ctrl.sv:50
  SIGNOFF PASS deint_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

10 Run 110: an eighth patch pass
================================

Commit 6dc5ab1 added an eighth pass, the seventh again with a 0.4 ns setup margin, and make top-gds
ran it in run 108's build folder at eight threads. Its repair inserted 26 buffers and sized 51
cells, and reached +0.145 ns on the global route of its changed nets. The finish read -0.235 ns at
A_DIN[23] of bank q2_k3:

::

  fanout54040/X (sg13g2_buf_1)       fanout 11   0.379 pF   slew 2.388 ns   delay 1.682 ns
  u_write_select_q2_p1/g_bit[23].u_mux/X (sg13g2_mux4_1)                   delay 1.263 ns

The repair's estimate of a new buffer's net was far from its route, so a larger margin made the
result worse. Commit 4311ce5 reverts the pass, and the finish reads the seventh pass again. The
build folder now holds run 110's finish, and make top-gds there runs the finish of run 108 again.

11 Not run
==========

make handoff did not run on run 108, because its database is a copy outside a build folder whose
stages make would keep. No repair of the three misses of section 8 was tried. The eighth pass's
path was not traced further than its report. make model ran on the model of commit 078b958 and not
again after commit 7a7e05f, which changes no message of the model.
