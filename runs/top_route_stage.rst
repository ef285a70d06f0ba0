.. ------------------------------------------------------------------
.. top_route_stage.rst
.. Route stage and the spine's vertical capacity
.. ------------------------------------------------------------------

============================================================
Runs 58 to 62: route stage and the spine's vertical capacity
============================================================

1 Run 58
========

Run 58 is the route stage of commit f49b55b on run 57's tree, at eight threads. Its hook
(flow/scripts/route_top.tcl) took the tree's non-default rules off 1,038 clock nets and put 1,516
diodes at the lanes' edges. The global route's 30 rounds then ended with an overflow of 32,503:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          722502        423244           58.58%             2 /  5 / 8436
  Metal3          857934        668121           77.88%             5 /  3 / 3018
  Metal4          886350        403887           45.57%             2 /  7 / 16749
  Metal5         1908575        889892           46.63%             7 /  3 / 4300
  Total          4375361       2385144           54.51%            16 / 18 / 32503

The stage stopped in its first repair, because the hook had added the diodes after the stage
estimated the placement's parasitics:

::

  [ERROR EST-0104] inconsistent parasitics state

From commit 2d75a12 the hook estimates the parasitics again after it places the diodes.

2 Where the overflow comes from
===============================

Ten rounds on run 56's placement overflowed by 7,604, so the tree stage had added most of it.
Global-route probes of ten rounds on run 57's tree database, with the route stage's layers and
adjustments and without pin access, separate the causes:

=============================================  ==========  ============
Probe                                          Demand      Overflow
=============================================  ==========  ============
run 56's placement (placement report)          1,732,206   7,604
run 57's tree, non-default rules off           1,902,506   32,835
run 57's tree, rules off and the lane diodes   1,910,498   34,063
=============================================  ==========  ============

The diodes add little. The tree stage added 3,369 sg13g2_buf_8 and 154 sg13g2_buf_16 of the clock
tree, 774 delay cells and 4,067 clock nets, since the kit's fanout limit of 8 holds on clock nets
too and the top has about 20,000 registers. Of the probe's overflow, 6,613 (gcell sums) is
vertical in the spine, and 5,750 over the first macro column and 3,004 over the lanes, where no
vertical layer has capacity, so that is again the spine's vertical demand spilling out. The nets
named there are mostly the write ports' data and addresses, each of which runs the spine's height
to the ten write selects at the spine's east edge, with their repair buffers, and the clock nets.

3 Run 59
========

Run 59 is the route stage of commit 4feaaaf on the same tree database, at eight threads. Its
global route takes lighter adjustments than the placement (0.15, 0.15, 0.05 and 0.05 on Metal2 to
Metal5, flow/scripts/fastroute_top.tcl), and its 30 rounds end at an overflow of 999:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          874180        385593           44.11%             1 /  2 / 118
  Metal3         1075645        677686           63.00%             3 /  0 / 146
  Metal4         1023072        326389           31.90%             1 /  2 / 587
  Metal5         2175888        712624           32.75%             2 /  1 / 148
  Total          5148785       2102292           40.83%             7 /  5 / 999

The timing on the global route's parasitics is far worse than the tree stage's on the placement's
estimates, which ended at -0.73 ns:

::

  Global route before repair
  worst slack max -19.12
  worst slack min -5.70
  tns max -16557.84

A probe of the same steps with ten rounds (hook, pin access, the route stage's layers and
adjustments, parasitics from the global route) gives -11.75 ns at the slow corner and hold
-0.97 ns. Its worst path runs from a write port's queue head through the bank arbiter back into
the port, and it is slow because of a few nets that the router has taken on long detours: the
queue head's output carries 0.694 pF (a slew of 4.04 ns), and two gates of the port's own logic
drive 0.298 and 0.285 pF, each several millimetres of wire on nets whose pins lie within the
spine. The router removed the overflow by sending nets round the full parts of the spine, so
the spine's vertical capacity is still short, and the lighter adjustments only moved the
shortage from overflow into detours. More rounds made it worse (30 rounds -19.12 ns, ten rounds
-11.75 ns).

Run 59's repair then buffered the detoured nets and stopped in the legalization after it, with
ten of the new buffers left where no row could take them:

