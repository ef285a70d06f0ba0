.. ------------------------------------------------------------------
.. top_first_pass.rst
.. First pass of the top from synthesis to routing
.. ------------------------------------------------------------------

=============================================================
Runs 48 to 50: the top's first pass on the RTL of commit 0406f0f
=============================================================

1 RTL and synthesis
===================

The worst groups of run 42's tree-stage database were taken into the RTL before this pass: the
write port's page return pick is made a cycle ahead and its page table has a second read port,
the page allocator searches for a free page in two registered steps, the stamp unit keeps its
counter one ahead, the reorderer registers the write ports' finish and remove reports on arrival,
the decoder port lands every beat in a five-entry buffer so that dec_ready reaches 6 endpoints
instead of 283, and the reader's link read passes a register each way (commits 75f6757 and
0406f0f). The bench passes with release_cycles 23 against 24 (21 before) and frame_cycles 2,025.

The top's own logic grew from 37,089 to 41,872 cells, buffers and ties aside, against the size
check's 39,000:

::

  fail cells: 41872 cells (at most 39000), buffers and ties aside; 26000 planned

2 Placement and clock tree
==========================

Run 48 placed the top with the committed flow (units held by scaling, rows fed from the strips)
at eight threads. Before repair the placement gave a worst slack of -8.87 ns (TNS -6,818 ns),
against -9.36 ns (TNS -10,648 ns) in run 41 with the RTL of commit 911c6ae.

The tree stage of run 48 then stripped the whole tree. flow/scripts/cts_taps.tcl gives a clock
gate that ends up late its last delay cell back, and passed 16 such cells to remove_buffers by
their database names. Inside the write ports those names carry escaped brackets, which the timer
does not find, and remove_buffers with no cells removes every buffer of the design:

::

  [WARNING STA-0349] instance 'g_port\\[0\\].u_write_port/tapdelay_177_53011' not found.
  ...
  [INFO RSZ-0026] Removed 16276 buffers.
  Clock clk_dp
   102.83 source latency u_reorderer/record_stamp[3][48]$_DFFE_PP_/CLK ^

The switch's output stage was left driving 3,724 clock pins. From commit d76ab70 the delay cells
are found through their output pins, and the stage stops unless every one is found. Run 49 is the
tree stage again on run 48's placement. Its tree and repair gave the figures in the following
table, with run 42 for comparison (slow corner, placement wire estimates).

=======  ==================  ==================  ============  ============
Run      WNS before repair   WNS after repair    TNS after     Hold after
=======  ==================  ==================  ============  ============
42       n/a                 -6.03 ns            -3,915 ns     -1.39 ns
49       -13.45 ns           -2.68 ns            -990 ns       -1.48 ns
=======  ==================  ==================  ============  ============

The failing endpoints of run 49's database were grouped by start and end unit in a session of
its own (slow corner alone, without the flow's 12% wire-capacitance scaling, so -2.33 ns against
the stage's -2.68 ns):

::

  -2.33    1 scan_lockup_3 -> u_reset_sync_w
  -1.99    5 u_reorderer -> g_port[*].u_write_port
  -1.87   84 g_port[*].u_write_port -> g_port[*].u_write_port
  -1.68    1 port:scan_in -> u_clk_switch
  -1.47  200 u_reorderer -> u_reorderer
  -1.31   16 u_apb_regs -> u_reg_sync
  -1.17   19 u_reg_sync -> u_stamp_unit
  -1.13   36 u_lane* -> g_port[*].u_write_port
  -1.01    1 u_reset_sync_n -> port:scan_out

The write ports' own paths, the page allocator and the decoder port, which set runs 37 to 42, are
no longer first. The worst path is a scan lockup latch into the clk_w reset synchronizer in
wideband, a path of the scan chains that the functional modes do not bound yet (listed in
signoff/pending), followed by the reorderer's finish_taken into the write port, which passes
nine cells in the port after its register.

3 Global route
==============

Run 48's placement was given the same ten-round global route as run 44, with the layers of commit
40e7e5d, at four threads:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          722502        454901           62.96%             2 / 18 / 64484
  Metal3          857934        709695           82.72%            17 /  2 / 29746
  Metal4          886350        497502           56.13%             2 / 20 / 96501
  Metal5         1908575       1070326           56.08%            19 /  3 / 44727
  Total          4375361       2732424           62.45%            40 / 43 / 235458

The overflow is larger than run 44's 129,457 on run 39's placement, which held 4,783 fewer cells of
the top's own logic. Summed from the congestion report by region (gcell overflow, horizontal and
vertical), the spine holds half of it and spills into the east end of the lanes, and the rest lies
over the macros, where nets cross a macro row north or south:

=============  ==========  ========
Region         Horizontal  Vertical
=============  ==========  ========
spine          13,991      19,888
macro rows     6,700       7,290
lanes          5,040       7,918
row channels   2,641       335
east strip     2,116       752
=============  ==========  ========

