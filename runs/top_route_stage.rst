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
