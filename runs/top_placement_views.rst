.. ------------------------------------------------------------------
.. top_placement_views.rst
.. Top placement with lane views clocked ideally
.. ------------------------------------------------------------------

=========================================================
Run 6: top placement with the lane views clocked ideally
=========================================================

Run 5 failed at the lane pins because the lane's timing view came from a placed lane without a clock
tree, so the view carried the lane's unbuffered clock net, several nanoseconds, as insertion delay.
Commit dfe8bbf drops the clock-tree arcs from each corner's view, so that the lane's registers are
clocked ideally like the top's until the lane has its own tree. The RTL is that of commit 0c07261, which adds the test muxes at the clock roots; everything else is
as in run 5.

::

  Design area 8783266 um^2 83% utilization.
  worst slack max -3.87
  worst slack min 0.12
  tns max -5671.60

The lane pins no longer appear among the worst paths. The worst path now runs from a lane's
wr_index output through its write port's page lookup, the page allocator's round-robin grant and
back into another write port's wr_ready register:

::

  u_lane3/wr_index[7] (deint_lane)                     0.814
  g_port[3].u_write_port/...                           6.394
  u_page_alloc/...                                     8.214
  g_port[1].u_write_port/wr_ready$_DFF_PN0_/D         13.247
  slack                                               -3.872

So the allocation request and grant are combinational across three units and four lanes, and the
many endpoints of the TNS are the head registers of the write ports behind the same cone. The fix is
in the RTL: register the page request in the write port and the grant in page_alloc, so that each
cycle crosses one unit, at the price of a cycle of page latency that the queue already absorbs.

============================  ========  ========
Figure                        Run 5     Run 6
============================  ========  ========
WNS, setup (ns)               -4.32     -3.87
TNS, setup (ns)               -385.39   -5671.60
worst hold (ns)               -7.26     +0.12
============================  ========  ========

TNS grew because the paths that the lane pins had hidden now show. Not run: clock tree, routing and
sign-off timing.
