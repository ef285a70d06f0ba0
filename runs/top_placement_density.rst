.. ------------------------------------------------------------------
.. top_placement_density.rst
.. Density of the held units in the spine
.. ------------------------------------------------------------------

==========================================================
Runs 41, 46 and 47: density of the held units in the spine
==========================================================

1 Run 41
========

flow/scripts/place_units.tcl holds each unit in its area by scaling the unit's placed coordinates
into the area's box. A probe of run 41's placement summed the cell area in 60 um bins. The write
ports came out in full bands, with bins at 105 to 117% in the spine and empty bins between them,
the page allocator in a column near x = 1,440 um, and the east strip in a ribbon at about 110%.
The first placement round had left each unit as a cluster far smaller than its area, and the
linear scaling kept the clusters' shapes. Both later rounds were no-ops, because every cell was
already placed:

::

  [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode.

The round after the held units (in place_units.tcl) and the last round (in place.tcl, shared with
the lane) therefore moved nothing, and the legalizer packed the bands.

2 Run 46
========

A trial version of place_units.tcl spread each unit by rank over its box, so that every unit
filled its area at its own density, also held the page allocator in the middle of the spine, the
APB registers at its north end and the register crossing, stamp unit and bank arbiter over the
whole spine, and replaced the no-op round by a round with -skip_initial_place. With every unit
held, that round had only 330 movable cells (port buffers, reset synchronizers and lane clock
gates) and diverged:

::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid
  step length (Inf or NaN).

3 Run 47
========

Run 47 was run 46 without that round. The density in the spine fell as the following table shows
(60 um bins, share of the free area).

==========  ============  ===========  ==============
Run         Spine, max    Spine, mean  Bins over 90%
==========  ============  ===========  ==============
41          117%          n/a          n/a
47          99%           58%          40 of 304
==========  ============  ===========  ==============

The placement's own figures before repair were a worst slack of -10.56 ns (TNS -11,936 ns) and
8,718,953 um2 of instances (75% of the core with the macros). The global route of the
placement report then stopped in its fourth extra round, and a probe with the layers Metal2 to
Metal5 alone stopped the same way at another place:

::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (499, 144) usage=65535 limit=3100
  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (298, 8) usage=65535 limit=2800

A usage of 65,535 is the full range of a 16-bit counter. The cause inside the router was not
found. The trial was not committed, and the committed scaling of run 41 stays in use for the
first pass to GDS (run 48 onwards), whose global route on run 39's comparable placement had run
its ten rounds to the end (run 44).
