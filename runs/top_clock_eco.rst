.. ------------------------------------------------------------------
.. top_clock_eco.rst
.. Clock passes and further patches on the routed top
.. ------------------------------------------------------------------

======================================================
Runs 88 to 95: clock passes on the routed top
======================================================

Run 85's top missed the clock limits by whole groups of registers. The project's clock check put
clk_dp's skew at 0.952 ns and its insertion at 5.428 ns from clk_w at the slow corner (limits 0.7
and 5.1 ns), and the sign-off run found 41 clock pins over 150 ps of slew at the typical corner.
It also left one Metal5 short, four pins over the slew limit, one over the capacitance limit and
one setup endpoint 5 ps short. Runs 88 to 95 take these on with passes of the patch stage
(flow/scripts/eco_timing_patch.tcl) on run 85's routed database, each in a build folder of its
own and each judged on the extraction of the route before it.

1 What the late and slow pins were
==================================

The clock paths of the latest pins were read on run 85's final database with its slow
extraction. Of the top's 9,275 clk_dp register and bank clock pins, 301 were over 5.1 ns and 448
under 4.6 ns. The latest stood in the east strip and in row 2's banks:

::

  group                     pins   earliest  latest (ns)
  u_store_reader             101     4.812    5.428
  u_reorderer              1,739     4.785    5.247
  u_bank_q2_k2                67     5.141    5.186
  u_dec_port                 853     4.908    5.146
  g_port[3].u_write_port     720     4.476    4.678

The earliest pin of all was write port 3's at 4.476 ns, so the skew limit holds once the latest
pins come under 5.1 ns. The store reader's gated registers hang below three delay cells of the
tree stage ahead of the east strip's row 2 gate tap, the last of them a sg13g2_dlygate4sd1_1 240
um from the tap with 0.408 ns of slew at its output. Row 2's k2 bank has three
sg13g2_dlygate4sd3_1 and two sg13g2_buf_2 ahead of its tap. The delay cells had been set on the
tree stage's estimate, with the trunk's wires taken as Metal4, while the routed trunk runs partly
on Metal3 (all 909 um of one east-row segment, for example), so the east taps came out later than
the ones they had been matched to.

The reorderer's gated subtrees are the slow ones. Their leaf buffers stand beside dummy loads of
the tree stage, 300 to 700 um from their registers, and a level-1 net of gate _4346_ ran 2,166 um
with 801 um on Metal2, at 422 fF and 0.48 ns of slew at the slow corner. The net that held the
typical corner's worst pin (282.73 ps) read 0.377 ns at the slow corner, so the clock pass takes
0.19 ns at the slow corner for the sign-off check's 150 ps.

2 The clock pass
================

A pass with ECO_CLOCK=1 works on the clock tree alone and takes the following steps, chosen by
ECO_CLOCK_STEPS:

- size: every tree buffer ahead of a clock pin over ECO_CLOCK_SLEW gets the next drive strength;
- split: the far loads (over 100 um from the driver, registers and their antenna diodes) of a leaf
  net still over that slew get a sg13g2_buf_8 of their own at their middle;
- delay: while the latest pin is over ECO_CLOCK_LATEST (5.0 ns), the nearest delay cell of the
  tree stage on its path is made one step faster (sd3 to sd2, sd2 to sd1, sd1 to sg13g2_buf_2),
  provided the earliest pin below it stays within ECO_CLOCK_SKEW (0.65 ns) of 5.0 ns; a path
  without one gets the next drive strength on its tree buffer with the most wire. Early pins are
  treated the same way the other way round. A change that does not move its pin is undone.

The changed clock nets are then routed again from new guides, in the size pass on Metal4 and
Metal5 only. No repair runs in a clock pass, and a third patch repairs setup, hold, slew and
capacitance on the last clock pass's extraction.

Three things were found in trials of the pass before run 88 and decided its form:

- taking a delay cell out with remove_buffers stopped the next change on EST-0104 (inconsistent
  parasitics state), so a delay cell is only made faster;
- a sg13g2_buf_2 made a sg13g2_buf_4 came out later, not earlier, and that step was dropped;
- size and delay taken together on one extraction put registers of the reorderer's fourth record
  at 4.22 ns once the sized nets were on the global route's estimate, 0.26 ns before the earliest
  register, so the steps run in passes of their own.

3 Run 88
========

Run 88 is commit bbfb1b6's chain on run 85's database at twelve threads: the size pass
(5_clock), the delay pass (5_late) and the third patch (5_patch3), then the finish. The size pass
ran the size step as committed, before the delay step's last rewrite.

