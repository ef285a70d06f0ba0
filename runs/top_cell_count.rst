.. ------------------------------------------------------------------
.. top_cell_count.rst
.. Top level cell count and the store rework
.. ------------------------------------------------------------------

===============================================
Runs 2 and 3: cell count of the top's own logic
===============================================

The first ORFS synthesis of deint_top, with the four lanes as black boxes, gave 65,385 cells, of
which 59,350 are logic cells. The specification plans 13,000 and the size check allows 1.5 times its
limit of 26,000, 39,000 cells. The per-module report pointed at storage and wide selects:

========================  =======  =====
Module                    Cells    Flops
========================  =======  =====
reorderer                 13,292   1,891
page_alloc                10,240   1,451
store_write_port (4)      17,293   3,012
bank_if (20)              10,400   1,280
dec_port                  3,699    708
reg_sync                  3,091    642
read_merge                2,456    0
apb_regs                  2,193    339
========================  =======  =====

The fix, in commit 1db9fed, keeps every function of the specification. Banks k and k + 2 of a quad
are never written in the same cycle, so they share one write select placed between them, which
halves the selects. The reorderer keeps three records a lane and a finished-frame table written once
per frame, with registered representative stamps instead of wide read muxes. The link table takes
one write a cycle under row enables. Data registers load under one clean enable each, so that clock
gating in synthesis can replace their enable muxes.

Run 3 synthesized the reworked RTL without clock gating and gave 51,146 logic cells. A plain Yosys
measurement of the same RTL with clock gating gave 24,653 cells against 31,766 before the rework.
Clock gating is not yet in the ORFS synthesis, so the size check's figure is still over 39,000 and
stays open.

=================================  ========  ========
Figure                             Run 2     Run 3
=================================  ========  ========
logic cells (ORFS, no gating)      59,350    51,146
cells (Yosys, with gating)         31,766    24,653
=================================  ========  ========
