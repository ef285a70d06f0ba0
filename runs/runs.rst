.. ------------------------------------------------------------------
.. runs.rst
.. Table of flow runs
.. ------------------------------------------------------------------

====
Runs
====

1 Table
=======

Each run that decided something is listed in the following table. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% derates, ideal clocks and no extracted parasitics, as placement gives
them. Overflow is the global router's total after placement. Cells are logic cells of the
synthesized netlist, buffers and ties excluded.

===  ===============  ==========  ==================  ========  =========  ========  ==========  =====  ===============================  =======================
No.  Level            RTL         Stage reached       WNS (ns)  TNS (ns)   Hold      Overflow    DRC    Area                             Record
                                                                           (ns)
===  ===============  ==========  ==================  ========  =========  ========  ==========  =====  ===============================  =======================
1    deint_lane       d7fc686     synthesis           n/a       n/a        n/a       n/a         n/a    20,185 cells at FIFO depth 32    lane_synthesis.rst
2    deint_top        688e627     synthesis           n/a       n/a        n/a       n/a         n/a    59,350 cells                     top_cell_count.rst
3    deint_top        1db9fed     synthesis           n/a       n/a        n/a       n/a         n/a    51,146 cells                     top_cell_count.rst
4    deint_lane       dfb63f8     global placement    -0.16     -1.84      +0.09     0           n/a    342,277 um2, 62% of the core     lane_placement.rst
5    deint_top        dfb63f8     global placement    -4.32     -385.39    -7.26     128,083     n/a    83% of the core with macros      top_placement.rst
6    deint_top        0c07261     global placement    -3.87     -5671.60   +0.12     see record  n/a    83% of the core with macros      top_placement_views.rst
===  ===============  ==========  ==================  ========  =========  ========  ==========  =====  ===============================  =======================

No run has reached the clock tree, routing or DRC yet.