::

  [INFO FLW-1003] 4580 tree cells, 23 of 46 drivers of slow clock pins sized up
  [INFO FLW-1007] 37 clock nets routed again on Metal4-Metal5
  [INFO FLW-0972] 64 nets changed by 39 new, resized or moved cells; 0 lose their wires
  [INFO FLW-0978] 0 router markers

The 23 drivers with no larger buffer were trunk repeaters, sector buffers, a clock gate and delay
cells. The size pass's router went from 717 markers to none by its 15th round, and the Metal5 short of
run 85, whose two nets it routed again from new guides, was gone. On its extraction the latest
and earliest pins had not moved (5.428 and 4.476 ns), and 30 clock pins were still over 0.19 ns
(0.315 ns): sizing did not help the leaf nets, whose delay is in their wire.

The delay pass made 22 delay cells faster and sized 16 tree buffers, and undid 2. Its router went
from 428 markers to none in five rounds. On its extraction:

::

  clk_dp, top pins   earliest 4.476 ns   latest 4.999 ns   skew 0.523 ns
  lanes' pins        4.672 to 4.928 ns (unchanged)
  slew over 0.2 ns   20 pins (0.314 ns)

The third patch repaired on that extraction, where the earlier clocks of the late groups had left
setup at -0.105 ns and fast hold at -0.106 ns:

::

  [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0032] Inserted 145 hold buffers.
  [INFO FLW-0981] slew and capacitance: 1 drivers sized up, 2 buffered, 0 left
  [INFO FLW-0971] slow  setup WNS   0.100 TNS    0.000  hold WNS   0.121 TNS    0.000 ns
  [INFO FLW-0971] fast  setup WNS   3.640 TNS    0.000  hold WNS   0.050 TNS    0.000 ns
  [INFO FLW-0972] 435 nets changed by 194 new, resized or moved cells; 0 lose their wires

One of the two buffers is the lane 0 output's, now placed at the lane's edge. The router went from
2,779 markers to none in nine rounds, and the antenna rounds found 4 nets and then 1 and left
none. The finish stage read:

::

  [INFO FLW-0951] slow  setup WNS   0.000 TNS    0.000  hold WNS   0.120 TNS    0.000 ns
  [INFO FLW-0951] fast  setup WNS   3.638 TNS    0.000  hold WNS  -0.052 TNS   -0.483 ns

Fast hold had come back: 15 endpoints in the store reader and the reorderer, the worst from
beat[2] to read_addr[1] in the reader, whose launch clock comes through the east strip's row 0
gate tap and its capture clock through the row 0 register tap, 0.345 ns later at the fast corner.
The repair had seen that path above its 0.05 ns margin on its estimate and put no buffer on it.
Why the path lost 0.1 ns between the estimate and the route was not traced.

Run 88's sign-off run (configuration and pending list of commit bcb2cde) gave SIGNOFF FAIL with
26 checks passing, DRC with the kit's deck, IR drop, gatesim and power (113.75 mW) among them.
Routing and LVS found nothing to fail and failed only because their pending rows of run 85 were
left standing. Open were slack (the fast hold above), electrical (two loads at 305.5 and 305.0 fF
against 300 fF, fanout51509 and a write port register) and clocks: 23 clock pins over 150 ps at
the typical corner, 263.23 ps at the worst, on the reorderer's leaf nets that the size pass could
not help.

4 Runs 89, 90 and 92: split leaf nets
=====================================

Run 89 is the split step with the delay step after it (ECO_CLOCK_STEPS "split delay",
ECO_CLOCK_SLEW 0.19 ns) on run 88's size pass, at eight threads in a build folder of its own. It
split 8 leaf nets at their far loads, made 23 delay cells faster and sized 25 tree buffers:

::

  [INFO FLW-1009] 8 slow leaf nets split at their far loads
  [INFO FLW-1006] 44 tree cells changed on late and early paths
  [INFO FLW-0972] 124 nets changed by 59 new, resized or moved cells; 0 lose their wires

Its router went from 1,161 markers to none in five rounds. On its extraction no top clock pin was
over 0.2 ns of slew (0.186 ns), but the split loads came out later than the pass had estimated,
5.132 ns at the reorderer's second record, against 4.999 ns in the session. Its third patch was
stopped in favour of run 90.

