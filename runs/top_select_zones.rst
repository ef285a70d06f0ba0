.. ------------------------------------------------------------------
.. top_select_zones.rst
.. Page allocator band and the write select zones
.. ------------------------------------------------------------------

=================================================
Run 97: the page allocator kept off the selects
=================================================

Every patch on the routed top that put a cell into the spine near quad 2's write selects was
legalized far away or stalled the router there (runs 87, 90 and 93). Run 97 is a trial of a
placement change against that window, judged at placement, after the clock tree and in the route
stage. It was not committed.

1 What fills the window
=======================

The cell area was summed by a short OpenROAD script over each row's write select zone, the
east 200 um of the spine in the row's channel (x 1,686 to 1,886 um), and over 50 um bins of the
spine. On run 73's databases and run 95's final one:

::

  zone                  3_place   4_cts   6_final (run 95)
  q0 write selects       0.55      0.57    0.63
  q1 write selects       0.76      0.82    0.86
  q2 write selects       0.84      0.94    0.96
  q3 write selects       0.70      0.76    0.86
  q4 write selects       0.70      0.72    0.86
  spine bins over 0.85   40        55      70    (of 720)

The page allocator (155,109 um2 of cells at placement) is held at 30% in a band across the whole
spine width, 682 um tall around lane 1's lower edge, so quads 1 and 2's select zones hold the
page allocator, write port 1 or 2, the two write selects and the row feed buffers at the spine's
east edge together. Quads 3 and 4 lie below the band, at 0.70 after placement, and rise to 0.86
by run 95's final database.

2 Trial
=======

The band was made to end 200 um short of the spine's east edge, with its height taken for 30% over
the narrower width (588 by 828 um). flow/scripts/place_units.tcl, in its page allocator band:

::

  set select_x0 [expr {$spine_x1 - [um 200.0]}]
  set height [band_height {^u_page_alloc/} 0.30 [expr {$select_x0 - $spine_x0}]]
  ...
  hold_in page_alloc {^u_page_alloc/} [list $spine_x0 $band_y0 $select_x0 [expr {$band_y0 + $height}]]

Run 97 placed the top from run 73's floorplan with that change (commit 143519d otherwise, eight
threads), then ran the tree and route stages of that commit.

3 Results
=========

The figures against run 73, whose stages ran the same scripts but for the change:

::

  item                                   run 73          run 97
  q1 / q2 select zones, 3_place          0.76 / 0.84     0.33 / 0.54
  q1 / q2 select zones, 4_cts            0.82 / 0.94     0.34 / 0.57
  spine bins over 0.85, 4_cts            55              53
  global-route overflow, placement       352             331
  setup WNS / TNS after the tree         -0.70 / -11.09  -0.67 / -27.07 ns
  route stage, global-route overflow     264             257
  route stage, setup after its repair    +0.002 ns       -0.525 ns (3 endpoints)
  detailed route, round 0               47,899          47,599
  detailed route, round 2                12,406          13,510
  detailed route, round 5                998             2,042
  detailed route, round 9                520             949

The select zones came down to half, but the route stage's repair ended 0.525 ns short on the page
allocator's own paths (u_page_alloc/used[144] at its D pin), whose band is now 146 um taller, and
the detailed router cleared its markers more slowly than run 73's from the third round on (949
against 520 after round 9). The markers of the route stage therefore do not come from the select
zones' density at placement, and the page allocator's taller band added wire of its own. Run 97 was
stopped after round 9, and the change was not taken.

What was not done: the markers were not located by window in either run, and the select zones'
density after the timing ECO and patches was not measured on run 97, which did not reach them.
