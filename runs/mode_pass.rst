.. ------------------------------------------------------------------
.. mode_pass.rst
.. The mode pass on run 108's route
.. ------------------------------------------------------------------

=============================================
Runs 111 and 112: the mode pass
=============================================

Run 108's top missed four figures that run 98 had met: setup in wideband (-0.096 ns at
u_page_alloc/used[0]), the removal of presetn at its pclk synchronizer in shift mode (-0.183 ns
slow), one write select's load (307.5 fF against 300 fF) and clk_dp's shortest phase at the
farthest lane sink (4.886 ns). The RTL stays as it is. Every repair is made by one new ECO pass, the
mode pass (flow/scripts/eco_modes.tcl, make top-modes), on the seventh patch's route of run 108,
and the finish reads it. Both runs are make top-modes and make top-gds in run 108's build folder at
eight threads.

1 Causes
========

The causes were read from run 108's final layout and its extraction:

- Every pass before the mode pass repairs with the flow's constraints, which time wideband with
  the scan controls left free. Shift mode was never repaired. In shift mode scan_clk reaches the
  pclk reset synchronizers through pclk's test mux and root delay chain, 0.5 ns after the mean
  arrival against which rst_n and presetn are timed.
- The used registers of the page allocator capture at 4.12 ns and the search registers launch at
  4.63 ns, from two taps of the spine. Each patch pass repaired the data path on its estimate and
  the route took it back. The seventh pass's log shows how: one resize and seven pin swaps moved
  its worst slack from -0.100 to +0.118 ns. A net that a repair touches loses its extraction and is
  estimated again, and the nets of the worst path are those whose route was longest, so their new
  estimate is short. The route of the crowded allocator then gave them their length back.
- Each lane's clock gate (sg13g2_slgcp_1) drove the lane's clock pin through 111 fF of wire with
  a 0.70 ns rising slew, and its rise came 0.10 ns later than its fall:

  ::

    u_clk_switch/u_test_mux/Y           rise 1.073  fall 6.092   high phase 5.019 ns
    clkbuf_lanes_north51397/X           rise 1.840  fall 6.876   high phase 5.036 ns
    u_clock_gate_lane0/u_icg/GCLK       rise 2.500  fall 7.433   high phase 4.933 ns

- The write select's sg13g2_mux4_1 has no stronger size, and the patch passes took only loads
  within 4% of a limit on their estimate.
- clk_dp_out's port buffer was a sg13g2_buf_1 on 79 fF.

2 The pass
==========

The helper that sets the port budgets refers each mode's budgets to a register's clock pin and
refuses a second mode's budgets on the same ports, so one OpenROAD session cannot hold the three
modes. The pass therefore runs one session per mode in turn (wideband, narrowband, shift), each on
the seventh pass's extraction with new nets estimated, and the shift session then routes every net
that any session changed. The wideband session also makes the clock edits:

- Two buffers beside each lane clock gate drive the wire to the lane (a sg13g2_dlygate4sd2_1 and a
  sg13g2_buf_16 in run 112), chosen to keep the lane pin's rising arrival.
- clk_dp_out's port buffer becomes a sg13g2_buf_8 (5.063 to 4.787 ns on the estimate).
- A register under 0.15 ns of setup slack gets a delay cell on its own clock pin when the paths
  that it launches and its hold keep their margins. Six used registers took one (used[0]: a
  sg13g2_dlygate4sd2_1, +0.283 ns of clock, setup -0.096 to +0.160 ns).
