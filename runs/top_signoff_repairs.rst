.. ------------------------------------------------------------------
.. top_signoff_repairs.rst
.. Repairs after the top's first sign-off run
.. ------------------------------------------------------------------

=================================================
Runs 71 to 73: repairs after the first sign-off run
=================================================

Run 69 was the top's first routed database with a full sign-off run (runs/top_detailed_route.rst).
Its misses were read item by item, and every change below answers one of them. Runs 71 to 73 are
rebuilds of the top from synthesis in checkouts of their own, against the signed-off lane.

1 Shorts at the banks' lowest strap
===================================

Of the 62 markers that run 69's detailed router left, 51 lay on the banks, and 47 of those were
shorts between a supply and a signal within 11 to 12 um of a bank's lower edge. That is the
Metal5 strap that the bank grid put 12.6 um above the edge:

::

  run 69, markers against the bank under them (5_route_drc.rpt)
    47  Short          12.6 um strap band   supply and signal
     4  Short          12.6 um strap band   signal and signal
     3  Metal Spacing  12.6 um strap band
     7  Short          320 to 336 um        signal and signal

The bank's pins are on Metal2 on its lower edge, and its Metal4 obstructions leave the band below
about 45 um open (64 small Metal4 obstructions lie at 39.1 to 45.2 um, the others span the whole
bank). Signals climb through that band to reach Metal5, and the strap's vias onto the bank's
Metal4 supply rails sat among them. The straps now run every 42 um from 50.4 to 302.4 um above
the lower edge (seven instead of thirteen), clear of the open band and of the top edge. The
rails are full height, so every rail is still crossed by every strap. Run 69's static IR drop was
0.12% against the 2% share of the top.

2 Capacitance of the route stage's estimate
===========================================

Run 69's setup missed by 2.53 ns on extracted parasitics (685 endpoints), after the route stage
had repaired it to -0.03 ns on the global route's estimate. A least-squares fit of each net's
extracted capacitance against its routed length per layer (flow/scripts/fit_layer_capacitance.py,
21,849 nets over 100 um, typical SPEF) shows where the estimate fell short:

::

  layer     fitted pF/um  platform pF/um
  Metal2       1.616e-04       1.691e-04
  Metal3       1.912e-04       1.828e-04
  Metal4       1.834e-04       1.665e-04
  Metal5       1.930e-04       8.574e-05
  extracted over platform estimate, all fitted nets: 1.33

Metal5 carries the bank buses east over the macros, and the platform puts it at less than half
of its extracted value. The route stage now sets the fitted figures, scaled for each corner, ahead
of its global route (flow/scripts/route_top.tcl). The placement and tree stages keep the
platform's single wire figure.

3 Sign-off constraints of the functional modes
==============================================

The flow times one mode and leaves test_mode and scan_en free, so that it repairs hold on the
shift paths. The sign-off modes of run 69 read the same SDC, which left recovery misses from
test_mode (-1.45 ns wideband, -3.16 ns narrowband) and a crossings miss on rst_n through the reset
bypass muxes. Holding both at 0 in sign-off alone had failed the early check, because the four
test-control exceptions of each functional SDC then matched no path. Those exceptions moved to
test_controls.sdc, which only the flow reads (flow.sdc sources wideband.sdc and it), and the
sign-off functional modes read functional_case.sdc again. The early check passes on run 71's
synthesized netlist and on run 72's placement (exceptions 3 of 3, constrained 26 of 26, sdc 32 of
32).

In shift, 33 to 41 hold misses (-2.59 ns at the slow corner) were functional paths into D between
pclk and clk_dp registers, which share scan_clk there. The kit's scan flops put no condition on the
checks of D, so shift.sdc declares the D inputs of scan flops false. The sign-off tool lists this
as a false path inside one clock; the scan shift simulation (check-scan), which shifts every chain
with scan_en at 1 and reads each flop's bit back through SCD, is its test.

4 Gate-level runs from random starts
====================================

The top's gate-level runs failed from random starts 1 and 3 (the lanes are simulated as RTL at the
top). Three faults lay behind it, found in turn on run 69's netlists:

- The bench set rst_n and presetn to 0 at time 0. A random start that already holds 0 shows no
  edge there, so the asynchronous clears never acted while clk_dp was stopped in reset. The resets
  now pulse once before power-on (low at 0, high at 0.5 ns, low again at 1 ns).
- The lanes' assertions were not disabled in reset and sampled random state at clk_dp's first
  edge. Each now has disable iff (!rst_n) on its own line; the lane's synthesis, floorplan and
  placement are unchanged.
- A lane's clock gate opened only for lane_enable or a busy lane, so a lane whose reset input
  started at 0 saw neither a reset edge nor a clock edge in reset. The gates now stay open while
  rst_n_dp is low, which gives every lane the two clk_dp cycles before the synchronizer releases.

With all three, the synthesized netlist passes from the three random starts and from all ones
(10 of 10 runs), and the bench passes 16 of 16 on the RTL with unchanged figures.

5 Clock tree
============

Three misses of run 69's clocks and electrical checks came from the tree stage:

- pclk's registers were 2.89 ns apart at the slow corner. Commit 35de511 stopped the balancing of
  pclk's gates against clk_dp's target, which left them 0.94 to 1.70 ns on run 70's tree. In shift,
  where every register takes scan_clk, port registers must also lie within 1.2 ns of their mean,
  which clk_dp's registers set at about 4.2 ns (73 over in run 69). pclk now gets delay cells at
  its root to 4.2 ns, within its 4.6 ns insertion limit, and then every leaf buffer or gate of
  pclk is evened out (flow/scripts/cts_taps.tcl).