The placement report of run 48 (make pictures: runs/pictures/deint_top_place.png and
runs/pictures/deint_top_congestion.png, which now show run 56) gave 235,743 after its own ten rounds. Its density picture
shows why the spine overflows: each held unit was scaled into its area as the wedge that the first
round left, so the spine holds packed wedges with empty space between them, as in run 41. Spreading
the units (runs/top_placement_density.rst) is the cause to take up again, once the router's stop
on that placement is understood.

Run 50 is the route stage on run 49's tree, with the first pass's settings (overflow and markers
allowed, 20 detailed-route rounds). Its global route did not converge. After 30 rounds the router
took the clock nets' non-default rules away in turns and started again, 30 rounds a turn:

::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_port\[1\].u_write_port\/_2960_

By 08:58, an hour and three quarters into the stage, 218 clock nets had lost their rule and a
third turn was running, so the stage was left to run and the top has no detailed route, no GDS and
no sign-off run from this pass. The next pass needs fewer cells and wires in the spine first (the
size check's 39,000 cells), and the tree stage should build the clock nets without non-default
rules, or with the router's capacity for them, so that the global route does not spend its turns
on them.

4 RTL changes after run 49
==========================

Run 49's groups and the size check were taken into the RTL again (commits 68337ff and 32f81df).
The write port registers finish_taken on arrival, holds every taken word in a register before it
is handled, and reads its page table through one port addressed from a register. The arbiter ranks
the stamps in two registered steps. The stamp unit selects its preset after the incrementer, the
register crossing clears its counters as the last select, the decoder port reads its beat buffer
one-hot, and the reorderer picks its free entry a cycle ahead. The synthesis probes of these
commits (slow corner, 10 fF a net where stated, no placement) give the following arrivals.

==================================  ===========  ===========
Path                                Before       After
==================================  ===========  ===========
finish_taken into the write port    3.51 ns      register
wr_index into the write port        5.12 ns      1.24 ns
write port, own paths               5.54 ns      4.88 ns
frame_stamp into the arbiter        3.98 ns      2.13 ns
stamp_load into the stamp counter   4.46 ns      0.72 ns
xfer_addr into event_count          4.71 ns      2.79 ns
reorderer, own paths                5.02 ns      4.19 ns
==================================  ===========  ===========

The bench on the merge of both passes with release_cycles 24, exactly the specification's limit
(23 before, because the write port now queues a word the cycle after it is taken), frame_cycles
2,025 and switch_ns 38.3. No placement or clock tree has been run on this RTL, so none of these
figures is a placed slack.

Run 51 placed the RTL of commit 32f81df with the same flow. Before repair, which the placement
stage does not run, its figures compare with run 48's as the following table shows.

=======  =========  ============  ========  =================
Run      WNS        TNS           Hold      Instances
=======  =========  ============  ========  =================
48       -8.87 ns   -6,818 ns     -0.82 ns  8,772,800 um2
51       -8.98 ns   -3,900 ns     -0.79 ns  8,712,404 um2
=======  =========  ============  ========  =================

Its worst path before repair is the bank grant coming back to a write port: from the arbiter's
odd_cycle register through the grant logic and a chain of unsized sg13g2_buf_1 fan-out buffers
into the port's queue count (current_count), 8.2 ns of it before the port. Run 52 is the tree stage on run 51's placement. The tap groups' latest registers came within 4.38
to 4.51 ns and the lanes at 4.51 ns after balancing, and after the repair the worst setup slack is
-1.81 ns (TNS -149 ns) and the hold slack -1.90 ns with both corners loaded. Grouped as for run 49,
35 endpoints fail:

::

    -1.71    1 port:scan_in -> u_clk_switch
    -1.00    1 scan_lockup_3 -> u_reset_sync_w
    -0.96    9 port:apb_paddr -> u_apb_regs
    -0.36    1 u_reset_sync_n -> port:scan_out
    -0.13    2 u_reorderer -> u_reorderer
    -0.12    5 g_port[*].u_write_port -> g_port[*].u_write_port
    -0.04   16 port:rst_n -> u_reorderer

The clk_dp paths between the top's units are within 0.13 ns. What is left is the scan chains'
paths in the functional modes, which the SDC does not bound yet (signoff/pending,
deint_top:constrained), and the APB address input against its 10 ns budget inside apb_regs. 
The same ten-round global route as for run 48, on run 51's placement, overflows far less, since the
frozen RTL has 5,552 fewer cells and shorter wires out of the write ports:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          722502        361560           50.04%             1 / 13 / 25779
  Metal3          857934        622379           72.54%            10 /  2 / 7866
  Metal4          886350        388076           43.78%             1 / 20 / 47706
  Metal5         1908575        873982           45.79%            12 /  3 / 12149
  Total          4375361       2245997           51.33%            24 / 38 / 93500

The route stage has not been run on run 52's tree.
