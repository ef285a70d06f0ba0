.. ------------------------------------------------------------------
.. lane_route.rst
.. Lane from clock tree to GDS and its sign-off run
.. ------------------------------------------------------------------

=============================================
Run 13: the lane from clock tree to GDS
=============================================

The lane of commit 4a89a76 (clock gating, LANE_FIFO_DEPTH 38) was taken through the project's clock
tree, routing and finishing stages (flow/scripts/cts.tcl, route.tcl, finish.tcl) at six threads, and
then through ``signoff run`` in full. Two runs from the same placement, one in a development folder
and one from a clean build folder, gave the same figures and the same DEF.

The tree is built from the lane's clk port with clusters of eight sinks at most (the kit's fanout
limit), 50 um cluster diameter and buffers every 100 um, from sg13g2_buf_4 and sg13g2_buf_8. The
kit's largest buffer cost 45,000 um2 of area, and the smaller buffers alone spread the register
arrivals over 0.59 ns. Timing is repaired after the tree and again on global-route parasitics, with
the ±12% capacitance corners that sign-off uses, a setup margin of 0 and a hold margin of 0.05 ns.
Fill cells (no decap) go in before the detailed route.

::

  Global route after repair:  Total  304726  141996  46.60%  0 / 0 / 0
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  [INFO FLW-0951] slow  setup WNS   0.042 TNS    0.000  hold WNS   0.161 TNS    0.000 ns
  [INFO FLW-0951] fast  setup WNS   2.921 TNS    0.000  hold WNS   0.023 TNS    0.000 ns

The following table gives the figures by stage, at the slow corner unless noted.

===========================  ==========  ==========  ==========  =========  ==============
Stage                        WNS (ns)    TNS (ns)    Hold (ns)   Overflow   Area (um2)
===========================  ==========  ==========  ==========  =========  ==============
placement                    +0.14       0           +0.09       n/a        320,601 (62%)
clock tree, before repair    -1.13       n/a         -0.03       n/a        n/a
clock tree, after repair     -0.05       -0.22       +0.04       n/a        348,700 (68%)
global route, after repair   -0.09       -0.13       +0.05       0          349,713
routed and extracted         +0.042      0           +0.161      0          349,784 (68%)
extracted, fast corner       +2.921      0           +0.023      0          349,784
===========================  ==========  ==========  ==========  =========  ==============

The detailed route converged to 0 markers in its first round and again after two antenna rounds
(12 nets, then 1, then 0). The register arrivals at the slow corner lie between 1.73 and 2.08 ns.
The worst setup paths run from wr_ready to clock-gate enables, since a gate is clocked about 0.9 ns
ahead of its registers. The tree and repair took the lane from 62% to 68% of its core.

The margins are thin, 42 ps of setup and 23 ps of hold, and the lane's clock insertion of about
2 ns is now in its timing views, which the top's tree must balance.

``signoff run signoff/deint_lane.toml`` in full on this layout passed 25 checks and failed three:

::

  PASS  routing      6 of 6 items passed
  PASS  lvs          9 of 9 items passed
  PASS  slack        63 of 63 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  gatesim      0 of 20 items passed
  FAIL  rtl          4 of 5 items passed
  ERROR record       0 of 1 items passed
  figures: ... power_mw=14.87 period_ns=10 setup_slack_ns=0.042587 hold_slack_ns=0.023713
  SIGNOFF FAIL deint_lane (not signed off): 25 passed; failed: gatesim, rtl, record

The rtl check finds 32 of 2,729 registers whose next state differs from the RTL, in the
deinterleaver's column-tail holding words and the write queue's second entry, on the synthesized
netlist as on the final one, so the cause lies ahead of layout. The bench on the lane's netlists
stops on an assertion of the top's reorderer ("reader takes a frame in the cycle its previous take
is popped") in every run and from every start, and did so earlier on a page_alloc assertion; both
were first taken to follow from the same difference.

The difference came from the Yosys SystemVerilog frontend (read_slang): bits of a register that are
assigned only in the reset branch of an always_ff are left undriven, an x buffer in place of a flop
that resets to zero, and synthesis then used the x in the deinterleaver's column-tail select. Only
the unused hold slots below HOLD_FIRST had that form. Commit b928c52 loads them with zero in every
cycle, and the rtl check then passes on a placed lane synthesized from it. That difference reaches
only wr_data, so it does not explain the gatesim failure, whose cause is still open. The routed lane
has not yet been rebuilt from commit b928c52. record fails because
runs/signoff.csv had no row for the lane. Every miss is listed in signoff/pending.