::

  [INFO RSZ-0034] Found 514 slew violations.
  [INFO RSZ-0036] Found 231 capacitance violations.
  [INFO RSZ-0038] Inserted 782 buffers in 599 nets.
  Took 2650 seconds: repair_design -verbose -match_cell_footprint
  [INFO DPL-0035]  u_page_alloc/wire50403
  [ERROR DPL-0036] Detailed placement failed.

So run 59 has no repaired figures, no detailed route and no GDS. The next step is more vertical
capacity for the spine rather than more router effort: a wider spine, or the page allocator,
whose band and nets fill the middle of the spine, moved to the east strip, which has room and
almost no overflow, with its requests and answers already registered at both ends.

4 More vertical capacity (runs 60 and 61)
=========================================

Two trials took run 57's flow from the floorplan (run 60) or the placement (run 61) through the
tree stage at four threads, each in a checkout of its own, and were judged by the same ten-round
probe as in section 3. Run 60 widens the spine from 480 to 640 um, which widens the core from
5,146 to 5,306 um. Run 61 keeps the 480 um spine and holds the page allocator in the east strip
with the reorderer, since its requests and answers are registered at both ends. The figures are
given in the following table, before any repair in the route stage.

=======  ===========================  ==================  ===========  ==========  ==========
Run      Change                       Tree stage, after   Probe        Probe WNS   Probe hold
                                      repair (WNS, TNS)   overflow
=======  ===========================  ==================  ===========  ==========  ==========
57       none                         -0.73, -4.11 ns     6,508        -11.75 ns   -0.97 ns
60       640 um spine                 -0.39, -1.04 ns     597          -1.74 ns    -0.58 ns
61       page allocator in the east   -0.84, -5.85 ns     1,611        -7.32 ns    -0.85 ns
=======  ===========================  ==================  ===========  ==========  ==========

With the page allocator in the east strip the spine is clear (19 of 1,611, gcell sums), but the
strip overflows instead (914), and the worst path is the read path from a bank's capture register
into the decoder port's buffer. With the wider spine the overflow falls to 597, of which 132 is in
the spine, and the worst paths are a write port's own logic (-1.74 ns) and a queue head to a
bank's A_MEN (-1.73 ns), both before the route stage's repair. The floorplan is therefore given a
640 um spine (flow/scripts/floorplan_top.tcl), and the specification's die table and the floorplan
check follow it.

The route stage of run 60 was started at eight threads, from run 60's tree database.

5 Route stage on the 640 um spine (run 62)
==========================================

Run 62 is the route stage of commit 4feaaaf on run 60's tree, at eight threads, in run 60's
checkout. Its global route ends its 30 rounds at an overflow of 123:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          952677        356900           37.46%             0 /  1 / 53
  Metal3         1171781        632909           54.01%             2 /  0 / 55
  Metal4         1113335        288833           25.94%             0 /  1 / 9
  Metal5         2275920        557728           24.51%             1 /  0 / 6
  Total          5513713       1836370           33.31%             3 /  2 / 123

  Global route before repair
  worst slack max -9.37
  worst slack min -1.30
  tns max -1179.36

As with the 480 um spine, the slack on the global route's parasitics is worse after 30 rounds
than after the probe's ten (-1.74 ns), so the last rounds remove the overflow by detours again,
on fewer nets. The repair then buffered them and stopped in the legalization after it, as run 59
did, now on four of its wire buffers:

::

  [INFO RSZ-0038] Inserted 348 buffers in 312 nets.
  Took 674 seconds: repair_design -verbose -match_cell_footprint
  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  [INFO DPL-0035]  wire50883
  [ERROR DPL-0036] Detailed placement failed.

The repair puts a wire buffer along the net's global route, and on a detour that lies over a lane
or a bank, where the top has no rows. The route stage legalizes with the tool's default reach
(500 sites and 100 rows, 240 um across and 378 um up or down), while the placement stage allows
1,000 sites and 200 rows (DETAIL_PLACEMENT_ARGS). That the four buffers lay beyond the default
reach is the likely cause, not checked on the database. Run 62 has therefore no repaired figures,
no detailed route and no GDS. The next pass needs the route stage's
legalization to take the top's reach, and fewer detours: the route stage's 30 rounds could stop
nearer the probe's ten, whose residual overflow the detailed router would then take.

6 Legalization reach, ten rounds and the antenna repair (runs 63 to 65)
=======================================================================

