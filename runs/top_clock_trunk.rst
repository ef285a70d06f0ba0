.. ------------------------------------------------------------------
.. top_clock_trunk.rst
.. Top clock trunk, regional taps and their balance
.. ------------------------------------------------------------------

====================================================================
Runs 32, 33, 35, 37, 40 and 42: the top's clock trunk and its taps
====================================================================

Run 32: trunk and taps on run 30's placement
============================================

Run 24 left the top's own registers at 5.30 to 6.93 ns behind an H-tree of 23 stages of
sg13g2_buf_8 (runs/top_clock_root.rst). From commit 20149d5, flow/scripts/cts_top.tcl splits the
sinks on the root buffer by the floorplan into the spine's four lane slices, the channel segment
under each bank and the east strip's five rows, with one tap for the registers and banks and one
for the clock gates of each region. A tap is a sg13g2_buf_16 at the middle of its pins, fed by a
chain of sg13g2_buf_16 from the root buffer along the spine and then east along its row's
channel, through sector buffers of at most eight chains each. The tree builder builds only the
taps' nets and the gates' nets below them. flow/scripts/cts_taps.tcl (after the tree) gives every
tap that is early against the latest one delay cells ahead of it, one a round, and treats the
lanes as one more group at their clock pins' arrival plus the lane view's latest insertion
(1.93 ns). Run 32 built trees only (CTS_TREE_ONLY=1) on run 30's placement at three threads.

With the platform's clock wire estimate (2.5 ohm/um) and a repeater every 500 um, the taps met at
6.17 to 6.55 ns. The unbalanced tree showed where the time went:

::

     3    0.217    0.485    1.530 ^ u_clk_switch/u_test_mux/Y (sg13g2_nand2_2)
     6    0.104    0.337    1.867 ^ clkbuf_tree54019/X (sg13g2_buf_16)
     8    0.356    0.178    2.045 ^ clkbuf_sector54256/X (sg13g2_buf_16)
     1    0.090    0.349    2.394 ^ trunk_east0_gate54028/X (sg13g2_buf_16)
     1    0.090    0.217    2.612 ^ trunk_east0_gate54027/X (sg13g2_buf_16)
   ...
     1    0.123    0.268    4.168 ^ tap_east0_gate54020/X (sg13g2_buf_16)
     2    0.027    0.299    4.467 ^ clkbuf_0_tap_east0_gate_net54020/X (sg13g2_buf_8)
   ...
     1    0.009    0.374    5.313 ^ u_store_reader/_219_/GCLK (sg13g2_slgcp_1)
   ...
                   0.105    6.293 ^ u_store_reader/issue_pls[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)

The switch's last stage drove 0.217 pF, most of it the wire to the forwarded clock's port buffer
at the east edge, the builder put four levels of sg13g2_buf_8 between a tap and six clock gates,
and each 500 um of trunk took 0.21 ns with the platform's wire estimate. Three changes followed:
the port buffer gets a chain of its own, the builder's subtrees take 200 um between buffers
(CTS_BUF_DISTANCE, passed in flow.mk), and the tree is estimated with Metal4's resistance
(0.63 ohm/um), the layers that the trunk's long wires take. With these the taps met at 4.78 to
4.95 ns, against 5.17 to 5.46 ns with the stock 100 um between buffers.

Run 33: clock gates
===================

Below a gated tap, a gate with few registers has a shallower subtree than one with many, and
the spine's gated registers spread from 3.9 to 4.9 ns in run 32. cts_taps.tcl also gives each
early gate delay cells ahead of its clock pin, one a round. On run 30's placement the top's
registers came to 4.69 to 5.06 ns (2nd to 98th percentile) and 5.54 ns at most, and the lanes'
registers to 4.29 to 4.82 ns. The gates overshot, since a delay cell's slow edge also slows the
gate behind it.

Run 35: run 31's placement
==========================

The full tree stage of commit 20149d5 on run 31's placement (four threads) reached 5.36 ns at the
latest tap in the first round, the store reader's gated tap in the east strip, and balanced to
5.49 ns. The timing repair after the tree left -7.40 ns (TNS -8,484 ns) on a path inside the
write port of lane 2 (held_valid through the page table lookup into the queue slot address, 16 ns
of logic with long strings of sg13g2_buf_1), and -3.00 ns of hold at scan_out[23] from the clk_n
reset synchronizer, which the wideband constraints time against clk_dp (signoff/pending,
deint_top:constrained).

Three more trees only, on the same placement, then took the latest tap down:

- clk_w and clk_n get a chain of their own from the north edge to a sg13g2_buf_16 beside the
  switch. The builder had made each a tree of three levels to the switch and to clk_w's test mux,
  which the placement had put at the spine's south end (0.85 ns to the switch's gate). The
  placement now keeps the test muxes and the reset synchronizers of clk_w and clk_n with the
  switch (commit 0cc20cf).
- A repeater every 900 um, 0.25 ns a millimetre against 0.32 ns at 500 um.
- Each round of delay cells is legalized before it is measured, and a gate whose registers went
  past the target gives back its last delay cell (commits 0cc20cf and ec8cc19).

