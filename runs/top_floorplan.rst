.. ------------------------------------------------------------------
.. top_floorplan.rst
.. Top floorplan rework after clock gating
.. ------------------------------------------------------------------

==========================================
Runs 9 to 12: the top floorplan reworked
==========================================

With clock gating the top's own logic came to about 38,000 cells, still three times the 13,000 for
which the spine and the east strip had been sized. These runs placed the top with the placed lane's
views (clocks ideal) and read the worst paths, the global route's congestion report and the
position of every unit. Slack is at the slow corner with placement parasitics and before any timing
repair, since the placement stage repairs only slew and capacitance. The congestion figure is the
total overflow of the report's ten-round global route.

Run 9 (spine 360 um, east strip 200 um, banks in k = 0, 2, 1, 3 order): the overflow fell from
127,062 to 91,688, Metal4 74,423 of it, and almost all of it lay over the macro rows, where only
Metal5 (horizontal) is free. The report named the read merge and the buffers of its nets first.
The read merge took all twenty bank words and was placed at their centre, in the middle of the
field, so each row's words ran north or south over the other rows.

A fenced placement was tried next, with each unit in an exclusive region. The placer failed at once:

::

  [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
  Automatically adjusting to uniform density -0.0700.
  [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

A one-region test showed the cause: each region's fixed area is the whole die's (8,032,915 um2 of
lanes, banks and keep-outs against a spine of 735,900 um2), so the target density comes out
negative. Fences were dropped, and flow/scripts/place_units.tcl instead moves each unit into its area
after the first global placement, keeping the placer's arrangement scaled into that area, and holds
it there while the rest is placed again.

Run 10 (read merge split per row, final merge held in a band on the east strip's west side, APB
pins above the spine): overflow 53,775 and WNS -1.84 ns. The position report showed the remaining
cause. The write selects of every quad sat in the middle rows, at the centre of their four write
ports, the write ports themselves reached 2.8 mm into the field, page_alloc lay in the south-east
and the reorderer in the spine.

Runs 11 and 12 held the write ports, bank interfaces, write selects and row merges. Run 11 also held
the reorderer, reader and decoder port in the east strip and missed by 6.74 ns on finish_taken, which
ran from the reorderer's free-entry search across the die into the write ports' wr_ready logic
(commit 5686277 registers it, with the other crossings between the spine and the strip). Run 12 left
the east units free: the placer put the reorderer back in the spine and page_alloc in the east, and
the overflow rose to 435,980. The spine at 360 um could not hold the write ports, page_alloc and the
register units at a workable density, and the east strip could not take page_alloc.

======================  =========  =========  =========  ===========
Figure                  Run 9      Run 10     Run 11     Run 12
======================  =========  =========  =========  ===========
WNS, setup (ns)         -0.29      -1.84      -6.74      -7.56
TNS, setup (ns)         -4.03      -450.63    -6,176.38  -3,712.46
worst hold (ns)         +0.12      +0.09      +0.13      +0.13
global-route overflow   91,688     53,775     not read   435,980
======================  =========  =========  =========  ===========

The next floorplan follows from the synthesized areas at about 60% density: a 480 um spine (write
ports in its west half beside their lanes, the APB slave and register crossing at its north end and
page_alloc below them in its east half) and a 240 um east strip (final merge band, reorderer, reader,
decoder port). The die grows to about 5,030 um by 2,253 um.

Run 14 placed the RTL of commit 5686277 on that floorplan, with the write ports in the spine's west
half and the register units and page_alloc held in its east half. Detailed placement then failed:

::

  [INFO DPL-0034] Detailed placement failed on the following 530 instances:
  [ERROR DPL-0036] Detailed placement failed.

The write ports' half of the spine, 234 um wide, held them at about 60% before repair buffers and
the cells that the last placement round pushed into it. Releasing the held cells for that round did
not cure it. Run 15 holds the write ports across the whole spine again, as in run 11, and leaves the register
units and page_alloc to the placer. It legalized, with WNS -6.89 ns, TNS -3,753.67 ns and hold
+0.09 ns before timing repair, at 76% of the core with macros. Its global route was stopped before
its overflow total was printed, and its worst paths were not read.

Not run: timing repair at placement, the clock tree and routing of these placements.