Run 90 is a second delay pass (5_late2) on run 89's extraction, at eight threads. Only tree
buffers were left on the late path, and six of them were sized (two undone), which took the latest
pin to 5.075 ns in the session; its router needed four rounds. Its third patch with a hold margin of
0.1 ns found 460 endpoints inside that margin and changed 1,225 nets. Its router stood at 72
markers after seven rounds, 70 of them in the page allocator's window (x 1,700 to 1,900 um, y 800
to 1,000 um), and was working on one tile at a time, at one thread of twelve and about eight minutes
a round, when it was stopped.

Run 92 is that third patch again on run 90's route with the stage's hold margin of 0.05 ns, at eight
threads:

::

  [INFO RSZ-0032] Inserted 138 hold buffers.
  [INFO FLW-0981] slew and capacitance: 1 drivers sized up, 2 buffered, 0 left
  [INFO FLW-0971] fast  setup WNS   3.647 TNS    0.000  hold WNS   0.051 TNS    0.000 ns
  [INFO FLW-0972] 412 nets changed by 186 new, resized or moved cells; 0 lose their wires

Its router went from 2,799 markers to none in eight rounds, the last 32 in the same window for two
rounds, and the antenna rounds found 6 nets and left none. The finish stage read setup 0.000 ns
and hold +0.120 ns at the slow corner, and fast hold -0.068 ns (TNS -0.708 ns): as in run 88, the
third patch's route took fast hold about 0.12 ns below the repair's estimate.

5 Runs 91 and 93: the fourth patch
==================================

The fourth patch repairs on the third one's route and counts a load within ECO_CAP_MARGIN (4%) of
a kit cell's limit, 0.3 pF times its drive strength, as over it. On run 88's final database 14 nets
were within 4% of their limits. Run 91 is that patch on run 88's third patch, at six threads:

::

  [INFO RSZ-0046] Found 19 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 17 hold buffers.
  [INFO FLW-0981] slew and capacitance: 11 drivers sized up, 3 buffered, 0 left
  [INFO FLW-0971] slow  setup WNS   0.112 TNS    0.000  hold WNS   0.120 TNS    0.000 ns
  [INFO FLW-0971] fast  setup WNS   3.638 TNS    0.000  hold WNS   0.034 TNS    0.000 ns
  [INFO FLW-0972] 120 nets changed by 47 new, resized or moved cells; 0 lose their wires

Its router went from 1,251 markers to none in five rounds and the antenna rounds from 1 net to none.
The finish stage read:

::

  [INFO FLW-0951] slow  setup WNS  -0.006 TNS   -0.006  hold WNS   0.119 TNS    0.000 ns
  [INFO FLW-0951] fast  setup WNS   3.639 TNS    0.000  hold WNS   0.050 TNS    0.000 ns

Hold held this time. The one setup endpoint is again the page allocator's clock gate enable
(_9360_/GATE), whose last stage, a sg13g2_o21ai_1 with no larger cell in the kit, drives 67 fF at
1.03 ns of slew, so the gate's setup time is 0.405 ns. The repair had it above its 0.1 ns margin on
its estimate, in run 85 as here.

Run 91's sign-off run (pending list of commit bcb2cde) gave SIGNOFF FAIL with 26 checks passing,
DRC among them. Routing, LVS and electrical found nothing to fail (their pending rows of run 85 were
still standing), slack was open on the one setup endpoint (-0.0057 ns) and clocks on 23 clock pins
over 150 ps at the typical corner, as in run 88. The own checks on run 91: flat timing fails only on
that endpoint, and the clock check passes at both corners in both modes (clk_dp skew 0.527 ns and
insertion 5.003 ns from clk_w at the slow corner).

Run 93 is the fourth patch on run 92, at twelve threads:

::

  [INFO RSZ-0046] Found 21 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 20 hold buffers.
  [INFO FLW-0981] slew and capacitance: 11 drivers sized up, 3 buffered, 0 left
  [INFO FLW-0972] 143 nets changed by 55 new, resized or moved cells; 0 lose their wires

Its router went from 1,666 markers to none in five rounds and the antenna rounds from 1 net to
none. The finish stage read setup +0.001 ns and hold +0.119 ns at the slow corner and hold +0.049
ns at the fast one. Its sign-off run (pending rows of the top taken out) passed slack and clocks,
the typical corner's clock-pin slew included, and failed electrical on one net: fanout51509, sized
up to a sg13g2_buf_2 by the fourth patch and legalized in the page allocator's window, drove a
write select input 900 um north through about 3.5 mm of wire by its capacitance, 668.6 fF against 600 fF, with 2.819
ns of slew against 2.507 ns at its eight pins. The run was stopped in its DRC in favour of run 94;
its lines are kept in the build folder only.