The latest tap of the first round came to 4.89 ns, and the arrivals after the balance, at the slow
corner with the placement's estimated wires, are compared with run 24 in the following table.

=================================  ===============  ======================
Sinks                              Run 24 (ns)      Run 35, last tree (ns)
=================================  ===============  ======================
clk_w to switch output             1.36             1.40
lanes' clock pins                  2.84 to 2.95     2.96 to 2.99
lanes' registers                   4.28 to 4.88     4.40 to 4.92
top registers, 2nd to 98th pct.    5.50 to 6.84     4.55 to 4.90
top registers, all                 5.30 to 6.93     4.55 to 5.10
=================================  ===============  ======================

The spread over all clk_dp registers, lanes included, is 0.70 ns and the latest arrival 5.10 ns,
which are the specification's limits, on estimates before routing.

Run 37: run 36's placement
==========================

Run 37 is the full tree stage of commit ec8cc19 (four threads) on run 36's placement, in which
the test muxes and reset synchronizers of clk_w and clk_n sit with the switch. The latest tap of
the first round came at 4.56 ns, and after the balance:

::

  [INFO FLW-0991] round 1: 40 groups, latest 2.28 to 4.56 ns, lanes 4.20 ns
  [INFO FLW-0996] 18 gates past the target give back a delay cell
  worst slack max -6.23
  worst slack min -1.72
  tns max -7139.92

=================================  ==================  ==================
Sinks                              Tree (ns)           After repair (ns)
=================================  ==================  ==================
lanes' clock pins                  2.75 to 2.79        2.72 to 2.76
lanes' registers                   4.19 to 4.72        4.16 to 4.69
top registers, 2nd to 98th pct.    4.43 to 4.76        4.40 to 4.80
top registers, all                 4.43 to 4.88        4.40 to 4.91
=================================  ==================  ==================

The spread over every clk_dp register is 0.69 ns on the tree and 0.75 ns after the repair, whose
buffers and legalization moved some leaves, with the latest arrival at 4.88 and 4.91 ns. The
worst setup path after the repair is again inside a write port (page table lookup into the queue
slot), which is a matter of the RTL, not of the tree. Commit 18a2b07 takes the page of a pushed
word from a table read of its own, since a mapped word is pushed only when the shared read port
serves that page; the bench passes unchanged (16 of 16 items, release_cycles 21).

Run 40: the RTL of commit 18a2b07
=================================

The tree stage of commit fbc23d3 (three threads) on run 39's placement:

::

  [INFO FLW-0991] round 1: 41 groups, latest 2.26 to 4.20 ns, lanes 4.20 ns
  [INFO FLW-0996] 19 gates past the target give back a delay cell
  worst slack max -6.57
  worst slack min -1.41
  tns max -6116.76

After the repair the lanes' registers lie at 3.66 to 4.20 ns and the top's at 3.93 to 4.29 ns (2nd
to 98th percentile) and 4.53 ns at most, so the spread is 0.87 ns, over the specification's
0.7 ns, with the latest arrival well inside 5.1 ns. The first round's latest tap was the lanes
themselves, so the balance target is set by the lane branch and the top's gated registers
overshoot it. The worst path moved within the write port, from held_valid through the same read
port's priority logic into the register of the page offered back (return_page), 15.7 ns of logic
at the slow corner. The read port serves links, returns and words in one cycle from a lookup that
itself depends on the word.

Run 42: the RTL of commit 911c6ae
=================================

Commit 911c6ae indexes an allocation's table write and neighbour reads with the held word's page
(an answered request always belongs to the held word, which the port's assertions hold), and a
cycle with neither links nor returns reads the return index, whose read nothing takes. The RTL was
synthesized and placed again (run 41) and its tree stage run at eight threads (run 42):

::

  [INFO FLW-0991] round 1: 40 groups, latest 2.20 to 4.22 ns, lanes 4.19 ns
  worst slack max -6.03
  worst slack min -1.39
  tns max -3915.39

The worst slack moved from -6.57 to -6.03 ns and the TNS from -6,117 to -3,915 ns. The worst path
is now the page return's own lookup, from return_prior_index through the held-back pages, the
priority pick of the next page to return and the 32-entry table read into service_page, 14.5 ns of
logic at the slow corner. That lookup needs a pipeline stage of its own, which is RTL work left
open. After the repair the lanes' registers lie at 3.86 to 4.38 ns and the top's at 4.14 to 4.55
ns (2nd to 98th percentile) and 4.85 ns at most, so the spread is 0.99 ns over all registers and
0.69 ns without the top's latest 2%. The balance rests on
Metal4 wires for the trunk, which the global route does not yet hold to, so it has to be measured
again once the top is routed.

Not run: these trees in narrowband, at the fast corner, or with routed parasitics. The registers'
figures come from a script outside the flow that reads the arrivals at every register clock pin,
the same way as checks/sta/clock_tree.tcl, on the tree's database without the timing repair.
