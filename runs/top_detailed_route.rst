.. ------------------------------------------------------------------
.. top_detailed_route.rst
.. First complete detailed route of the top
.. ------------------------------------------------------------------

========================================================
Runs 68 and 69: first complete detailed route of the top
========================================================

1 Where the first shorts lay
============================

The first detailed-route round of run 67's tree (800 um spine, section 7 of
runs/top_route_stage.rst) left 49,779 markers with the Metal2 and Metal3 adjustments raised to 0.45
and 0.30. Its report lists at most 10,000 markers of each kind, so it was read for places rather
than totals. In 200 um bins the spine held most of them, in two groups: the page allocator and bank
arbiter in the middle of the spine, and the APB, register crossing and stamp bands at its north
end. Both lie over the rows of the write ports.

The cell density of the tree database was then taken in 80 um bins. The bands are sized from
their own area at 40% (45% for the page allocator), but the write ports fill the same rows at
about 20%, and the clock buffers of both come on top:

::

  80 um bins across the spine, run 67's tree, middle of the spine (percent)
    67  81  69  82  66  44  66  80  97  98  89
     2  12  42  55  89  98  95  91  91  97  90
    59  91  88  38  43  63  78  80  89  91  73
    21  26  39  37  81  90  74  86  97  98  80

In a box of 720 x 320 um over the page allocator, its 5,779 cells take 115,000 um2 of the 174,500
um2 of cells there (76% of the box).

2 Fix
=====

Three changes went in together (commit ec5715d):