The project's own lane utilization check reads 68.18% on the routed lane, outside 62% +-3, since the
outline is sized from the synthesized area and the tree and repair add six points.

==================================================
Run 16: the lane rebuilt at 62% of its routed area
==================================================

The lane of commit b928c52 (hold slots loaded with zero) was rebuilt from synthesis to its views at
six threads, with the outline of commit 31c0dc9. The core is now sized from the synthesized area
times 1.09, the growth that run 13 showed from synthesis to the routed lane, so that the routed lane
lands at the specification's 62%. The core grew from 1,012.8 um by 506.5 um to 1,058.88 um by
529.20 um, and the die to 1,068.48 um by 544.32 um.

::

  [INFO FLW-0901] lane core 1058.88 x 529.20 um, die 1068.48 x 544.32 um
  [INFO FLW-0951] slow  setup WNS   0.454 TNS    0.000  hold WNS   0.159 TNS    0.000 ns
  [INFO FLW-0951] fast  setup WNS   3.107 TNS    0.000  hold WNS   0.041 TNS    0.000 ns
  LANE UTILIZATION PASS: 61.63% (59 to 65), 21145 cells of 345346 um2 in a core of 560359 um2

The following table gives the figures by stage, at the slow corner unless noted.

===========================  ==========  ==========  ==========  =========  ==============
Stage                        WNS (ns)    TNS (ns)    Hold (ns)   Overflow   Area (um2)
===========================  ==========  ==========  ==========  =========  ==============
placement                    +0.51       0           +0.09       n/a        320,875 (57%)
clock tree, before repair    -0.39       n/a         -0.01       n/a        n/a
clock tree, after repair     -0.21       -0.92       +0.05       n/a        344,827 (62%)
global route, before repair  -0.87       -24.85      +0.04       0          n/a
global route, after repair   +0.01       0           +0.06       0          345,340 (62%)
routed and extracted         +0.454      0           +0.159      0          345,346 (62%)
extracted, fast corner       +3.107      0           +0.041      0          345,346
===========================  ==========  ==========  ==========  =========  ==============

The detailed route ended with 0 markers after two antenna rounds (1 net, then 0). The lower
density gave back 0.41 ns of setup and 18 ps of hold against run 13, from the same scripts.

``signoff run signoff/deint_lane.toml --record`` on this layout, with the RTL and bench of commit
34c6e0d, passed every check but one. The gate-level runs now pass from every start (see the RTL
commit for the cause), and gatesim and rtl failed only on their stale pending rows, which are now
removed.