- The builder left up to 32 loads on the top buffer of a tap's subtree, against the kit's fanout
  limit of 8, which holds on clock nets too. Such nets now share their loads among buffers of
  their own.
- scan_clk drove the test muxes straight from its pin; it gets a port buffer.

The switch's select synchronizers and the clk_w and clk_n reset synchronizers are clocked ahead of
the switch by design, and are listed under [[timing.offset]] with that reason.

6 Scan chain order
==================

A chain of run 69 ended on the clk_n reset synchronizer, whose output hold at scan_out[23] missed
by 1.61 ns in narrowband, where the port budget refers to clk_dp's registers. After the
falling-edge domains, the domains now follow from the smallest to the largest, so that every
chain ends in clk_dp; the chain-end and chain-hop exceptions between clk_dp and the source clocks
then match no path and went. The lane has one domain, and its placement database is identical.

7 Runs
======

Run 71 (commits 0da8dd4 and 99fad92, eight threads) takes sections 1 to 3 and the first pclk
balancing. Run 72 adds the chain order, the fanout split, pclk's root delay and the scan_clk
buffer (commit 750d509, six threads), and was stopped in its tree stage when run 73 began. Run 73
adds the lanes' clock gates in reset (commits e246bc0 to e9adc78, eight threads) and is the one
taken to GDS. Slack is at the slow corner; the route stage's is on the global route's estimate,
with the fitted layer capacitance from run 71 on.

::

                                   run 69      run 71      run 73
  placement, setup WNS / TNS (ns)  -2.32/-607  -2.79/-961  -2.52/-1125
  tree stage after repair          -0.47/-2.85 -0.85/-25.6 -0.70/-11.1
  global route overflow            247         257         264
  global route, before repair      -0.89/-104  -2.41/-566  -1.98/-600
  global route, after repair       -0.03/-0.05 -0.13/-0.32 -0.32/-1.17
  hold after repair                -0.01       +0.05       +0.05
  detailed route, first round      48,085      47,359      47,899
  detailed route, last round       62 (25)     12,331 (3,  35 (24)
                                               stopped)
  ECO: antenna nets before / after 558 / 1     -           584 / 2
  ECO: router markers after        161         -           35
  extracted, slow setup WNS / TNS  -2.53/-420  -           -0.685/-30.6
  extracted, hold slow / fast      -0.19/-0.058 -          +0.116/-0.028

The extracted figures are the finish stage's, in the flow's mode (wideband with the test controls
free); run 69's are the same stage's. The ECO's three rounds went 20,629 to 12, 4,694 to 24 and
1,073 to 35 markers, with 1,538, 93 and 30 diodes.

Run 73's tree put 18 buffers on 9 nets over a fanout of 8, 5 delay cells at pclk's root (latest
register 3.94 ns) and took pclk's leaf cells from 3.14-4.20 ns to 4.05-4.20 ns, all on the
placement's estimate.

The 35 markers left lie on the banks: 29 within 16 um of a bank's upper edge (Metal5 shorts
between signals, 6 with a supply) and 6 at or just below its lower edge, where its pins are. None
is at the old strap band. Their cause is not yet read.

The worst extracted setup paths end at the banks' A_DIN pins (-0.685 ns at u_bank_q2_k3) and at
the decoder port's entry registers (-0.58 ns), and the finish report lists slew over the limit on
the read merge's exit buffers (3.32 ns against 2.51 ns). No timing repair runs on extracted
parasitics yet.

8 Sign-off run of run 73
========================

The top's sign-off run on run 73 (configuration of commit e9adc78, with the lane's run of the same
build) gives SIGNOFF FAIL with 22 checks passing, the kit's DRC deck (65 min), levels, goals, IR
drop, power (113.3 mW), equivalence, structure and parasitics among them. Against run 69:

::

  check        run 69                           run 73
  structure    fail (lockup latches unlisted)   pass, 7 of 7
  crossings    fail (rst_n reset scheme)        11 of 12; 11 of 11 with commit 5f1cf93
  gatesim      fail, random starts 1 and 3      20 of 20 runs pass; 20 of 20 with commit 5f1cf93
  antenna      1 net                            2 nets
  routing      53 + 24 shorts                   11 shorts
  lvs          4 shorts                         6 shorts
  slack        setup -2.53, hold -0.19 / -0.058 setup -0.685, hold +0.116 / -0.028
               recovery -1.45 and -3.16
               output hold -1.61 (scan_out[23])
               shift hold -2.59
  clocks       pclk port skew 2.89, shift 3.22  every port skew passes
               clock-pin slew 599 ps on 46      281 ps on 68
  electrical   slew 264, capacitance 153,       slew 171, capacitance 68
               fanout 8, one port unbuffered    fanout and port buffers pass

Under commit e9adc78's configuration, gatesim fails only because its pending row was still there
(nothing failed under it), and crossings only on the entry for the chain end on the clk_n reset
synchronizer, which no chain has any more. Commit 5f1cf93 removes both, and a run of those two
checks alone with it passes both. The record check failed only on its pending row, which is
now removed, since the run wrote the top's figures into runs/signoff.csv.
