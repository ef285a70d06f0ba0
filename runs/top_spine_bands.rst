.. ------------------------------------------------------------------
.. top_spine_bands.rst
.. Spine units spread and banded, scan bounds
.. ------------------------------------------------------------------

======================================================
Runs 53 to 57: spine units spread and held in bands
======================================================

1 Route stage on run 52
=======================

Run 53 is the route stage on run 52's tree (frozen RTL of commit 32f81df) with commit 85619c1,
which takes the tree's non-default rules off the clock nets before the global route, so that the
router does not spend its rounds on them as in run 50:

::

  [INFO FLW-0962] non-default rule taken off 1006 nets

Its global route went on at two to six minutes a round on run 51's overflowing placement. After
21 of its 30 rounds, an hour and a quarter into the stage, it was stopped, because run 56 (below)
had by then given a placement with a twelfth of the overflow. No figure of run 53 is used.

2 Even spreading (run 54)
=========================

The density probe of run 51's placement (60 um bins, share of the free area) showed the spine as
bands at 98 to 100% with bins at 0 to 20% between them, as in run 41. Run 54 placed the frozen
RTL with the even spreading of the trial of run 47, in which each held unit keeps the placer's
order of its cells on each axis but is spaced evenly over its area, and with the round after the
holds dropped. The page allocator was held in the middle half of the spine, the APB registers in
a 150 um band at the north end, and the register crossing, the stamp unit and the bank arbiter
over the whole spine. The SDC of the functional modes carried the scan bounds of section 5.

The global route of the placement report ran its ten rounds without the GRT-0229 stop of run 47.
Its overflow fell from 93,500 to 56,254, and the spine's share from 25,280 to 6,213 (gcell sums).
What was left was vertical, in a band from x 200 to 2,300 um and y 500 to 1,750 um across the
lanes, the spine and the first macro column. Over the lanes and the macros no vertical layer has
capacity, so that is the spine's vertical demand spilling out. The nets named in the congestion
report for the spine's middle (x 1,092 to 1,572 um, y 700 to 1,500 um) were counted by unit:

::

  11240 top-level buffer nets
   8872 u_page_alloc
   7128 u_reg_sync
   2406 g_port[2].u_write_port
   2355 u_bank_arbiter
   2092 g_port[1].u_write_port
   1568 cfg_bus
   1265 u_stamp_unit

Spread over the whole spine, the register crossing, the stamp unit and the bank arbiter ran their
own nets 2 mm north and south. Run 55 is the tree stage on run 54's placement: after repair the
worst setup slack is -1.26 ns (TNS -94.6 ns) and hold +0.04 ns, against -1.81 ns, -149 ns and
-1.90 ns in run 52.

3 Bands (run 56)
================

Run 56 holds the units that every port shares as compact bands across the spine, each as tall as
its cell area needs at 40% (the page allocator at 45%), since the write ports fill the same rows at
about 26%. The APB registers, the register crossing and the stamp unit lie from the north end
down, and the page allocator and the bank arbiter in the middle, between lanes 1 and 2:

::

  [INFO FLW-0953] apb_regs: 846 cells held in 468 x 143 um
  [INFO FLW-0953] reg_sync: 2400 cells held in 468 x 301 um
  [INFO FLW-0953] stamp_unit: 891 cells held in 468 x 75 um
  [INFO FLW-0953] page_alloc: 7102 cells held in 468 x 695 um
  [INFO FLW-0953] bank_arbiter: 958 cells held in 468 x 55 um

The placement report's ten-round global route then overflows by 7,604:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          722502        316555           43.81%             1 /  5 / 1969
  Metal3          857934        520023           60.61%             4 /  1 / 367
  Metal4          886350        301208           33.98%             1 /  9 / 4736
  Metal5         1908575        594420           31.14%             8 /  2 / 532
  Total          4375361       1732206           39.59%            14 / 17 / 7604

