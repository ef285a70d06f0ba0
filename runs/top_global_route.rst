.. ------------------------------------------------------------------
.. top_global_route.rst
.. Top global-route capacity over the macros
.. ------------------------------------------------------------------

=====================================================
Run 44: Metal5 capacity over the macros in global route
=====================================================

1 Finding
=========

The placement report's global route of run 39 overflowed by 286,129, and 67,561 of it was on
Metal5, although the design review counts about 630 usable Metal5 tracks over a macro row against
about 460 nets. The congestion report of that route listed 7,243 horizontal gcell edges over the
banks and the lanes with a Metal5 capacity of 0.

The global router of OpenROAD, when it reserves the tracks that a macro blocks, also blocks the
highest routing layer wherever a macro obstructs the layer just below it. With MAX_ROUTING_LAYER
at Metal5, the banks' Metal4 obstructions and the lanes' Metal4 obstructions therefore removed
every Metal5 track over them, and the east-west buses of the bank field had only the channels.
The detailed router has no such rule, so the loss was in the global route alone.

2 Change
========

From commit 40e7e5d, flow/scripts/fastroute.tcl gives the top's global route the layers Metal2
to TopMetal1, with TopMetal1 adjusted to no capacity, so that the rule falls on TopMetal1. Pin
access and the detailed route keep Metal2 to Metal5: flow/scripts/route.tcl sets the level's own
range before pin access and again before the detailed route, which takes its layers from
set_routing_layers. The lane is unchanged.

The global route was repeated on run 39's placement database with ten rounds at eight threads.
The router's resource lines for Metal5 changed as follows.

::

  before   Metal5 original resources 1,296,853   derated 1,063,422
  after    Metal5 original resources 2,356,171   derated 1,908,575

The overflow after ten rounds is given by layer in the following table.

=========  =========  =========  =========  =========  =========  ===============
Route      Metal2     Metal3     Metal4     Metal5     Total      Max H / Max V
=========  =========  =========  =========  =========  =========  ===============
run 39     58,108     103,501    56,959     67,561     286,129    n/a
run 44     38,918     13,638     60,710     16,191     129,457    47 / 51
=========  =========  =========  =========  =========  =========  ===============

3 What is left
==============

The remaining overflow was summed by region from the congestion report. Most of it lies in the
spine (x 1,092 to 1,572 um), on the nets of the write ports themselves, the page allocator, the
link table and the page tables, and it spills onto the east 150 um of the lanes and into the first
macro column. In the spine it gathers at y 0 to 300, 750 to 1,050, 1,500 to 1,650 and above
2,100 um, and at x 1,400 to 1,500 um. Placement density (runs/top_placement_density.rst) is the
next cause taken up.

The lanes' abstract obstructs TopMetal1 over the whole lane, so the same rule still blocks Metal5
over the lanes in the global route, which costs little because the top routes few nets over them.
Run 44 was a global route only. Timing and the detailed route were not run on it.
