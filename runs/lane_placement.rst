.. ------------------------------------------------------------------
.. lane_placement.rst
.. First placement of the lane
.. ------------------------------------------------------------------

============================
Run 4: placement of the lane
============================

The lane at LANE_FIFO_DEPTH 30 was placed on an outline derived from its synthesized area at 62%
utilization, about 2:1, with the symbol pins on the west edge and the write port, frame events,
configuration and scan pins on the east edge, Metal1 rails and TopMetal1 straps. Timing is read at
the slow corner with scan flops and 5% derates in and ideal clocks.

::

  Design area 342277 um^2 62% utilization.
  worst slack max -0.16
  worst slack min 0.09
  tns max -1.84
  Total  326891  130350  39.88%  0 / 0 / 0

Three earlier placements decided how the outline is sized. Sized after ABC's buffers were
removed, the lane came out at 68% and -0.37 ns; sized with them but before about 2,000 tie cells were
split, at 65% and -0.78 ns; sized with both, at 62% and +0.17 ns. The outline therefore counts scan
flops, ties and buffers. The lane's die is 1,057.92 um by 540.54 um, with four scan chains of 618 to
619 flops.

The worst setup slack is -0.16 ns, within 5% of the period, and the global router's estimate after
placement shows no overflow on Metal2 to Metal4. The earlier placement at depth 32 read +0.37 ns.
The layout picture runs/pictures/deint_lane_place.png now shows the placement of run 45.

Not run: clock tree, routing, extraction and any sign-off timing.
