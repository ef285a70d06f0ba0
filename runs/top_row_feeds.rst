.. ------------------------------------------------------------------
.. top_row_feeds.rst
.. Unit areas after placement, row feeds and the rows' wire demand
.. ------------------------------------------------------------------

====================================================================
Runs 31, 34, 36, 38 and 39: unit areas, row feeds and write selects
====================================================================

Run 31: units back in their areas, feeds from the strips
========================================================

Run 30 still had 558 to 724 nets inside the bank field crossing each macro row
(runs/top_row_crossings.rst). A count of every unit's cells by area on run 30's placement showed
where they came from:

::

  u_page_alloc 8079: spine 121 (2077 um2) field 4730 (85260 um2) east 3228 (66901 um2)
  u_bank_arbiter 1064: spine 540 (4502 um2) field 524 (8684 um2)
  u_reorderer 8771: spine 75 (1769 um2) field 726 (13915 um2) east 7970 (164071 um2)

The page allocator, the bank arbiter and the stamp unit were never held, and the placement's last
round frees the held units, so the page allocator sat in the channels between the write ports and
the reader. A second count by the nets' drivers showed that most crossings were write data
driven from the spine through the repair's buffers, which the repair had placed on each net's
Steiner tree in the middle of the field.

Commit 4aa74e6 adds two steps after the last round (flow/scripts/place_units.tcl, called from
place.tcl as ::after_last_round). Each unit is put back into its area: a unit whose inner 96% of
cells lies inside keeps its places and its strays go to the area's edge, and a unit that spread
further is scaled back in whole. The spine's own units (page allocator, bank arbiter, stamp
unit, APB registers, register crossing, reset synchronizers) get the spine as their area. Then
every net from the spine or the east strip into the row channels gets one sg13g2_buf_4 a row at
the strip's edge in that row's channel, so that its branch runs along the channel.

::

  [INFO FLW-0955] u_page_alloc: 6838 of 6838 cells moved into the area
  [INFO FLW-0955] u_bank_arbiter: 828 of 828 cells moved into the area
  [INFO FLW-0956] 351 nets split into 1557 row feeds
  worst slack max -11.27
  tns max -11039.14
  Design area 8721577 um^2 75% utilization.

The nets inside the field crossing rows 4 to 1 fell from 607, 724, 558 and 575 to 81, 9, 61 and
132, but the report's global route (ten rounds, eight threads) overflowed more than before:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          357638        312449           87.36%             2 / 18 / 66274
  Metal3          626719        873230          139.33%            15 /  3 / 355389
  Metal4          886350        495056           55.85%             3 / 29 / 80901
  Metal5         1063422       1049915           98.73%            16 /  2 / 318394
  Total          2934129       2730650           93.07%            36 / 52 / 820958