- the spine is 800 um wide (run 67's floorplan), and the specification's die table and the
  floorplan check follow it (die 5,475.36 x 2,252.88 um);
- the shared units' bands are sized at 30% (flow/scripts/place_units.tcl);
- the route stage's global route cuts Metal2 by 0.45 and Metal3 by 0.30
  (flow/scripts/fastroute_top.tcl), and the stage takes up to 24 detailed-route rounds.

Run 68 is the route stage with the new adjustments on run 67's tree (old bands). Run 69 takes all
three changes from the placement onwards. The same bins of run 69's placement, against run 67's
placement:

::

  run 67 placement                                  run 69 placement
    65  75  65  72  58  33  48  70  92  94  89        4  25  27  37  48  50  59  66  65  78  89
     2  11  38  45  74  93  78  79  77  81  90        1   7  31  34  57  72  57  59  62  48  77
    59  85  82  39  43  56  74  77  86  86  67       62  85  75  25  26  24  46  53  64  71  70
    21  26  39  37  81  90  74  86  97  98  80       21  26  34  31  49  66  62  65  86  80  76

A few hot bins stay, for example at the north-east corner of the spine, where write port 0's
strays are put on the edge of its area after the last placement round (84% in a 220 x 110 um box).

3 Results
=========

Both runs used eight (run 68) and six (run 69) threads in checkouts of their own. The figures are
at the slow corner with both corners loaded, on the placement's or the global route's parasitics.
The following table compares them.

=====================================  =====================  =====================
Figure                                 Run 68                 Run 69
=====================================  =====================  =====================
placement, before repair               run 67: -2.32 ns       -2.32 ns, TNS -607 ns
tree stage, after repair               run 67: -0.79 ns,      -0.47 ns, TNS -2.85 ns,
                                       TNS -12.91 ns          hold +0.04 ns
global route overflow, ten rounds      276                    247
global route, before repair            -2.39 ns, TNS -775 ns  -0.89 ns, TNS -104 ns
global route, after the repairs        -0.52 ns, TNS -1.25    -0.03 ns, TNS -0.05
                                       ns, hold -0.21 ns      ns, hold -0.01 ns
detailed route, rounds 0, 1, 2         56,608, 22,478,        48,085, 14,358,
                                       21,107                 13,105
detailed route, last round             stopped in round 3     62 after round 24
antenna nets after the route stage     n/a                    558
=====================================  =====================  =====================

Run 68 was stopped in its fourth round, since run 69 was ahead by then. Run 69's detailed route
took 65 minutes at six threads:

::

  48085 14358 13105 2468 1585 1306 1033 902 826 724 525 370 283 169 146 126 116 183 119 106
  104 95 86 78 62

The run 69 placement's log was overwritten by a placement stage that was started by mistake in the
same build folder and stopped at once; its figures above were read from the log before that. The
placement database itself was not touched.

4 The last markers
==================

The 62 markers are 59 shorts and 3 spacing faults on Metal4 and Metal5, all within 13 um of a
bank row's lower edge, where the banks' signal pins lie. Nearly all are shorts between a signal net
(write data such as pair_data[27], or nets of the read path) and VDD or VSS:

::

  violation type: Short
    srcs: net:pair_data\[27\] net:VDD
    bbox = (2199.9000, 1920.0950) - (2199.9400, 1922.9050) on Layer Metal4

The banks' Metal5 straps start 12.60 um above a bank's lower edge (flow/scripts/floorplan_top.tcl),
so the lowest strap and its vias to the bank's Metal4 supply pins lie over the signal pins' access
(here VSS on Metal5 from y = 1920.70 to 1922.30 um). The router cannot move the grid. The fix is a
larger strap offset, which changes the floorplan and so needs a new placement; it is not tried yet.

5 ECO on the routed database
============================

The route stage repairs antennas on the global route only, and its detailed wires left 558 nets
over an antenna rule. flow/scripts/eco_route.tcl now runs as its own stage on 5_route.odb (make
top-eco): it adds diodes against the detailed wires with the fill taken out, routes the changed
nets again and works on the markers, in up to three rounds of ten detailed-route rounds each.

The ECO's rounds, with the diodes each round added:

=====  ============  ======  ===========================================
Round  Antenna nets  Diodes  Markers, first and last detailed-route round
=====  ============  ======  ===========================================
1      558           1,484   20,068 to 60
2      70            121     6,240 to 111
3      8             9       564 to 161
=====  ============  ======  ===========================================

The database keeps 161 markers and one antenna net. Each round of diodes disturbs the routes beside
them, and the router's later rounds only trade markers at the banks' pin edges (section 4), so the
third round ended worse than the first. Two rounds, or a round that routes the markers alone once
the antennas are clean, would have kept fewer; neither was tried.

6 Finish and the first sign-off run of the top
==============================================

The finish stage extracted the ECO's database at three corners and wrote the GDS in five minutes
at eight threads (commit 0ec5360, make top-gds). Its own report, with both corners loaded:

::

  [INFO FLW-0951] slow  setup WNS  -2.534 TNS -419.880  hold WNS  -0.192 TNS   -0.932 ns
  [INFO FLW-0951] fast  setup WNS   3.675 TNS    0.000  hold WNS  -0.058 TNS   -0.601 ns

The global route had promised -0.03 ns. On the worst path (the page allocator's link read into
the reader's link register) the extracted loads are 1.3 to 2.4 times the global route's estimates,
for example 0.180 against 0.111 pF on a fan-out buffer and 0.210 against 0.089 pF on the row feed
into the register, and most of its stages are sg13g2_buf_1 fan-out buffers from the repair. The
data arrives at 16.33 ns against 13.72 ns on the global route. The global route's total wire
length (14.05 m) is above the detailed route's (12.86 m), so on the totals the excess is the
capacitance per micron of the estimate rather than longer wires; net by net, only this path was
compared.

`signoff run signoff/deint_top.toml` ran in full on this database with the configuration of
commit ec5715d, and its verdict is in the following table. The lane's run in the same build
folder (the lane rerouted by the route stage of commit 1c98a96, same DEF as before) gave SIGNOFF
PASS with 27 checks.

===========  =============================================================================
Check        Result
===========  =============================================================================
pass         lock, design, size, placement, grid, equiv, bench, parasitics, corners,
             coverage, macros, constrained, exceptions, sdc, power, ir, rtl, mutants, drc
             (the kit's deck, 69 minutes), levels, goals
structure    5 lockup latches not listed (commit cc29f99: 7 of 7 on a rerun)
crossings    10,596 crossings not listed (commit cc29f99: 11 of 12 on a rerun, the reset
             scheme of rst_n fails)
antenna      1 net, pair_data[134] on Metal3, ratio 418 against 200
gatesim      0 of 20: from seeds 1 and 3 the lanes' RTL, which the top simulates, fails
             its FIFO count assertion (lane_ingress.sv:108), by reasoning before any
             reset reaches it
electrical   264 pins over the slew limit at the slow corner (4.82 ns on the arbiter's
             inputs), 153 over the capacitance limit (514 fF on a fan-out buffer), 8 clock
             buffers over the fanout of 8 (32 on an east-strip tap)
slack        setup -2.53 ns (685 endpoints), hold -0.19 ns slow (APB address), -0.058 ns fast
             (scan inputs of the reorderer), recovery -1.45 ns from test_mode, output hold
             -1.61 ns at scan_out[23] in narrowband
clocks       pclk port skew 2.89 ns against 0.6 (APB registers), clock slew 599 ps against
             150 at the typical corner on 46 pins
routing      53 shorts on Metal4 and Metal5 and 24 supply shorts, all at the banks' pin edges
lvs          4 shorts, the same places
record       error: runs/signoff.csv has no row for the top yet
===========  =============================================================================

The verdict line:

::

  SIGNOFF FAIL deint_top (not signed off): 21 passed; failed: gatesim, structure, crossings,
  antenna, lvs, record; open: routing, slack, clocks, electrical; not applicable: frozen,
  rebuilt, faults

The run reported 112.5 mW of power on the workload and 38,530 synthesized cells at the top.

The project's own checks on the same database (make check-scan check-reset4 check-switch
check-flat check-clocks): the scan shift passes through all 24 chains (20,357 of 20,357 flops,
1,403 shift cycles), and the four-state reset check passes. Flat timing fails in every mode and
also finds 1,368 drivers without parasitics, where the SPEF reader's warnings name antenna diodes
that the netlist leaves out (not checked for all of them). The clock check gives clk_dp skew
0.705 ns and insertion 5.24 ns from clk_w at the slow corner (limits 0.7 and 5.1 ns), and pclk
skew 3.96 ns and insertion 4.91 ns (limits 0.5 and 4.6 ns). The switch on the routed netlist with
SDF takes 38.5 ns from pready, and clk_dp's shortest phase is 4.982, 4.971 and 4.987 ns at the
switch output and 4.885, 4.905 and 4.948 ns at the farthest lane sink (slow, typical, fast),
under the specification's 5.0 ns.

Commit cc29f99 lists the lockup latches and the crossings. A run of structure and crossings alone
on the same database then passes structure (7 of 7) and all crossings but the reset scheme of
rst_n, which reaches 1,994 flops and the lanes' rst_n through the reset bypass muxes, since the
functional SDCs leave test_mode free for the flow. A trial that held test_mode and scan_en at 0 in
the sign-off modes with an SDC of their own passed crossings (12 of 12) and removed the recovery
misses from test_mode, but 10 of wideband.sdc's exceptions (on test_mode, scan_en and the scan
chain's hops between clocks), which serve only the flow's free test controls, then matched no
path, and the exceptions check of the continuous-integration run's early check failed. The trial
was taken back.

7 Next
======

- The banks' Metal5 straps move clear of the signal pins' strip at the bottom of each bank (and
  the last one clear of the top edge), which needs a new floorplan and placement.
- The estimate's wire capacitance is checked against the extraction over all nets, and the route
  stage's repair is given the difference, or a timing repair on extracted parasitics is added to
  the ECO stage. A probe of repair_timing on the finished database with its SPEF read did not get
  far: without a global route in the session the first resize crashed in the global router's
  callback (segmentation fault in GlobalRouter::addDirtyNet), and after a global route of no
  rip-up rounds it stopped on RSZ-0074 (no tree from the global route for a fan-out buffer's net)
  after one resize, -2.53 to -2.25 ns. Such a repair needs the route stage's global route in the
  same session.
- pclk's registers spread over 3.96 ns because flow/scripts/cts_taps.tcl gave pclk's clock gates in
  the APB registers the delay cells meant for clk_dp's gates, about 2.8 ns each (found by tracing
  the latest pclk register's clock path on run 69). Commit 35de511 limits that balancing to
  clk_dp's gates. Run 70, the tree stage again on run 69's placement, takes pclk's latency range
  from 0.34 to 4.65 ns down to 0.35 to 1.70 ns on the placement's estimates, with setup -0.47 ns,
  TNS -2.03 ns and hold +0.04 ns. The 1.36 ns left, between pclk's gated and ungated registers,
  still needs balancing of its own (limit 0.5 ns).
- wideband.sdc and narrowband.sdc lose the exceptions that only the flow needs, which move to an
  SDC that the flow alone reads, and the sign-off modes hold test_mode and scan_en at 0.
- The lanes' RTL assertions are disabled in reset, so that the top's gate-level runs from random
  starts can pass.