::

  FAIL  gatesim      20 of 21 items passed, 710 s
          fail pending/*: nothing fails under the pending row deint_lane:gatesim: remove the row
  FAIL  rtl          6 of 7 items passed, 560 s
          fail pending/*: nothing fails under the pending row deint_lane:rtl: remove the row
  FAIL  clocks       14 of 15 items passed
          fail port_skew/wideband/slow_1p08V_125C/clk_dp: 0.31136 ns (at most 0.3), u_ingress/read_addr[0]$_DFFE_PN0P_/CLK at 1.931, mean 1.619; 6 of 566 port registers over
  figures: ... power_mw=13.884 period_ns=10 setup_slack_ns=0.45367 hold_slack_ns=0.04069
  SIGNOFF FAIL deint_lane (not signed off): 24 passed; failed: gatesim, rtl, clocks

The late port registers are gated registers of u_ingress. Their clock gate is clocked at 1.77 ns,
after the registers' mean, behind five delay buffers that the tree builder put in to balance the
gates against the registers, and the gate and its own two levels add 0.26 ns. Commit 31c0dc9's
scripts passed this item in run 13 with a smaller outline. The next lane tree is built with its
levels balanced across the clock gates (-balance_levels). The miss is listed in signoff/pending.

That option is obsolete in this OpenROAD (CTS-0132), and a derate of the balancing delay buffers
(-delay_buffer_derate 0.7) also gave the same database, so neither is used. The lane rebuilt with
the final scripts gives the same DEF and GDS as run 16.

With the bench of commit b159bf2 (more cases in the errors run) and the pending rows updated, the
sign-off run of the same layout reads:

::

  PASS  gatesim      20 of 20 items passed, 699 s
  PASS  mutants      2 of 2 items passed, 891 s
  OPEN  clocks       14 of 15 items passed, 573 s
  SIGNOFF OPEN deint_lane (not signed off): 26 passed; open: clocks; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

=====================================================
Run 26: delay on early leaves, port skew closed
=====================================================

Run 26 rebuilt the lane of run 16 from its placement with flow/scripts/cts_balance.tcl after the
tree (commit 0c19d34, at four threads). The script gives every leaf that is early against the 99th
percentile of the leaves' latest arrivals a sg13g2_buf_4 for its register pins, and then one delay
cell a round ahead of it, until the spread of the arrivals stops shrinking. The tree builder had
left the gated registers of u_ingress behind its own balancing buffers, 0.31 ns after the port
registers' mean (run 16).

::

  [INFO FLW-0983] round 1: 567 leaves, sinks 1.60 to 2.09 ns, target 2.06 ns
  [INFO FLW-0984] round 1: 1039 cells inserted
  [INFO FLW-0983] round 4: 567 leaves, sinks 2.04 to 2.19 ns, target 2.18 ns
  [INFO FLW-0987] round 4: spread 0.15 ns against 0.13 ns before, no further round
  [INFO FLW-0951] slow  setup WNS   0.237 TNS    0.000  hold WNS   0.173 TNS    0.000 ns
  [INFO FLW-0951] fast  setup WNS   2.926 TNS    0.000  hold WNS   0.027 TNS    0.000 ns
  [INFO ANT-0002] Found 0 net violations.

The sign-off run's clock items, against run 16, are given in the following table.

=============================================  ===================  ===================
Item                                           Run 16               Run 26
=============================================  ===================  ===================
port skew, clk_dp, wideband, slow (at most     0.311 ns, 6 over     0.110 ns, 0 over
0.3 ns)
port registers' mean arrival, slow             1.619 ns             1.922 ns
lane clock insertion in the slow view          1.441 to 1.931 ns    max 2.031 ns
setup slack, extracted, slow                   +0.454 ns            +0.236 ns
hold slack, extracted, fast                    +0.041 ns            +0.027 ns
cell area                                      345,346 um2, 61.6%   362,399 um2, 64.7%
power, workload                                13.88 mW             15.09 mW
=============================================  ===================  ===================

The balancing cost about 1,300 cells, 17,000 um2 and 1.2 mW, and moved the lane's clock insertion
0.1 ns later. The routed utilization of 64.7% is inside the specification's 62% with the own
check's three points. A second detailed route that a stray process started in the same folder was
stopped at once; the stage's 5_route.log carries lines of both, and the figures above come from the
finishing stage and the sign-off run. The lane stage was run again with the committed script and
gave a byte-identical 4_cts.odb.

The first sign-off run failed only on the pending row deint_lane:clocks, which no longer matched a
failing item. With the row taken out the run reads:

::

  PASS  clocks       16 of 16 items passed
  PASS  slack        63 of 63 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... power_mw=15.091 period_ns=10 setup_slack_ns=0.23568 hold_slack_ns=0.026832
  SIGNOFF PASS deint_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Not checked here: the lane's hold inside a flat top, which the top's flat-timing check will read
once the top is routed.

Run 43: sign-off run on commit 0596f5c
======================================

The lane's placement stage was run again after the change to place.tcl (byte-identical
3_place.odb) and its route after the change to fastroute.tcl, at four threads as in run 26. The
route took the same course (842,412 um, no violation left) and wrote the same 6_final.def, so the
GDS was kept. `signoff run signoff/deint_lane.toml` on commit 0596f5c, whose bench has the
full-store and late-abort cases of commit 980ba8f:

::

  PASS  record       19 of 19 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1065 s
  figures: ... power_mw=15.091 period_ns=10 setup_slack_ns=0.23568 hold_slack_ns=0.026832
  SIGNOFF PASS deint_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The record check now compares runs/signoff.csv with the run and passes, so 28 checks pass against
27 in run 26. The odb files of the rerun routing stage differ from run 26's in their bytes although
the DEF is the same; that was not traced further.

Run 45: the lane rebuilt from a clean checkout
==============================================

The lane was built again from the checkout of commit 91229fe on another machine, with an empty
build folder and at eight threads (runs 26 and 43 ran at four). The flow's route stage had changed
since run 43 only in how it sets the routing layers, and the lane keeps Metal2 to Metal4. The
figures equal run 26's:

::

  slow  setup WNS   0.237 TNS    0.000  hold WNS   0.173 TNS    0.000 ns
  fast  setup WNS   2.926 TNS    0.000  hold WNS   0.027 TNS    0.000 ns
  Design area 362399 um^2 65% utilization.
  figures: ... wire_length_um=8.4241e+05 power_mw=15.091 period_ns=10 setup_slack_ns=0.23568 hold_slack_ns=0.026832
  SIGNOFF PASS deint_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The sign-off run used the bench of commit 91229fe, before the top's RTL changes of commits
75f6757 and 0406f0f, which do not touch the lane's sources.