The overflow moved from the vertical layers to the horizontal ones. Horizontal demand (Metal3 and
Metal5) rose from 1.32 to 1.92 million gcell edges, above the 1.69 million available, and most
overflowing edges lie over the macros, where only Metal5 runs east and west. Nets spanning the
line x = 3,000 um were counted by row band (a band is a row's channel and the macros above it),
against roughly 970 horizontal tracks a band after the adjustments (about 650 on Metal5 over the
macros, 200 on Metal5 and 120 on Metal3 in the channel):

=========  =======  =======  =======  =======  =======
Run        Band 0   Band 1   Band 2   Band 3   Band 4
=========  =======  =======  =======  =======  =======
30         551      945      717      646      485
31         584      923      655      834      592
=========  =======  =======  =======  =======  =======

The counts hardly changed, but in run 30 much of that demand had gone north and south through the
field on the vertical layers, and in run 31 it all runs along the bands. In band 1 the largest
group was the four write ports' words running under the banks to the east pair select of the row
(296 of 923 nets), then the reorderer's nets to the spine (200, through repair buffers that carry
the reorderer's names) and the bank arbiter (95). The design review's figure of about 460 nets
over a row, against about 630 Metal5 tracks, did not count the write selects' inputs twice.

Run 34 (commit 20149d5) added exits, buffers at a strip's edge for nets from a channel to a strip
at another height (the row merges into the final merge). It was stopped in its repair, since run
31's analysis called for moving the write selects first.

Run 36: write selects at the spine's edge
=========================================

A write select takes the four write ports' words and addresses and passes one word to its two
banks. From commit 0cc20cf each select is held at the spine's east edge in its row's channel
(200 um wide), so only its selected word and address run east, about 75 nets a pair instead of
300.

The report's global route of run 36 (ten rounds, eight threads):

::

  Metal2          357638        316466           88.49%             3 / 19 / 67529
  Metal3          626719        683043          108.99%            15 /  2 / 165964
  Metal4          886350        522952           59.00%             2 / 30 / 94469
  Metal5         1063422        868869           81.71%            20 /  2 / 138614
  Total          2934129       2391330           81.50%            40 / 53 / 466576

The nets spanning x = 3,000 um fell to 297, 645, 412, 527 and 347 in bands 0 to 4, and those
inside the field crossing a row to 17, 8, 12 and 51. The overflow fell back to run 30's level,
but now lies elsewhere.

Run 38: global-route capacity of the top
========================================

The overflowing edges of run 36 were sorted by area and by the nets on them (the report lists
its first 20,000 edges). Three groups stand out: vertical edges in the spine, mostly the write
ports' own nets and the page allocator's; horizontal edges over the macros, where the nets between
the spine and the east strip (reorderer, page allocator, stamp unit, bank arbiter) exceed Metal5;
and vertical edges over the lanes, which have no vertical capacity, taken by the lanes'
configuration nets (lane_seed, lane_timeout, lane_scale) on their way from the register
crossing at the spine's north end. The flow cut Metal2 to 35% and Metal3 to 50% of their tracks
for the router's sake, so run 38 routed run 36's placement again with 0.30 on both:

::

  Metal2          722502        479194           66.32%             2 / 21 / 50630
  Metal3          857934        785550           91.56%            17 /  3 / 117466
  Metal4          886350        423801           47.81%             3 / 22 / 45714
  Metal5         1063422        754657           70.96%            18 /  2 / 80490
  Total          3530208       2443202           69.21%            40 / 48 / 294300

The top takes these adjustments from commit fbc23d3; the lane keeps its own.

Run 39: placement of the RTL of commit 18a2b07
==============================================

The RTL of commit 18a2b07 (write port, see runs/top_clock_trunk.rst, run 37) was synthesized,
floorplanned and placed with the flow of commit fbc23d3:

::

  [INFO FLW-0956] 656 nets split into 721 row feeds and exits
  worst slack max -16.84
  tns max -6200.77
  Design area 8714002 um^2 75% utilization.
  Total          3530208       2423575           68.65%            50 / 46 / 286129

The overflow figures of runs 22 to 39 are compared in the following table.

=====  ============================================  ==========  ==========  ==========
Run    Change                                        Vertical    Horizontal  Total
=====  ============================================  ==========  ==========  ==========
22     timing-driven buffers kept                    219,429     315,987     535,416
30     no buffers kept                               180,285     281,842     462,127
31     units back in their areas, row feeds          147,175     673,783     820,958
36     write selects at the spine                    161,998     304,578     466,576
38     run 36, Metal2 and Metal3 at 0.30             96,344      197,956     294,300
39     RTL of commit 18a2b07, flow of fbc23d3        115,067     171,062     286,129
=====  ============================================  ==========  ==========  ==========

Vertical is the overflow on Metal2 and Metal4, horizontal on Metal3 and Metal5. The top is not
routable yet. What is left is a
matter of capacity in the spine, which holds the write ports, the page allocator, the stamp unit,
the arbiter and the register crossing in 480 um, and of the horizontal traffic between the spine and
the east strip. Next steps: a wider spine or the page allocator's link table in the east strip
beside the reader, the lanes' configuration registers beside their lanes, and the nets between the
spine and the east strip spread evenly over the five bands.

Not run: any detailed route of the top.