- The setup repair leaves out pin swaps, and a driver within 2% of its load limit is sized up or
  buffered (the mux4 of run 108's miss got a sg13g2_buf_4).
- Reset pins are repaired to 0.15 ns of removal slack, other hold endpoints to 0.05 ns.
- Unchanged cells are locked while the new and resized ones are legalized.

3 Run 111
=========

Run 111 was the first version of the pass (commit 04a50bd), with a single sg13g2_buf_8 after each
lane clock gate and a 10% load margin. Its first routing session left 41 nets unrouted, the new
nets of the wideband and narrowband sessions, since the incremental global route gave them no
guides. The session was started again with a whole global route after the incremental one, which
the pass now runs, and then routed them with 0 markers. The finish and the own checks gave:

::

  6_final          setup -0.089 ns at u_bank_q4_k3 A_DIN[19], max slew 3.00 ns (limit 2.51)
  net53036         0.234 pF in run 108, 0.453 pF after the pass's route
  CLOCKS FAIL wideband slow: clk_dp skew 0.928 ns (max 0.7), clk_dp_out +0.209 ns
  FLAT FAIL shift slow: hold -0.050 ns, rst_n to u_reset_sync_p/first_stage (removal)
  SWITCH: shortest phase 4.956 ns at the farthest lane sink, 4.965 ns at the switch output (slow)

The 10% margin sized 24 drivers, and the legalizer shifted their neighbours, so 153 nets went to
the route again, and two feeds of the write selects came back at twice their length. The single
buffer gave a 5.000 ns high phase at the lane pins but clocked the lanes 0.29 ns earlier, which
took clk_dp's skew over its limit. rst_n's removal at the pclk synchronizer lost 0.10 ns to its
route after the shift session had met 0.05 ns on it. Commits 8e5ccfe and e6b1e2b lock the unchanged
cells, take the load margin to 2%, add the slower first stage to the lane buffers and give reset
pins their 0.15 ns margin.

4 Run 112
=========

Run 112 ran the pass of commit e6b1e2b from the extraction of the seventh pass again. The sessions
gave:

::

  wideband     19 new, resized or moved cells, 33 changed nets; setup -0.096 to +0.151 ns (estimate)
  narrowband   54 hold buffers, 141 changed nets in all
  shift        45 hold buffers, 3 reset pins with a delay cell, 235 changed nets in all
  route        235 unrouted nets with guides, 0 without; 0 router markers
  antennas     2 nets repaired, 0 left
  6_final      setup +0.154 ns, hold +0.214 ns slow and +0.051 ns fast (flow constraints)

The narrowband session's worst hold endpoints before its repair were symbol inputs at the lane
pins (-0.32 ns at u_lane0/sym_sof), where run 108 met hold and the wideband session saw no miss.
The cause is inferred, not traced: those sessions read the lane clock gates' old extraction, 111 fF,
on what is now the gate's short net to its first buffer, and so saw the lanes about 0.3 ns late.
Their 99 hold buffers were not taken out, and the pass does not yet rename such a net so that the
old extraction no longer matches it.

5 Run 112: the project's own checks
===================================

The own checks (make check-flat check-clocks check-lane-util check-scan check-reset4 check-switch)
read a copy of run 112's final database, netlist, SPEF and GDS:

::

  FLAT PASS wideband slow: setup WNS 0.098 ns, hold WNS 0.185 ns
  FLAT PASS narrowband slow: setup WNS 1.615 ns, hold WNS 0.185 ns
  FLAT PASS shift slow: setup WNS 14.110 ns, hold WNS 0.185 ns
  FLAT PASS wideband fast / narrowband fast / shift fast: hold WNS 0.051 ns
  CLOCKS PASS wideband slow: clk_dp skew 0.642 ns, insertion 4.993 ns from clk_w, pclk skew 0.109 ns,
    insertion 4.236 ns, clk_dp_out 4.809 ns, +0.128 ns from the mean of 258 port registers (4.681)
  CLOCKS PASS narrowband slow: insertion 4.937 ns from clk_n, clk_dp_out +0.128 ns (4.625)
  CLOCKS PASS wideband fast / narrowband fast: clk_dp skew 0.385 ns, clk_dp_out +0.015 ns
  SCAN PASS deint_top: 24 chains of 671 to 1259 flops, 20806 of 20806 flops
  RESET4 PASS deint_top, deint_lane; LANE UTILIZATION PASS 63.13%
  SWITCH FAIL: switch_ns 38.3 from pready, shortest phase 4.965 / 4.996 / 4.998 ns at the switch
    output, 4.789 / 4.994 / 4.986 ns at the farthest top sink and 4.967 / 4.978 / 4.951 ns at the
    farthest lane sink (slow / typ / fast)

The table compares the figures with run 108's.

=============================================  ===============  ===============
Figure                                         Run 108          Run 112
=============================================  ===============  ===============
setup, wideband, slow                          -0.096 ns        +0.098 ns
removal and hold, shift, slow and fast         -0.183, -0.080   +0.185, +0.051
hold, wideband and narrowband, fast            +0.048 ns        +0.051 ns
clk_dp_out from the port registers' mean       +0.349 ns        +0.128 ns
clk_dp skew and insertion, slow                0.607, 4.965 ns  0.642, 4.993 ns
shortest phase, farthest lane sink, slow       4.886 ns         4.967 ns
shortest phase, farthest top sink, slow        4.988 ns         4.789 ns
=============================================  ===============  ===============

The top sink's phase is new and worse. The latest top clock pin is now u_page_alloc/used[38],
behind the sg13g2_dlygate4sd2_1 that the useful skew put on it (rise 5.056 ns, fall 10.239 ns in
the check's timing session). The delay cell falls slower than it rises, so that register's low
phase is 4.789 ns. The skew and insertion figures are within their limits but worse than run 108's,
by 0.035 and 0.028 ns. The delay cells of the useful skew should have been chosen, like the lane
clock buffers, for their effect on the phase.

6 Run 112: the sign-off runs
============================

`signoff run signoff/deint_top.toml -j 6 --record` on commit e6b1e2b read run 112's final database,
with the pending list of run 108. It passed 28 checks, DRC (4,235 s with the kit's deck), LVS,
antenna, routing, grid, IR drop, clocks (21 of 21), gatesim (24 of 24), mutants, coverage and power
(113.71 mW) among them. It failed slack, electrical and record, each because its row in
signoff/pending had nothing left failing under it, which the command reports as a failure of the
row. A second run of slack and electrical alone, with those two rows taken out, passed both:

::

  PASS  electrical   28 of 28 items passed
  PASS  slack        63 of 63 items passed
  figures: setup_slack_ns=0.153999 hold_slack_ns=0.050673
  SIGNOFF PARTIAL

runs/signoff.csv holds run 112's figures from these runs' --record. No single sign-off run of run
112 has given SIGNOFF PASS. Its build folder was not kept, and make handoff did not run on it.

7 The pass after run 112
========================

The pass was changed for the causes that run 112 left, and was judged on those causes alone, since
no database of the seventh patch was at hand:

- The useful skew tries sg13g2_buf_2 and sg13g2_buf_1 ahead of the delay cells. A step is skipped
  when it shortens the register pin's shorter clock phase by more than 0.02 ns below 5.0 ns, or when
  it clocks the register after the latest register of the top before the pass. The kit's
  sg13g2_dlygate4sd2_1 falls 0.08 ns slower than it rises at a 0.64 ns input slew at the slow
  corner, and its buffers differ by 0.01 ns or less.
- The lane clock buffers are chosen with their rise no more than 0.005 ns after the gate's old one,
  so that the lanes do not move clk_dp's latest sink.
- Each session estimates the nets that an earlier session changed from their placement, in place of
  the seventh pass's extraction, which gave the short net after a lane clock gate its old 111 fF.
- After the three repair sessions, wideband and narrowband are timed again without edits, and a
  session stops the stage when its mode misses setup at the slow corner or hold at either corner on
  its estimate. The last session routes the changed nets.

The build folder of runs 108 to 112 was not kept, so the top is laid out again from a clean
checkout (run 114), after the lane (run 113). A trial of the sessions on run 114's route stage
(run 115, runs/clean_rebuild.rst) then led to two more changes: the latest arrival counts only the
registers of the mode's main clock, and the capacitance step comes ahead of the timing repair.