Commit bd56ed9 gives the route stage's legalization the level's DETAIL_PLACEMENT_ARGS and stops the
top's global route after ten rounds (ROUTE_CONGESTION_ITERATIONS), with the incremental routes after
each repair allowed to keep overflow where the level allows it. Run 63 is that route stage on run
60's tree, at eight threads, in run 60's checkout. The lane's route stage was run again with the
same file and gave a bit-identical database, since the lane sets none of these variables.

The global route ended at the probe's figures, and the repairs now went through:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total          5513713       1734634           31.46%             7 / 10 / 597

  Global route before repair
  worst slack max -1.74
  worst slack min -0.58
  tns max -123.06

  [INFO RSZ-0038] Inserted 131 buffers in 133 nets.
  Took 84 seconds: repair_design -verbose -match_cell_footprint
  [INFO DPL-0005] Max displacement: +/- 2083 sites horizontally, +/- 52 rows vertically.
  final |  1 |  60 |  58 |  0 |  49 | +0.0% |  0.004 |  0.0 |  0.0 |  0 | reader_link_next\[3\]$_DFF_PN0_/D
  [INFO RSZ-0046] Found 1128 endpoints with hold violations.
  final |  0 |  23 |  0 | +0.4% | -0.399 | -2.746 | reader_link_next[4]$_DFF_PN0_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  Took 2568 seconds: repair_timing -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 ...

Setup was repaired to +0.004 ns on the global route's parasitics. The hold repair took 43 minutes
and added about 2,400 delay cells, nearly all on scan hops (Q to SCD) between registers on
different taps of the clock tree, where the capture tap is later than the launch tap (a probe of
the tree database shows 0.45 ns between the register tap and the gate tap of the reorderer's
region). Legalizing them moved most of the top's cells (68,301 cells, 3.2 um on average, at most
203 um). The remaining hold miss, reader_link_next in the reader, lies on a path whose setup is
also critical.

Run 63 then spent more than 45 minutes in the incremental router after the first diodes of the
antenna repair and was stopped. repair_antennas sets the global router's allow-congestion flag from
its own arguments, so the reroute of the diodes' nets tried to clear every overflow that the
global route had left (a stack sample showed GlobalRouter::updateDirtyRoutes called from
repairAntennas, in FastRouteCore::mazeRouteMSMD). Commit 5d0f994 passes the level's congestion
argument to repair_antennas as well. Run 64 is the route stage of that commit on the same tree, at
eight threads, in a checkout of its own. Its antenna repair took five rounds of jumpers and diodes
(1,133 jumpers and 1,474 diodes in the first, 79 diodes in the last) and ended in two minutes, but
the timing after it was far from the repaired figure:

::

  Global route after repair
  worst slack max -4.89
  worst slack min -0.56
  tns max -1277.20
  g_port[2].u_write_port/return_page[0]$_DFFE_PP_/D    2.51    7.76   -5.25 (VIOLATED)

A timing report of run 64's saved global route (5_1_grt.odb) puts the worst paths from the write
ports' queue heads to the banks' A_DIN and A_ADDR, through single-strength gates and buffers that
now drive 0.35 to 0.56 pF (slews of 2.2 and 3.4 ns), with hold delay cells in series. The nets
that the legalization moved were routed again round the remaining overflow, and the antenna repair
added jumpers and diodes to them, with no repair afterwards.

Run 64's detailed route was stopped in its third round, because it was not converging:

::

  [INFO DRT-0199]   Number of violations = 154385.
  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Metal Spacing        0      0  15079      0    843      0   2634      0    571
  Recheck             62      0   7613      0   6364      0   4936      0   3668
  Short                0     49  56831    201  29830     50  12423    109  13054
  [INFO DRT-0199]   Number of violations = 145723.

The first round of the lane's route had 6,173 markers. Shorts make up most of the top's, on every
layer, so the global route's capacity with the route stage's light adjustments (0.15 on Metal2 and
Metal3, 0.05 on Metal4 and Metal5) is far above what the detailed router can use (section 7).

Run 65 tried the order antennas first, then two rounds of repair, so that the repairs see the
diodes and the jumpers. It was started on run 60's tree in a checkout of its own and stopped at its
first repair after the antenna repair:

::

  [ERROR EST-0104] inconsistent parasitics state

