.. ------------------------------------------------------------------
.. top_clock_root.rst
.. Top clock root, lane branch and leaf balancing
.. ------------------------------------------------------------------

===========================================================
Runs 22 to 25: the top's clock root and the lane branch
===========================================================

Run 22: placement of the current RTL
====================================

The top of commit 81e08ec (RTL of commit 34c6e0d, whose top differs from commit 5686277 only in
assertions) was synthesized and placed again at eight threads against the routed lane of run 16.

::

  worst slack max -6.25
  worst slack min -0.56
  tns max -4853.12
  Design area 8731939 um^2 76% utilization.
  Total          2934129       2413283           82.25%            39 / 44 / 535416

The worst path is again the write port's queue-head loop through the bank arbiter, before any
timing repair. Its 15.6 ns are mostly weak cells on long wires (a sg13g2_nor4_1 with a 2.1 ns edge
into 0.08 pF, a sg13g2_buf_1 into 0.19 pF), which the repair after the tree sizes up. The
overflow is the subject of runs/top_row_crossings.rst.

Run 23: the switch's output gate and the clock-net repair
=========================================================

Run 23 built the tree only (CTS_TREE_ONLY=1) on run 19's placement with a first version of
flow/scripts/cts_top.tcl, which moved the switch's output gate u_clk_switch/u_test_mux back beside
the stage that drives it and gave the lanes' clock gates a branch of their own. The tree showed what
the repair buffers of runs 18 to 21 came from. The tree builder moved the output gate, the driver of
the root net, to the middle of its sinks (x = 3,191 um, 1,860 um east of the switch), and the
clock-net repair then buffered the wire back to the switch:

::

   0.35    1.25 v u_clk_switch/u_test_func/Y (sg13g2_nand2_1)
   0.28    1.53 v u_clk_switch/wire39045/X (sg13g2_buf_16)
   0.31    1.84 v u_clk_switch/wire39044/X (sg13g2_buf_16)
   0.20    2.04 ^ u_clk_switch/u_test_mux/Y (sg13g2_nand2_2)

The lane branch of that version was given to the tree builder as part of the root net, which took
its buffer for a sink at the end of the H-tree, so the lanes' pins came at 6.9 to 7.0 ns. The
lanes' clock pins lie on their east edges (x = 1,091.76 um), facing the spine. The statement in
runs/top_clock_tree.rst that they lie on the west edges was wrong.

A second tree of the same placement with sg13g2_buf_16 every 250 um (CTS_TREE_BUF, CTS_BUF_DISTANCE
250) spread the clk_dp registers from 2.79 to 7.16 ns, against 5.31 to 6.87 ns with sg13g2_buf_8
every 100 um, so the stock buffer distance stays.

Run 24: root buffer held at the switch
======================================

In the version of commit 9abbc3a, cts_top.tcl takes out any buffers between the switch's last two
stages, puts the output gate beside the switch, hangs the four lane clock gates on a sg13g2_buf_16 at
the switch and one more between each pair of lane gates on the spine's west edge, and moves every
other clock pin to a root buffer (clkbuf_tree) at the switch. These cells are held fixed while the
tree is built, and the builder leaves the hand-built nets alone. Run 24 built the tree only on run
22's placement.

::

   0.08   10.97 v u_clk_switch/u_test_func/Y (sg13g2_nand2_1)
   0.39   11.36 ^ u_clk_switch/u_test_mux/Y (sg13g2_nand2_2)
   0.28   11.64 ^ clkbuf_tree39572/X (sg13g2_buf_16)
   0.40   12.04 ^ wire39573/X (sg13g2_buf_16)
   0.28   12.32 ^ clkbuf_0_clkbuf_tree_net39572/X (sg13g2_buf_8)
   ...
   0.15   14.99 ^ clkbuf_leaf_310_clkbuf_tree_net39572/X (sg13g2_buf_8)

The arrivals at the slow corner, before repair, are compared with run 21 in the following table.
The lanes' registers are the lane pin's arrival plus the lane view's clock insertion, 1.441 to
1.931 ns.

=============================  ===============  ===============
Sinks                          Run 21 (ns)      Run 24 (ns)
=============================  ===============  ===============
clk_w to switch output         2.26             1.36
lanes' clock pins              6.20 to 6.78     2.84 to 2.95
lanes' registers               7.64 to 8.71     4.28 to 4.88
top registers and banks        5.28 to 7.26     5.30 to 6.93
=============================  ===============  ===============

The top's own tree is still an H-tree from the middle of its sinks, 2.67 ns from its first buffer
to a leaf in 23 stages of sg13g2_buf_8 every 100 um, with another repair buffer (wire39573) on the
1.8 mm from the root buffer to that first buffer. The clock gates' registers come 0.5 to 1.0 ns
after the plain registers. The lanes are now 2 ns early instead of 2 ns late, and the worst slack
before repair reads -8.80 ns (hold -4.22 ns) against -6.79 ns (hold -4.13 ns) in run 21, on paths
from the top's registers into the lanes, which now capture 2 ns sooner. The lane branch needs about
2 ns of delay to match the top's tree, and the top's own registers spread over 1.6 ns.

Run 25: delay on early leaves
=============================

flow/scripts/cts_balance.tcl measures every clk_dp register and bank clock pin after the tree and
gives each leaf that is early against the 99th percentile of the leaves' latest arrivals a
sg13g2_buf_4 for its pins and, one a round, delay cells ahead of it. The lanes count with their
mean insertion and get their delay ahead of the lane branch's buffer. On the lane (run 26) it
closed the spread from 0.49 to 0.15 ns in four rounds. On the top it did not converge:

::

  [INFO FLW-0983] round 1: 1976 leaves, sinks 2.98 to 7.24 ns, target 7.16 ns
  [INFO FLW-0984] round 1: 3771 cells inserted
  [INFO FLW-0983] round 2: 1976 leaves, sinks 4.11 to 7.59 ns, target 7.18 ns
  [INFO FLW-0984] round 2: 2762 cells inserted
  [INFO FLW-0983] round 3: 1976 leaves, sinks 5.32 to 7.85 ns, target 7.33 ns
  [INFO FLW-0983] round 4: 1976 leaves, sinks 5.92 to 8.56 ns, target 7.45 ns
  [INFO FLW-0987] round 4: spread 2.63 ns against 2.53 ns before, no further round
  worst slack max -16.85
  worst slack min -5.04

The tree before repair then read a worst slack of -16.85 ns and hold of -5.04 ns, worse than run
24's, so the top's tree stage does not use the script (flow.mk, from the commit after 9abbc3a,
which also takes the lane handling out of the script). A first version of the script, which put
whole chains of delay cells into one round, pushed the
lanes' registers from 4.9 to 11.5 ns in one round, since a chain of delay cells is much slower
than the sum of its cells' delays. The version of commit 9abbc3a adds one cell a round and stops
once the spread stops shrinking. At the top the lanes still overshoot by 0.5 ns, because their
delay cells are legalized up to 350 um away from the crowded switch, and every round's 2,000 to
3,800 new cells in the spine displace the tree's own buffers, so that the target rises each round.

Next steps for the top's tree: build the top's trunk from the switch as a few stages of
sg13g2_buf_16 placed by script towards the rows and the east strip, with the tree builder given
only the leaf nets below it, give the clock gates' leaves their balance from the builder's own
levels rather than by later delay cells, and place the lanes' delay where there is room.

Not run: timing repair after these trees, routing of the top, the top's GDS and its sign-off
run. Runs 23 to 25 ran outside make, in a stage run with CTS_TREE_ONLY=1, run 23 at three threads
and runs 24 and 25 at four.