6 Run 94: the detoured net
==========================

Run 94 is a pass without repair on run 93 (commit 045cb87, eight threads) that routes again, from
new guides, only the detoured nets over a slew or capacitance limit (ECO_REROUTE=limits):

::

  [INFO FLW-1010] 1 nets over a slew or capacitance limit
  [INFO FLW-0984] 1 nets routed over twice their span and 300 um
  [INFO FLW-0972] 1 nets changed by 0 new, resized or moved cells; 0 lose their wires

Its router went from 105 markers to none in five rounds, and the antenna check found no net over a
rule. The finish stage read:

::

  [INFO FLW-0951] slow  setup WNS   0.001 TNS    0.000  hold WNS   0.119 TNS    0.000 ns
  [INFO FLW-0951] fast  setup WNS   3.645 TNS    0.000  hold WNS   0.049 TNS    0.000 ns

The net came back as it was. Its sign-off run found fanout51509 at 668.8 fF and 2.854 ns of slew at
its eight pins. Read on the database, net51509 is no detour: it runs from the buffer's place in the
page allocator's window (x 1,911 um, y 960 um) to bit 16 of the write selects of quads 0 and 2 at
the spine's east edge and to four antenna diodes on the way, a branched net 900 um tall whose wire
passes the detour rule of twice its span and 300 um. A sg13g2_buf_2 cannot drive it. In run 91,
the same patch on run 88 sized the same buffer and its route stayed under 600 fF. The fix is a
stronger driver (a sg13g2_buf_4), which a repair pass makes; it was not run in this session.

7 Sign-off and own checks of run 94
===================================

