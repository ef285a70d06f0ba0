.. ------------------------------------------------------------------
.. top_route_stage.rst
.. Route stage of the top on run 57's tree
.. ------------------------------------------------------------------

================================================
Runs 58 and 59: route stage on run 57's tree
================================================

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
