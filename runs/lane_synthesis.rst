.. ------------------------------------------------------------------
.. lane_synthesis.rst
.. First synthesis of the lane and the FIFO depth
.. ------------------------------------------------------------------

==================================
Run 1: first synthesis of the lane
==================================

The lane was synthesized by ORFS at LANE_FIFO_DEPTH 32, the planned depth, with the ABC area script
and hierarchy kept. The netlist has 21,853 cells, 20,185 of them logic cells once buffers and ties
are left out, with 2,526 flops. A plain Yosys mapping of the same RTL gave 16,288 cells, so the ORFS
figure is the one the size check reads.

The demapper is the largest unit (about 7,200 cells in the plain mapping), then the ingress FIFO
(about 2,900 at 32 entries, some 90 cells an entry) and the deinterleaver (about 2,500).

The sizing rule of the specification sets the depth between 16 and 64 to bring the lane nearest
16,000 cells, never below the depth that covers the worst write-port stall at 0.9 symbols a cycle.
That stall needs 30 entries (specification, section 9.4). No allowed depth reaches 16,000 cells, so
the depth was set to 30 in commit dfb63f8. The lane is inside its limit of 32,000 cells (48,000 for
the size check) at any depth.

=====================  ===============  ===============
Figure                 Depth 32         Depth 30
=====================  ===============  ===============
logic cells (ORFS)     20,185           not counted
flops                  2,526            about 2,470
=====================  ===============  ===============

The count at depth 30 was not taken as a separate figure; run 4 places that netlist.