The own checks on run 94 (commit 045cb87's checks):

::

  FLAT PASS wideband slow: setup WNS 0.001 ns TNS 0.000 ns, hold WNS 0.119 ns TNS 0.000 ns, ...
  FLAT PASS wideband fast: hold WNS 0.049 ns TNS 0.000 ns, ...
  FLAT PASS narrowband slow: setup WNS 0.746 ns TNS 0.000 ns, hold WNS 0.119 ns TNS 0.000 ns, ...
  FLAT PASS shift slow: setup WNS 13.169 ns TNS 0.000 ns, hold WNS 0.119 ns TNS 0.000 ns, ...
  CLOCKS PASS wideband slow: clk_dp skew 0.588 ns (max 0.7), insertion 5.064 ns from clk_w (max 5.1),
    pclk skew 0.391 ns (max 0.5), insertion 4.448 ns from pclk (max 4.6)
  CLOCKS PASS narrowband slow: clk_dp skew 0.588 ns (max 0.7), insertion 5.038 ns from clk_n (max 5.1), ...
  SCAN PASS deint_top: 24 chains of 671 to 1203 flops, 1403 shift cycles, 20357 of 20357 flops in chains
  RESET4 PASS deint_top: every output known; 9 outputs watched 1000.0 ns to 2000.0 ns after release

The figures against run 85:

::

  item                               run 85                     run 94
  setup, slow, wideband              -0.005 ns (1 endpoint)     +0.001 ns
  hold, fast / slow                  +0.035 / +0.121 ns         +0.049 / +0.119 ns
  clk_dp skew, insertion (own)       0.952 ns, 5.428 ns         0.588 ns, 5.064 ns
  clock pins over 150 ps, typical    41 (282.73 ps)             none
  slew / capacitance pins, slow      4 / 1                      8 / 1, all on net51509
  Metal5 shorts, LVS shorts          1, 1                       none

Run 94's sign-off run (commit 045cb87, pending rows of the top taken out, with --record) gave:

::

  SIGNOFF FAIL deint_top (not signed off): 29 passed; failed: electrical; not applicable: frozen,
    rebuilt, faults, record

DRC with the kit's deck, routing, LVS, antenna, grid, IR drop, slack, clocks, gatesim and power
(113.78 mW) pass. Electrical fails on net51509 alone, which now stands in signoff/pending, and
--record renewed runs/signoff.csv from this run.

8 Run 95: a stronger driver
===========================

Run 95 is a sixth pass on run 94's database (commit 644607b, eight threads). It takes only the
drivers over a slew or capacitance limit at the slow corner in hand, without repair_timing
(ECO_REPAIR=limits), so that a route that meets setup and hold changes at one net:

::

  [INFO FLW-0981] slew and capacitance: 1 drivers sized up, 0 buffered, 0 left
  [INFO FLW-0972] 2 nets changed by 1 new, resized or moved cells; 0 lose their wires
  [INFO FLW-0978] 0 router markers
  [INFO FLW-0960] routed database: 0 nets break an antenna rule
  [INFO FLW-0951] slow  setup WNS   0.001 TNS    0.000  hold WNS   0.119 TNS    0.000 ns
  [INFO FLW-0951] fast  setup WNS   3.645 TNS    0.000  hold WNS   0.049 TNS    0.000 ns

fanout51509 became a sg13g2_buf_4 in its place. Its router went from 215 markers to none in six
rounds. Read with OpenSTA on the final netlist and slow extraction, net51509 carries 670.4 fF
(limit 1.2 pF for the sg13g2_buf_4) with 2.153 ns of slew at its farthest pin against 2.507 ns.
The net keeps its route of about 3.5 mm, so the slew margin is 0.35 ns.

Run 95's sign-off run (commit 644607b, the electrical pending row taken out, with --record):

::

  PASS  electrical   28 of 28 items passed, 1138 s
  PASS  slack        63 of 63 items passed, 1141 s
  PASS  lvs          11 of 11 items passed, 1467 s
  PASS  clocks       21 of 21 items passed, 1468 s
  PASS  routing      6 of 6 items passed, 1718 s
  PASS  drc          3 of 3 items passed, 4999 s
  SIGNOFF PASS deint_top: 30 passed; not applicable: frozen, rebuilt, faults, record

It is the top's first SIGNOFF PASS. The own checks on run 95 give the same figures as on run 94
(section 7): flat timing, clocks, scan, four-state reset and lane utilization pass, and the switch
check fails only on the shortest clk_dp phase, 4.909 ns at the farthest lane sink at the slow
corner (the design review's R4 residual).

The figures against run 94:

::

  item                               run 94                     run 95
  net51509 driver                    sg13g2_buf_2               sg13g2_buf_4
  net51509 load, slew (slow)         668.8 fF, 2.854 ns         670.4 fF, 2.153 ns
  setup, hold fast / slow            +0.001, +0.049 / +0.119    +0.001, +0.049 / +0.119 ns
  sign-off run                       FAIL, electrical           PASS, 30 checks

Run 95 stands on the same chain of passes as run 94, invoked stage by stage, and has not been
rebuilt from the committed files (runs/runs.rst, run 96).

9 Grant path on run 95
======================

The design review's R7 and R8 ask for the slow-corner setup report of the bank grant, from the
registers in the spine to A_MEN of the farthest bank. It was read in an OpenSTA session of run 95's
netlists and slow SPEF of both levels (the own flat check's session script, wideband and its case
file, propagated clocks), with report_checks to u_bank_q4_k3/u_sram/u_macro/A_MEN. The worst of its
paths starts at the arbiter's parity register and goes through the grant of lane rank to the write
select of quad 4 and along row 4 to bank k=3:

::

  4.662 ^ u_bank_arbiter/odd_cycle$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
  5.054 ^ u_bank_arbiter/odd_cycle$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
  8.516 v u_bank_arbiter/_1238_/Y (sg13g2_nand4_1)
  9.622 ^ u_bank_arbiter/_1239_/Y (sg13g2_inv_2)
 10.359 ^ u_write_select_q4_p1/fanout41937/X (sg13g2_buf_1)
 11.999 ^ wire41566/X (sg13g2_buf_8)
 12.830 v u_bank_q4_k3/_221_/Y (sg13g2_nand2b_1)
 13.169 ^ u_bank_q4_k3/u_sram/u_macro/A_MEN (RM_IHPSG13_1P_1024x64_c2_bm_bist)
 14.222 ^ u_bank_q4_k3/u_sram/u_macro/A_CLK (capture)
 -0.300 clock uncertainty, +0.121 clock reconvergence pessimism, -0.539 library setup time
  0.335   slack (MET)

Of the 200 worst paths to that pin (one per start), 45 start at the parity register, 44 at the
queue heads of the write ports (head_target, lane 0's first), 12 at the arbiter's rank registers
and 5 in the reader. Every one starts at a register and ends at the macro in the same cycle, as R7
requires. The data path is 8.51 ns against the 4.65 ns of the budget's data rows, and the capture
clock at the bank arrives 0.44 ns before the launch clock in the spine. The path meets because
the rest of the budget (skew allowance and derate) was not used in full. The report was read and
not scripted, and the session was not repeated on run 96.
