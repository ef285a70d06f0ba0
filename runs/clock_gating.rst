.. ------------------------------------------------------------------
.. clock_gating.rst
.. Clock gating in synthesis and the lane FIFO depth
.. ------------------------------------------------------------------

=================================================
Runs 7 and 8: clock gating in synthesis
=================================================

Runs 1 to 3 synthesized every register enable as a multiplexer in front of its flop, and the top's
own logic stayed at 51,146 logic cells against the size check's 39,000. The project's synthesis
script (flow/scripts/synth.tcl) now runs the ORFS steps with one addition ahead of flop mapping:
Yosys ``clockgate`` puts each set of at least four registers that share a clock and an enable behind
an sg13g2_slgcp_1 gate. The gate's scan enable SCE is tied low in synthesis and moved to test_mode by
flow/scripts/gate_test_enable.tcl at the floorplan, where the netlist is flat, so that every gated
register is clocked in shift and capture. The scan stitching counts a gated branch in the domain of
its root, since the clock tree balances the two.

::

  [INFO FLW-0930] clock gates: 122 synthesized gates opened by test_mode      (lane)
  [INFO FLW-0930] clock gates: 420 synthesized gates opened by test_mode      (top)
  PASS  size         2 of 2 items passed, 9 s
  figures: synth_cells=41434                                                 (top)

The following table gives the logic cells of the synthesized netlists, buffers and ties excluded,
before and after the gates.

======================  ====================  ====================
Level                   Without gating        With gating
======================  ====================  ====================
deint_lane, depth 30    19,877                15,286
deint_top, own logic    51,149                38,201
======================  ====================  ====================

With gating the lane came to 15,286 cells at depth 30, so the sizing rule of the specification
(depth between 16 and 64, nearest 16,000 cells, never below the 30 entries that the worst stall
needs) now has a depth to choose. The lane was synthesized at several depths.

=====  ============
Depth  Logic cells
=====  ============
30     15,286
34     15,588
36     15,608
38     15,878
39     16,391
40     16,442
48     16,990
56     17,602
=====  ============

Depth 38 is nearest 16,000 and is set in deint_pkg. The step from 38 to 39 is larger than one
entry, because the FIFO's pointers and read select widen past that depth in the mapped netlist. The
bench passes at depth 38 with the figures of the earlier depth (frame_cycles 2025, release_cycles
21). The lane then placed at 62% utilization in a 1,022.40 um by 521.64 um outline with WNS +0.14 ns
and hold +0.09 ns at the slow corner.

The registered page allocation (commit 5895cd4) added about 1,000 cells to the top and took it to
39,131, over the size check again. Commit 5895cd4 also builds each write select's data path from one
kit 4:1 mux a bit in place of an AND-OR of the four queue heads, which takes three cells a bit. The
size check on the synthesis of commit 5686277 then reads:

::

  PASS  size         2 of 2 items passed, 6 s
        "37089 cells (at most 39000), buffers and ties aside; 26000 planned"

Not run here: the clock tree, which must still balance the gated branches against the free ones.
