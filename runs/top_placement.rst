.. ------------------------------------------------------------------
.. top_placement.rst
.. First placement of the top level
.. ------------------------------------------------------------------

=================================
Run 5: placement of the top level
=================================

The top was placed with the lane abstract of run 4, the four lanes down the west edge in carrier
order, the five SRAM rows east of the spine and the decoder strip on the east edge. It reached global
placement, and the report's global route ran to the end with congestion.

::

  Design area 8805237 um^2 83% utilization.
  worst slack max -4.32
  worst slack min -7.26
  tns max -385.39
  Total  2268171  1458151  64.29%  12 / 13 / 128083

The worst setup paths end at the lane pins: sym_sof and sym_valid of every lane at -4.32 ns, wr_ready
at -2.88 ns and the sym_i bits at -2.53 ns. The lane's timing view asks for these inputs well before
the budget that the lane's own constraints give them, so the levels' budgets do not yet agree and
the lane's view must be rebuilt from a lane with its clock tree. The top's own paths inside the spine
and the store meet timing at this stage.

The overflow comes from the top's own logic, about 51,000 logic cells against the 13,000 for which
the spine and the east strip were sized. The congestion map shows the channels between the SRAM rows
and the spine full. Clock gating in synthesis and a wider spine are the next steps.

Not run: clock tree, routing, extraction and any sign-off timing.
