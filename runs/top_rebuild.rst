.. ------------------------------------------------------------------
.. top_rebuild.rst
.. The top rebuilt by make from committed stages
.. ------------------------------------------------------------------

==================================================
Runs 96 and 98: the top rebuilt from its stages
==================================================

Run 95 was signed off on a database that the patch stages had built one invocation at a time, over
several commits and thread counts. Run 96 is `make top-gds` of commit 644607b at six threads
(NUM_CORES=6) in a checkout of its own, so that the chain of stages in flow/flow.mk runs as a
rebuild would run it.

1 Start
=======

The build folder was a copy of run 73's, which make rebuilt from synthesis on the RTL of commit
e246bc0. Each stage starts again only when the checksum of its inputs changes. Synthesis,
floorplan, placement, the tree and the route stage of the lane and of the top were all kept, since
their scripts and inputs are unchanged since run 73, and the first stage that make ran was the
route stage's antenna ECO (5_eco), whose script has changed since.

2 Stages
========

Each stage that ran gave the figures of the run that first ran it, although those ran at twelve
threads:

::

  stage                       run 96                                  first run
  5_eco, antenna ECO          35 router markers, 2 antenna nets       run 73: 35, 2
  5_timing_repair, before     setup -0.685 ns, TNS -30.574 ns,        run 73's sign-off:
                              fast hold -0.028 ns                     -0.685, -0.028 ns
  5_timing_repair, after      setup +0.053, hold +0.162 / +0.050 ns   run 81: the same
  5_timing_route, markers     50,193, 16,161, 15,404, 2,744 ...,      run 81: 50,193 ... 2,744,
                              18 after round 24                       18 after round 24
  5_timing, antenna ECO       17 router markers; extracted setup       run 82: 17; -0.752 ns,
                              -0.752 ns, TNS -19.257 ns, hold          -19.26 ns, -0.079 / -0.094
                              -0.079 / -0.094 ns

From the first patch on, the stages are those of commit 644607b, which differ from the ones that
ran in runs 84 and 85. The first patch's repair session read:

::

  [INFO FLW-0981] slew and capacitance: 21 drivers sized up, 20 buffered, 0 left
  [INFO FLW-0983] 10 nets with router markers on the source route
  [INFO FLW-0971] slow  setup WNS   0.029 TNS    0.000  hold WNS   0.123 TNS    0.000 ns
  [INFO FLW-0971] fast  setup WNS   3.609 TNS    0.000  hold WNS  -0.038 TNS   -0.063 ns
  [INFO FLW-0972] 759 nets changed by 327 new, resized or moved cells; 0 lose their wires

Its detailed route went from 8,717 markers to 2 in 24 rounds, and its antenna session found 10 nets
over a rule.

3 Where run 96 stopped
======================

Run 96 was stopped for the end of the working session in the first patch's antenna session
(5_patch), with 4 router markers left in its rounds, before it wrote 5_patch.odb. The last
database saved was 5_patch_route.odb, and make starts again at the first patch, whose recipe runs
the extraction, the repair and route, and the antenna session in one.

4 Run 98: the chain at twelve threads
=====================================

Run 98 is make top-gds in run 96's checkout and build folder at twelve threads (NUM_CORES=12),
from the first patch on. The first patch's repair gave exactly run 96's figures and changed the
same 759 nets, but its detailed route did not: its first round left 7,305 markers against run
96's 8,717, and it ended at 2. The router's result therefore depends on the thread count, although
the timing ECO's route of runs 81 and 96 did not show it. Every pass then ran once, as flow/flow.mk
lists them. The following table gives each pass's slack on its own extraction of the previous
database (before), on its repair's estimate (after, changed nets on the global route), the nets
that it changed and the router's markers after its route.

::

  pass       setup / fast hold, before   setup / fast hold, after   nets  markers
  patch      -0.752 / -0.094             +0.029 / -0.038             759        2
  reroute    -0.121 / +0.027             -0.121 / -0.043              76        3
  patch2     -0.120 / +0.025             +0.103 / -0.020              81        1
  clock      -0.544 / +0.036             -0.544 / -0.042              64        1
  late       -0.544 / -0.017             -0.544 / -0.141             125        3
  late2      -0.544 / -0.189             -0.544 / -0.082              18        0
  patch3     -0.544 / -0.177             +0.102 / +0.050             434        0
  patch4     -0.130 / -0.071             +0.102 / +0.032             142        0
  patch5     -0.082 / +0.046             -0.082 / +0.046               0        0
  patch6     -0.082 / +0.046             -0.082 / +0.046               0        0
  patch7     -0.082 / +0.046             +0.207 / +0.051             115        0

The clock pass's sizing of the tree buffers took setup to -0.544 ns at A_DIN[18] of bank q4_k3
(run 88's clock pass, on run 85's database, ended at -0.005 ns), and the third patch repaired it. The antenna
sessions of the first and second patch kept 6 and 3 markers, which the following route cleared.

5 The seventh pass
==================

The fourth patch's route took back up to 0.18 ns of its repair's estimate on the SRAM data nets
over the macro rows:

::

  u_bank_q4_k3/u_sram/u_macro/A_DIN[31] (RM_IHPSG13_1P_1024x64_c2_bm_bist)   14.88   14.97   -0.08 (VIOLATED)
  u_bank_q4_k2/u_sram/u_macro/A_DIN[31] (RM_IHPSG13_1P_1024x64_c2_bm_bist)   14.86   14.93   -0.07 (VIOLATED)
  u_bank_q1_k3/u_sram/u_macro/A_DIN[38] (RM_IHPSG13_1P_1024x64_c2_bm_bist)   14.91   14.94   -0.04 (VIOLATED)

The fifth and sixth passes found no detoured net and no driver over a limit, and changed nothing,
so the finish would have read -0.082 ns. Commit 8c15cf7 adds a seventh pass (make top-patch7), a
repair on the sixth pass's extraction like the fourth, with a setup margin of 0.2 ns to cover the
0.18 ns that the route took back. Its repair reached +0.207 ns on the estimate, its route of 115
nets ended at 0 markers, and its antenna session repaired 2 nets. The finish stage read:

::

  [INFO FLW-0951] slow  setup WNS   0.032 TNS    0.000  hold WNS   0.113 TNS    0.000 ns
  [INFO FLW-0951] fast  setup WNS   3.644 TNS    0.000  hold WNS   0.052 TNS    0.000 ns

From the first patch to the GDS the chain took 4 hours 16 minutes at twelve threads.

6 Sign-off and own checks
=========================

Run 98's sign-off run (signoff run signoff/deint_top.toml on commit 8c15cf7, without --record,
so its record check compared its figures with run 95's in runs/signoff.csv and passed):

::

  PASS  slack        63 of 63 items passed
  PASS  electrical   28 of 28 items passed
  PASS  clocks       21 of 21 items passed, 2109 s
  PASS  routing      6 of 6 items passed, 2496 s
  PASS  drc          3 of 3 items passed, 4125 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=113.75 period_ns=10 setup_slack_ns=0.032427 hold_slack_ns=0.05151 ...
  SIGNOFF PASS deint_top: 31 passed; not applicable: frozen, rebuilt, faults

The own checks on run 98 (make -k with the six check targets):

::

  LANE UTILIZATION PASS: 64.67% (59 to 65), 22467 cells of 362399 um2 in a core of 560359 um2
  FLAT PASS wideband slow: setup WNS 0.032 ns TNS 0.000 ns, hold WNS 0.113 ns TNS 0.000 ns
  FLAT PASS wideband fast: hold WNS 0.052 ns TNS 0.000 ns
  FLAT PASS narrowband slow: setup WNS 0.724 ns TNS 0.000 ns, hold WNS 0.113 ns TNS 0.000 ns
  CLOCKS FAIL wideband slow: clk_dp skew 0.668 ns (max 0.7), insertion 5.142 ns from clk_w (max 5.1),
    pclk skew 0.231 ns (max 0.5), insertion 4.290 ns from pclk (max 4.6)
  CLOCKS FAIL narrowband slow: clk_dp skew 0.668 ns (max 0.7), insertion 5.116 ns from clk_n (max 5.1)
  CLOCKS PASS wideband fast: clk_dp skew 0.509 ns (max 0.7), insertion 2.436 ns from clk_w (max 5.1)
  SCAN PASS deint_top: 24 chains of 671 to 1203 flops, 1403 shift cycles, 20357 of 20357 flops in chains
  RESET4 PASS deint_top: every output known; 9 outputs watched 1000.0 ns to 2000.0 ns after release
  SWITCH FAIL: 8 problems; switch_ns 78.3 from the setup phase, 38.3 from pready, shortest phase 4.909 ns

The switch check's figures are exactly run 95's. The clock check fails where run 95's passed: the
latest clk_dp pins are eight registers of u_reorderer/record_stamp[3], at 5.142 ns, and only 12
pins are over 5.05 ns. The second late pass had put the latest pin at 5.017 ns on the global
route's estimate (record_stamp[1][4]), and its route and the later passes left record_stamp[3] at
5.142 ns on the extraction. A third delay pass with a latest target of 4.9 ns was tried on the
seventh pass's database without committing it. Its delay step left the latest pin at 5.142 ns, so
it changed nothing ahead of those pins, and it was stopped in its route of the two nets that it
had changed.

The figures against run 95:

::

  item                               run 95                     run 98
  built by                           passes invoked by hand     make top-gds, commit 8c15cf7
  setup, slow (wideband)             +0.001 ns                  +0.032 ns
  hold, slow / fast                  +0.119 / +0.049 ns         +0.113 / +0.052 ns
  clk_dp insertion from clk_w        5.064 ns                   5.142 ns
  clk_dp skew                        0.588 ns                   0.668 ns
  router markers, antenna nets       0, 0                       0, 0
  sign-off run                       PASS, 30 checks            PASS, 31 checks
  own checks                         switch fails               switch and clocks fail

7 Open
======

The rebuild was made in a copy of run 73's build folder, at six threads up to the timing ECO and
at twelve from the first patch. A make signoff from a clean checkout at one pinned thread count
has not been run, and since the router's result changed with the thread count in the first patch,
it would not give run 98's database exactly. The clock insertion at the reorderer's fourth record
needs a tree fix (the reorderer's gated registers clustered in the tree stage) or a clock pass that
sizes or splits that leaf net, followed by a repair.
