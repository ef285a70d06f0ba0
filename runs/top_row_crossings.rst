.. ------------------------------------------------------------------
.. top_row_crossings.rst
.. Global-route overflow of the top and the macro rows
.. ------------------------------------------------------------------

===============================================================
Runs 22 and 27 to 30: nets across the macro rows inside the field
===============================================================

Run 22: where the overflow lies
===============================

The placement report's global route of run 22 (flow/scripts/report_place.tcl, ten rip-up rounds)
ended with an overflow of 535,416, and a route of the same placement without rip-up rounds with
605,963:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          357638        205990           57.60%             1 / 28 / 38616
  Metal3          626719        503673           80.37%            22 /  2 / 102917
  Metal4          886350        595554           67.19%             2 / 46 / 227693
  Metal5         1063422        815549           76.69%            17 /  2 / 236737

Two counts on the placed database (pin bounding boxes of every signal net) located the cause. About
1,400 to 2,700 nets cross each north-south line through the bank field, against roughly 3,400
Metal5 tracks over the five macro rows after the 15% adjustment and the Metal3 and Metal5 tracks of
the row channels, so east-west capacity is not what is short. Nets that lie wholly inside the field
and cross a macro row, however, number 831, 1,145, 1,070 and 912 at the middles of rows 4 to 1. Over
a bank only Metal5 is free, and Metal5 runs east-west, so such a net can cross a row only in the
three 40 um gaps between its banks, about 100 vertical tracks each on Metal2 and Metal4 after the
adjustments. The largest groups at the row of quad 3 were the write selects' pair data (153 nets),
the page allocator (107) and the bank arbiter (43), and at the row of quad 1 the pair data (93), the
read merge (72) and the reorderer (65).

Every one of these units is held in its area by flow/scripts/place_units.tcl, but the held cells
were freed for the placement's last round, so that no held area would stay over full. In that round
they moved towards their loads across the rows, and the spine's shared units, which were never
held, moved into the field.

Fix tried from commit be079a7: the held cells are legalized where they are held and stay fixed through
the last round and the legalization after it, and the bank arbiter, the page allocator and the
stamp unit are held across the spine's full height, with the APB registers and the register
crossing at its north end. The tree stage frees them again.

Runs 27 to 29: units held to the end
====================================

Run 27 (commit be079a7) stopped in the last legalization on seven repair buffers of the
configuration's fan-out in the spine's north end, which the fixed units fill:

::

  [INFO DPL-0034] Detailed placement failed on the following 7 instances:
  [INFO DPL-0035]  fanout38804
  [ERROR DPL-0036] Detailed placement failed.

Run 28 (commit 8b952c9) let that legalization move cells 600 um vertically, and then stopped in
check_placement: the electrical repair after the last round had resized fixed cells (scan flops
from sg13g2_sdfrbpq_1 to _2 among them), which the legalizer may not move, so they overlapped their
neighbours.

::

  u_stamp_unit/g_lane\[3\].lane_stamp\[5\]$_DFF_PN0_ (sg13g2_sdfrbpq_2) overlaps u_bank_arbiter/_0913_ (sg13g2_a22oi_1)
  [ERROR DPL-0033] detailed placement checks failed.

Run 29 (commit 20a31c4) frees the fixed cells for that legalization.

::

  worst slack max -14.80
  worst slack min -0.80
  tns max -6135.28
  Design area 8736211 um^2 76% utilization.
  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (187, 111) usage=65535 limit=3400

Run 29 placed, but it is worse than run 22 on every count that could be read. The nets that lie
inside the field and cross a macro row fell only from 831, 1,145, 1,070 and 912 to 824, 980,
1,023 and 741, the worst slack before repair went from -6.25 to -14.80 ns on the same queue-head
loop, now through the register crossing's cells (held at the spine's north end, so that its
fan-out to the write ports ran on long wires), and the report's global route stopped in its first
rip-up round on an edge usage of 65,535. The three placement commits were reverted (commit
9a08c09), so the flow places as in run 22.

The crossing count shows that holding the units was not the fix. The write selects' pair data, the
largest group, still crosses the rows with the write selects held in their channels. In run 22 the
output pair_data[0] of u_write_select_q0_p0 (channel below row 0) reaches the A_DIN[0] pins of
banks q0_k0 and q0_k2 (row 0) through two buffers, a sg13g2_buf_4 at x = 1,548, y = 1,092 um, in the
middle of the spine, and a sg13g2_buf_16 at y = 1,898 um, so the net runs 800 um south and back. The
placement log shows where such buffers come from:

::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
  [INFO GPL-0101]    Iter: 259, overflow: 0.632, keep resizer changes at: 1, HPWL: 4952588554
  [INFO RSZ-0038] Inserted 7747 buffers in 1767 nets.

The timing-driven global placement keeps the buffers that its repair inserts at an overflow of 0.63,
long before the units are moved into their areas. These buffers carry top-level names, so no unit
pattern of place_units.tcl takes them along, and they stay where the unconverged placement put
them. Run 30 therefore keeps no resizer changes in the timing-driven rounds
(global_placement -keep_resize_below_overflow 0, passed to the top's place stage as
GPL_KEEP_RESIZE_BELOW_OVERFLOW=0, commit 298720d), so that the repair after the last round buffers
the nets with the units in place.

Run 30: no buffers kept from the timing-driven rounds
=====================================================

::

  [INFO GPL-0101]    Iter: 259, overflow: 0.632, keep resizer changes at: 0, HPWL: 4952588554
  [INFO RSZ-0038] Inserted 11306 buffers in 2705 nets.
  worst slack max -9.63
  worst slack min -0.81
  tns max -13925.38
  Design area 8706058 um^2 75% utilization.
  Total          2934129       2314295           78.88%            33 / 40 / 462127

The counts of runs 22 and 30 are compared in the following table.

==================================================  ================  ================
Figure                                              Run 22            Run 30
==================================================  ================  ================
nets inside the field crossing rows 4, 3, 2 and 1   831, 1,145,       607, 724,
                                                    1,070, 912        558, 575
global-route overflow, ten rounds                   535,416           462,127
overflow on Metal2, Metal3, Metal4, Metal5          64,970, 158,790,  57,038, 154,854,
                                                    154,459, 157,197  123,247, 126,988
worst slack before repair                           -6.25 ns          -9.63 ns
==================================================  ================  ================

The pair data no longer crosses the rows (pair_data[0] now reaches both banks of row 0 through one
sg13g2_buf_4 each, within the row's channel). The largest groups left are the page allocator, 133
nets at row 3 and 116 at row 4, which the placer pulls into the field towards the write selects,
and the read merge (60 and 46 nets at rows 1 and 2). The worst slack before repair is worse because
the placement no longer keeps the timing repair's buffers; the repair after the tree redoes it. With
an overflow of 462,127 the top is still far from routable, and Metal3 alone is over its capacity
(103.8%) in the report's model. The page allocator's place in the spine and the channels' Metal3
demand are the next causes to take on. The placement and congestion pictures of run 30 were
committed as runs/pictures/deint_top_place.png and runs/pictures/deint_top_congestion.png (make
pictures). Those files now show run 56 (runs/top_spine_bands.rst).

Not run: routing of any of these placements beyond the report's global route, and timing repair
after a tree on runs 29 and 30.
