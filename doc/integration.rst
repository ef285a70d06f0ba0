.. ------------------------------------------------------------------
.. integration.rst
.. Notes for placing deint_top in the chip
.. ------------------------------------------------------------------

===============================
bluegrass-deint integration
===============================

deint_top is delivered as a hard block with its four lanes and twenty SRAM macros inside. These
notes give what the chip needs to place, connect, time and test it. Function, ports and registers
are given in the specification and the interface document, and the figures below name the run
that gave them (runs/runs.rst).

1 Views
=======

make handoff writes the views in the following table into build/handoff, from the final databases
of both levels. The top's Liberty views and LEF are written in the wideband mode, one corner per
session, and each mode's constraints with the port budgets as plain numbers.

==================================  ===========================================================
File                                Content
==================================  ===========================================================
deint_top/deint_top.gds             layout of the block, lanes merged
deint_top/deint_top.lef             abstract: outline, signal pins, VDD and VSS, obstructions
deint_top/deint_top.v               routed netlist, with deint_lane as a cell
deint_top/deint_top_CORNER.spef     extracted parasitics of the top, slow, typ and fast
deint_top/deint_top_CORNER.lib      timing view of the block at each corner
deint_top/deint_top_MODE.sdc        constraints of wideband, narrowband and shift
deint_top/sdc/                      the source constraints, with the reason for each exception
deint_lane/                         GDS, LEF, netlist, SPEF, Liberty and SDC of the lane
manifest.sha256                     checksums of the files above
==================================  ===========================================================

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C). The kit gives
the SRAM's fast view at -55 C, and it is used with the cells' fast view at -40 C. make
check-switch adds the clock switch waveforms of the routed netlist at each corner
(build/handoff/switch).

The source constraints read the sign-off tool's helper for the mean clock arrival at the port
registers. The written constraints hold the resulting delays, with the register clock pin that
they refer to, and need no helper.

2 Physical
==========

The block of run 98 is 5,475.36 um by 2,252.88 um, and that of the current RTL 5,557.92 um by
2,252.88 um, since its lane is 2.4 um wider and its east strip, which now holds the link table, is
80 um wider. It is placed R0. Its signal pins lie on the edges that
the specification gives (section 11.4), on Metal2 on the north edge and on Metal3 on the west and
east edges. The abstract obstructs Metal1 to TopMetal2 over the whole block, so the chip routes no
signal across it.

VDD and VSS are pins on the block's horizontal TopMetal2 straps, which are 2.2 um wide and about
75.6 um apart (33 shapes of VDD and 32 of VSS in the LEF). The chip's grid must connect every
strap. The block's static IR drop of 3% per rail
is counted from those straps with ideal supplies (2.0% in the top and 1.0% in each lane), so the
chip's grid has to hold its own drop to the straps outside that budget.

3 Clocks
========

clk_w, clk_n, pclk and scan_clk are asynchronous to one another and must be declared so at the chip
level. clk_dp is made inside the block by the clock switch, and clk_dp_out forwards it to the front
ends and decoders, balanced to the mean arrival at the port registers of the symbol inputs and the
decoder port (specification, section 2.5). On run 112's final layout the project's clock check
reads clk_dp_out 0.128 ns after the mean of the 258 port registers at the slow corner (4.809 ns
against 4.681 ns from clk_w, 4.753 ns against 4.625 ns from clk_n) and 0.015 ns after it at the
fast corner (2.121 ns against 2.107 ns), in both modes, within the 0.3 ns that it must meet. The
chip should count the port budgets from clk_dp_out with these offsets. A late clk_dp_out takes the
offset from the symbol inputs' setup at the port registers and from the decoder's hold on every
dec_* output.

The insertion delays in the following table, from each clock port to the register clock pins of run
112's final layout, are for balancing the chip's own trees against the block. The fast column's
clk_w and clk_n figures are those of run 108.

==========================  ==============  ==============  ==========
Path                        Slow, latest    Fast, latest    Skew, slow
==========================  ==============  ==============  ==========
clk_w to clk_dp sinks       4.993 ns        2.286 ns        0.642 ns
clk_n to clk_dp sinks       4.937 ns        2.259 ns        0.642 ns
pclk to pclk sinks          4.236 ns        1.752 ns        0.109 ns
==========================  ==============  ==============  ==========

A change of rate mode is a write to MODE with every lane drained. The switch completes within
200 ns of the write, and clk_dp holds no phase shorter than the source's own. On the routed netlist
clk_w's 5.0 ns phases come out at the slow corner as short as 4.965 ns at the switch output,
4.967 ns at the farthest lane sink and 4.789 ns at one register of the page allocator
(u_page_alloc/used[38]), whose clock passes a delay cell (run 112, signoff/pending). No other
register's phase was measured on that layout, and the estimates of the current flow give some lane
registers 4.902 ns (run 120).

4 Timing at the ports
=====================

The port budgets are the specification's (section 11.5). The Liberty views drive the inputs ideally
and give the clock ports no source latency, so the chip adds its own drivers and trees once. They
are written in wideband. Narrowband uses the same netlist with clk_n selected and the larger
budgets, and shift times every port against scan_clk.

5 Resets and test
=================

rst_n and presetn are asserted asynchronously and released through synchronizers inside the block,
with the minimum lengths of the specification (section 3.1). test_mode must be held at 0 in
function.

The block has 24 scan chains (scan_in and scan_out, bits 0 to 15 in the lanes and 16 to 23 in the
top), whose flops are all clocked by scan_clk when test_mode is 1. In run 112 the chains hold 671
to 1,259 flops.