The placement and congestion pictures of run 56 are runs/pictures/deint_top_place.png and
runs/pictures/deint_top_congestion.png (make pictures, from run 56's build folder). The spine
shows the page allocator's band in the middle and the register crossing's band at the north end
as the densest areas.

The figures of the three placements of the frozen RTL are given in the following table, before
repair (the placement stage runs none), at the slow corner with the placement's wire estimates.

=======  ============================  =========  ============  ========  ============
Run      Spine units                   WNS        TNS           Hold      Overflow
=======  ============================  =========  ============  ========  ============
51       scaled clusters               -8.98 ns   -3,900 ns     -0.79 ns  93,500
54       spread over their areas       -4.98 ns   -2,374 ns     -0.82 ns  56,254
56       spread, shared units banded   -4.00 ns   -311 ns       -0.82 ns  7,604
=======  ============================  =========  ============  ========  ============

Run 57 is the tree stage on run 56's placement. Its repair took 98 s (run 55: 638 s) and ends at
a worst setup slack of -0.73 ns, TNS -4.11 ns and hold +0.02 ns, with both corners loaded and the
flow's wire capacitance raised by 12% at the slow corner. In a session of the slow corner alone,
with nominal wire capacitance and propagated clocks, the same database fails on one endpoint,
the reader's link register, by 0.04 ns:

::

  worst slack max -0.04
  -0.04    1 top:link_read_page -> top:reader_link_next

Run 55's database gives -0.45 ns (TNS -1.99 ns) in the same session, on the reader into the page
allocator and the reorderer into the bank arbiter, which are further apart when the shared units
are spread over the whole spine.

Runs 54 and 56 ran in checkouts of their own, with place_units.tcl as sections 2 and 3 describe
(run 56's is that of commit e7e0628 with one comment reworded) and with the SDC as it stood before
the scan bounds were put under the condition of section 5. The floorplan, placement and tree
databases of runs 56 and 57 are bit-identical to those that commit f49b55b builds from synthesis
onwards at four threads.

4 APB address input
===================

Run 52's -0.96 ns on apb_paddr into apb_regs was a placement fault rather than a path of the RTL.
The 1,022 cells of apb_regs lay over 1 mm of the spine (y 1,210 to 2,245 um), and the address
passed five sg13g2_buf_1 fan-out buffers and an sg13g2_a22oi_1 at a slew of 1.38 ns on its way to
the read data register. From run 54 the registers lie in the band under their pins.

5 Scan bounds in the functional modes
=====================================

The kit's scan flops check setup at SCD with no condition on SCE, so with scan_en held at 0 the
functional clocks still timed the chains. In run 52 these gave -1.71 ns (scan_in[16] into the
clk_w synchronizer of the switch) and -1.00 ns (a lockup latch into the clk_w reset synchronizer),
and in narrowband -5.00 and -6.06 ns on the same paths. From commit 5c4b761 the functional SDCs
give setup into SCD half a scan_clk period, as scan_en has, and keep its hold check so that the
flow repairs the shift paths. The chain hops from clk_dp into the other source clock's flops, and
in wideband the clk_n reset synchronizer that ends chain 23 at scan_out, get the crossing bound of
the other asynchronous pairs. Every scan enable is joined to scan_en or tied low by the stitching,
so no scan flop takes SCD while scan_en is 0.

The exceptions apply once the chains are stitched. The early check of the synthesized netlist
first failed on them, since a chain's end at scan_out has no path before stitching:

::

  FAIL  exceptions   2 of 3 items passed, 54 s
          fail paths: 2 of 60 exceptions match no path in any mode: set_max_delay at
          flow/deint_top/wideband.sdc:123, set_false_path at flow/deint_top/wideband.sdc:125

With the exceptions under the same condition as the SCD bound, the early check passes on the
synthesized netlist and on run 54's stitched placement (lock, constrained, sdc and exceptions).
