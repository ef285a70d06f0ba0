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