Probes on run 64's database show the same stop after repair_antennas with diodes, with or without
an empty incremental route in between, and none after jumpers alone, or after diodes when the
parasitics are estimated from the placement before they are estimated from the global route.

Run 66 is the route stage of commit 1c98a96 (antennas first, the placement estimate after the
diodes, two repair rounds) on run 60's tree, at eight threads. The lane's route stage with this
commit, run in another folder, writes the same DEF as before; its database differs in bytes, for a
reason not traced. It was stopped when its detailed
route began, since its placement is run 64's and its detailed route would meet the same shorts.
Its global route ends with the figures in the following table.

=====================================  =============  ==============  ===============
Global route of run 60's tree          Run 63         Run 64          Run 66
=====================================  =============  ==============  ===============
before repair (WNS, TNS)               -1.74, -123    -1.74, -123     -1.74, -123
endpoints in the first hold repair     1,128          1,128           541
first timing repair                    2,568 s        2,568 s         528 s
after the stage (WNS, TNS, hold)       not reached    -4.89, -1,277,  -0.39, -2.29,
                                                      -0.56           -0.05
=====================================  =============  ==============  ===============

7 What the detailed router can use
==================================

The global route and the detailed route disagree by two orders of magnitude: an overflow of 597
against about 150,000 markers. The half-perimeter lengths of run 64's nets were summed by the unit
that drives them. The nets that touch the spine span 2.48 m vertically, against 5.98 m of Metal2
and Metal4 tracks in a 640 um spine (1,333 tracks a layer over 2,243 um), and Metal2 also carries
the cells' pin access. The largest parts are the repair buffers at the top level (wire, fanout and
max_cap cells, 0.96 m), the four write ports (0.55 m) and the page allocator (0.37 m).

A probe gives each tree the route stage's ten rounds and light adjustments, with the route hook's
diodes, and then one round of the detailed router with fill in place, without any repair. Run 67
took commit 1c98a96 with an 800 um spine (the die 160 um wider) from the floorplan through the tree
stage, at four threads, in a checkout of its own. The figures are given in the following table.
The report of markers holds about 30,000 of them, which were sorted by the floorplan's regions.

=====================================  ====================  ====================
Probe                                  Run 60, 640 um        Run 67, 800 um
=====================================  ====================  ====================
tree stage (WNS, TNS, hold)            -0.39, -1.04, +0.04   -0.79, -12.91, +0.04
global route overflow                  597                   191
before repair (WNS, hold)              -1.74, -0.58          -1.29, -0.31
detailed route, first round            109,326               78,230
shorts on Metal2 and Metal3            61,597                42,190
markers in the spine, of the report    67%                   50%
in the row channels                    17%                   26%
in the east strip                      14%                   15%
=====================================  ====================  ====================

The wider spine removes 28% of the first round's markers, and the rest move into the row channels
and the east strip. Neither tree is near what a few detailed-route rounds can clear (the lane's
first round: 6,173). The global route leaves Metal4 and Metal5 at about a fifth of their tracks,
while the shorts are on Metal2 and Metal3, so the same probe was run on run 67's tree with
heavier adjustments on the lower layers (0.45 on Metal2, 0.30 on Metal3, 0.05 on Metal4 and
Metal5):

=====================================  ====================  ====================
Probe on run 67's tree                 route stage's         Metal2 0.45,
                                       adjustments           Metal3 0.30
=====================================  ====================  ====================
demand on Metal2, Metal3               338,125, 626,466      274,666, 548,311
demand on Metal4, Metal5               267,123, 480,425      338,193, 603,768
global route overflow                  191                   276
before repair (WNS, hold)              -1.29, -0.31          -2.39, -1.05
detailed route, first round            78,230                49,779
shorts on Metal2, Metal3, Metal4,      30,325, 11,865,       9,701, 4,737,
Metal5                                 1,919, 3,937          3,453, 6,688
=====================================  ====================  ====================

The heavier adjustments halve the shorts and take the first round to 49,779 markers, 46% of run
60's tree with the route stage's settings, at the price of longer routes before repair. That is
still eight times the lane's first round. The next pass therefore needs both the wider spine and
the global route's capacity nearer what the detailed router can use, judged again by this probe
before a full detailed route, together with less demand in the spine itself (the write buses and
their repair buffers, the page allocator).
