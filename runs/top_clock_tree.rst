.. ------------------------------------------------------------------
.. top_clock_tree.rst
.. First clock trees of the top
.. ------------------------------------------------------------------

==========================================
Runs 17 to 21: the top's first clock trees
==========================================

Run 17: placement against the routed lane
=========================================

The top of commit 4d3db5a (RTL of commit 5686277) was placed at eight threads against the routed
lane of run 16 (1,068.48 um by 544.32 um), with the east strip widened from 240 to 320 um and
PLACE_DENSITY lowered from 0.60 to 0.50. In run 15 the reorderer and the decoder port had filled
the strip to about 70%, and the write ports had packed into dense blobs beside their lanes.

::

  [INFO FLW-0941] top core 5146.08 x 2245.32 um, lane channels 22.68 um, bank channels 112.60 um, spine 480.00 um, east strip 320.48 um
  [INFO FLW-0953] east: 10470 cells held in 238 x 2233 um
  worst slack max -4.08
  worst slack min -0.57
  tns max -2948.27

The following table compares the placements before timing repair.

=====================  =========  ============  =========  ==========================
Run                    WNS (ns)   TNS (ns)      Hold (ns)  Worst path
=====================  =========  ============  =========  ==========================
15 (240 um strip)      -6.89      -3,753.67     +0.09      write port, held_valid to head_target
17 (320 um strip)      -4.08      -2,948.27     -0.57      head_target, arbiter, head_target
=====================  =========  ============  =========  ==========================

The worst path is the one-cycle loop of the write port's queue head through the bank arbiter and back
(head_target, grant, head_accept, count_next, head_target), about 30 cells deep. Before repair it
has a head_target flop of drive 1 driving 0.29 pF with a 1.8 ns slew, so its size after repair is not
known yet. The global-route overflow of this placement was not read.

Run 18: the tree stage stops three times
========================================

The tree stage (flow/scripts/cts.tcl) stopped first in repair_clock_inverters and then in the tree
builder, both on the clock switch, whose matched inverting stages are on dont_touch nets:

::

  [ERROR ODB-0372] Attempt to disconnect iterm u_clk_switch/u_fall_mux_n/A0 of dont_touch net u_clk_switch/clk_n_inverted
  [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'u_clk_switch/func_inverted' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_clk_switch/func_inverted

A block with dont_touch nets now keeps its clock inverters and has its tree built with -clk_nets on
every net that reaches a register, clock gate, lane or bank clock pin (432 nets). The builder still
stopped with RSZ-3006, since it balances the gates' and banks' tree against the registers' by delay
buffers ahead of the switch output. The switch's ten nets are therefore opened for the tree builder
and closed again after it, and the stage lists any cell that the tree puts on them (none was put
there). The lane has no dont_touch nets, and its tree stage gave the same database as before.

With the tree built, the stage read the following before repair, and repair then started at -8.08 ns
of setup and -5.00 ns of hold. That repair cannot mend a tree of this shape, so it was stopped.

::

  Clock clk_dp
     9.19 source latency u_store_reader/read_pair$_DFFE_PN0P_/CLK ^
    -4.13 target latency u_bank_q3_k3/u_sram/u_macro/A_CLK ^
  worst slack max -8.08
  worst slack min -5.00

The tree was then saved before repair (4_1_tree.odb, CTS_TREE_ONLY=1) and read in OpenSTA with
propagated clocks and placement parasitics at the slow corner. The arrivals at the clock pins were
as follows.

=====================  ======  ================  ================
Sinks                  Count   Earliest (ns)     Latest (ns)
=====================  ======  ================  ================
registers              9,203   6.59              12.00 (pclk)
banks (A_CLK)          20      6.59              8.06
lanes (clk pin)        4       7.37              7.73
clock gates (CLK)      426     1.30              11.22
=====================  ======  ================  ================

The clock path to u_store_reader/beat[0] shows where the time goes:

=======================================================  ==========
Part                                                      ns
=======================================================  ==========
clk_w port to nine delay buffers (delaybuf_0 to 8)       1.10
root buffers and the switch's clk_w gate                  0.37
switch stages to u_test_func                              0.79
wire buffers to u_test_mux, and u_test_mux                1.34
switch output to the leaf buffer in the east strip        3.48
clock gate and two levels to the register                 0.51
=======================================================  ==========

These are the causes, each with its fix:

- The placer spread the switch's cells over about 1 mm, and the placement repair buffered the net
  into the output gate. Commit 8487a2d holds the switch in a 40 um square at the middle of the spine
  (run 19).
- The tree builder put nine delay buffers (1.1 ns) on clk_w ahead of every sink, to balance the
  clk_w tree's register against its gate. This is not fixed yet.
- The lanes' clock pins lie on their west edges, about 1.07 mm from the spine, and the lanes add
  about 2 ns inside. Their registers are then clocked about 2 ns after the spine's, against the
  specification's skew of 0.7 ns. The lane's clock pin belongs on its east edge, facing the spine,
  with the top's registers balanced to the lane's insertion.
  This reading was wrong: the lanes' clock pins lie on their east edges, facing the spine, and the
  late arrival came from the tree's levels ahead of them (runs/top_clock_root.rst, run 23).
- The clk_dp tree reaches the east strip 3.5 mm from the switch in 3.5 ns with sg13g2_buf_8 every
  100 um, so the insertion of 5.1 ns from a clock port is out of reach unless the port-to-switch part
  stays near 1 ns. A trunk of larger buffers on Metal5 towards the east is the next step.

Runs 19 to 21: the switch held together, and the tree without balancing delays
==============================================================================

Run 19 placed the top again with the switch's cells held in a 40 um square at the middle of the
spine (commit 8487a2d), and built the tree only (CTS_TREE_ONLY=1). The switch's cells then lie within
26 um of each other, but the tree grew worse. Run 20 took run 19's placement through the tree stage
again with the balancing delay buffers derated to zero, and gave the same tree, so the derate is not
used. Run 21 built the tree without the gates' and macros' insertion delay (-no_insertion_delay), in
a stage run outside make with CTS_TREE_ONLY=1 and CTS_NO_INSERTION_DELAY=1 on the command line,
which the top's config.mk now sets.

::

  run 19   9.36 source latency u_store_reader/read_pair$_DFFE_PN0P_/CLK ^    worst slack max -8.03  min -4.29
  run 21   7.26 source latency g_port[3].u_write_port/slot_data[2][27]$_DFFE_PP_/CLK ^   worst slack max -6.79  min -4.13
  [INFO CTS-0037] Total number of delay buffers: 32        (run 20, derate 0)

The arrivals at the clock pins at the slow corner, read from each tree before repair, are compared in
the following table. For the registers the earliest arrival is over every register clock pin and the
latest is the clk_dp latency of the stage's skew report, since the latest pins overall are pclk's.

========================  ================  ================  ================
Sinks                     Run 18 (ns)       Run 19 (ns)       Run 21 (ns)
========================  ================  ================  ================
registers (clk_dp)        6.59 to 9.19      6.79 to 9.36      5.28 to 7.26
banks (A_CLK)             6.59 to 8.06      6.79 to 8.26      5.29 to 6.15
lanes (clk pin)           7.37 to 7.73      7.58 to 7.93      6.20 to 6.78
clk_w to switch output    3.60              3.86              2.26
========================  ================  ================  ================

In run 19 the tree builder put fifteen delay buffers (1.7 ns) on clk_w ahead of every sink, and in
run 21 none. The tree stage's clock-net repair (-repair_clock_nets) still put two sg13g2_buf_16 on
u_clk_switch/func_inverted after the tree, 0.65 ns on a net of about 10 um, and the stage's listing of
cells on the switch's nets did not show them because it skipped cells named inside the switch
(corrected in commit a6bf1b5). The cause of that repair has not been found.

What is left, in the order of its weight: the lanes' clock pins on their west edges (the lane's own
2 ns then comes on top of 6.2 to 6.8 ns; the pins lie on the east edges, see run 23 in
runs/top_clock_root.rst), the 3.1 ns from the switch output to the east strip through
about 25 buffer stages of sg13g2_buf_8, the switch's output path (a sg13g2_nand2_1 stage of 0.39 ns
and the two repair buffers), and the 30-cell queue-head loop of the write port, whose repaired delay
is not known. A trunk from the switch to the east strip of larger buffers, placed by script and
given to the tree builder with -clk_nets, and the lane's clock pin on its east edge are the next
steps. The skew within the top's own registers is not yet read.

A congestion-only global route of run 21's tree (flow/scripts/report_congestion.tcl, ten rip-up
rounds, eight threads) was stopped after an hour in its rip-up rounds, before it printed its overflow
total, so the overflow of this floorplan is not known.

Not run: timing repair after the tree, detailed routing of the top, the top's GDS and its sign-off
run. Runs 18 to 21 used the RTL of commit 5686277 (the top's assertions changed after it).
