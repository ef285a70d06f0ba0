bluegrass-deint
===============

bluegrass-deint is the DVB-S2X four-carrier descrambler, bonding reorderer and bit deinterleaver of
a channel-bonded satellite demodulator, in IHP SG13G2 at 100 MHz. Four hardened lanes remove the PL
scrambling and the pilots, demap QPSK, 8PSK and 16APSK symbols to 4-bit LLRs and deinterleave them
into code order. The top stores whole FECFRAMEs in twenty 1024x64 SRAM banks and sends them to a
128-bit decoder port at 32 LLRs a cycle, releasing the frames of a bonded group of up to three
carriers in the order of their start-of-frame time stamps.

![routed top, run 73](runs/pictures/deint_top_final.png)

The design is not signed off. The lane partition is routed to GDS at 64.7% utilization and its
sign-off run gives SIGNOFF PASS (run 26, again in run 43 on commit 0596f5c, in run 45 rebuilt from
an empty build folder on commit 91229fe, and in run 73's build on the RTL of commit e246bc0, whose
lane differs only in its assertions). The top is routed to GDS (run 73, commits e246bc0 to
e9adc78; runs/top_signoff_repairs.rst). Against the first routed top (run 69) the banks' Metal5
straps keep out of the band where signals reach the pins, the route stage's estimate uses layer
capacitance fitted to the kit's extraction, pclk is balanced at 4.2 ns, every scan chain ends in
clk_dp, the sign-off modes hold the test controls at 0, and the lanes' clock gates run in reset.
The top's sign-off run gives SIGNOFF FAIL (see the table); a rerun of its crossings and gate-level
checks with the configuration of commit 5f1cf93 passes both. Setup misses by 0.685 ns on
extracted parasitics (-2.53 ns in run 69), hold by 0.028 ns at the fast corner, 11 routing shorts
and 2 antenna nets remain (77 shorts and 1 net in run 69), and clock-pin slew, signal slew and
capacitance still exceed their limits on some pins. The full list is in signoff/pending. A timing
ECO stage on the routed database (make top-timing, runs 74 to 80) repairs setup, hold, slew and
capacitance on the extracted parasitics and moves the clock buffers behind the clock misses, but
its detailed route has not yet converged, so the final stage still reads run 73's antenna ECO
database and `make` rebuilds run 73 (runs/top_timing_eco.rst).

Targets against results
-----------------------

The bench figures, the coverage and the mutants of both levels come from the continuous-integration
runs on commits 32f81df (the RTL freeze), 84a3e48, 8f541b9 (the bench's switch-order check),
f49b55b and 4a26b4f, which gave the same figures but for the top's mutants, where the switch-order check
catches one more from commit 8f541b9 on.
The flow figures come from the runs named, whose RTL and flow commits are given in runs/runs.rst
and their records.

| Target | Limit | Result | Source |
|---|---|---|---|
| frame_cycles, normal frame with dec_ready high | at most 2,025 | 2,025 | bench run workload |
| release_cycles, last symbol to first LLR, oldest frame | at most 24 | 24, no margin left | bench run release |
| switch_ns, MODE write to the new clock (RTL) | at most 200 ns | 38.3 from pready | bench run switch |
| min_phase_ns, shortest clk_dp phase during a switch (RTL) | at least 5.0 ns | 5.000 | bench run switch |
| switch on the routed netlist, SDF at three corners | 200 ns and 5.0 ns | 38.4 ns from pready; shortest phase 4.953 ns at the switch output, 4.865 ns at the farthest lane sink (slow); open | run 73, own switch check |
| scan shift and four-state reset on the routed top | all chains shift, no unknown control output | 24 chains, 20,357 of 20,357 flops; every output known | run 73, own checks |
| lane cells (synthesized, logic) | nearest 16,000 by FIFO depth; 48,000 for the size check | 15,878 at depth 38 | run 7 |
| top's own cells (synthesized, logic) | 39,000 for the size check | 36,320, size check passes (41,872 on the RTL of run 48) | size check on commit 32f81df |
| lane utilization | 62% +-3 | 64.7% routed (own check passes) | run 26 |
| lane setup and hold, extracted | at least 0 | +0.236 ns slow, +0.027 ns fast | run 26 |
| lane routing, antennas, DRC, LVS | clean | 0 router markers, 0 antenna violations, DRC and LVS pass | run 26 |
| lane sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 to 28 checks pass | run 43 on commit 0596f5c, run 45 rebuilt on commit 91229fe, run 73's build on commit e9adc78 |
| lane clock port skew, slow | at most 0.3 ns | 0.110 ns | run 26 |
| lane power, workload | as the limits give | 15.09 mW | run 26 |
| top setup and hold slack, extracted | at least 0 | setup -0.685 ns (131 endpoints) at the slow corner in wideband, +0.649 ns in narrowband; hold +0.116 ns slow and -0.028 ns fast (4 endpoints), sign-off run; -0.32 ns on the global route; open | run 73 |
| top clock tree, clk_dp and pclk skew and insertion | 0.7 and 5.1 ns; 0.5 and 4.6 ns | clk_dp 0.604 ns and 5.248 ns from clk_w, pclk 0.190 ns and 4.307 ns, own clock check at the slow corner; sign-off port skew passes in every mode; open on clk_dp's insertion | run 73 |
| top global-route overflow | 0 | 264 after ten rounds in the route stage, left to the detailed router; open | run 73 |
| top detailed route | no markers | 35 after 24 rounds and after the antenna ECO, none at the old strap band; 2 antenna nets; sign-off run: 11 shorts; open | run 73 |
| testbench on RTL, ten runs | all pass | all pass at both levels | signoff bench |
| testbench on the netlists from four starts | all pass | lane: all pass (gatesim); top: 20 of 20 on commit 5f1cf93's configuration | run 16; run 73 |
| coverage, lines and branches | 90% | top 99.6% and 99.5%, lane 99.6% and 99.6% | signoff coverage |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20, survivors listed below | signoff mutants, commit 8f541b9 |
| mutants, lane | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20, survivors listed below | signoff mutants, commit 84a3e48 |
| top sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass, DRC with the kit's deck, levels, goals, structure, IR drop and power (113.3 mW) among them; failed: gatesim and record, only on their stale pending rows, now removed; open: crossings (passes with commit 5f1cf93), routing, antenna, LVS shorts, slack, clocks, electrical | run 73 |

What is closed and what is open
-------------------------------

The RTL is frozen at commit 32f81df, after two rounds of changes driven by the top's timing
reports (runs 42 and 49) and the size check. A later change to rtl/ needs a reason from a report, a
review or a failing test, named in its commit message, and CI measures coverage from then on. Two
such changes followed the top's gate-level runs from random starts in run 69's sign-off run: the
lanes' assertions are disabled in reset (commit 28b2dc6) and the lanes' clock gates are open while
clk_dp's reset is asserted (commit e246bc0).

Closed: the specification, interface and review documents; the Python reference model and its
known-answer cases; the Murphi models of the page and release protocol (make model); the RTL of
every unit; the self-checking testbench, whose ten runs pass at both levels and on both levels'
netlists from random and all-ones starts (the top's in run 73, with the configuration of commit
5f1cf93); the top's clock-domain crossings (run 73, same configuration); the SDC of the three modes at both levels; clock gating in
synthesis; the lane from synthesis to GDS at its utilization, with its views, signed off by
`signoff run` with SIGNOFF PASS (run 26, after the leaf delays of flow/scripts/cts_balance.tcl
closed its port skew from 0.311 to 0.110 ns).

Open, each listed in signoff/pending:

- Top timing: on extracted parasitics (run 73) setup misses by 0.685 ns at the slow corner in
  wideband, on 131 endpoints: the write path from the bank arbiter to the banks' A_DIN and the
  decoder port's entry registers. Narrowband meets setup (+0.649 ns). Hold misses by 0.028 ns at
  the fast corner on four scan inputs of the decoder port. The route stage's estimate with the
  fitted layer capacitance gave -0.32 ns, against -0.03 ns and an extracted -2.53 ns in run 69.
  The timing ECO stage (flow/scripts/eco_timing.tcl) reads run 73's extracted parasitics and
  repairs to +0.053 ns of setup and +0.050 ns of hold at the fast corner, with the changed nets
  on the global route's estimate (run 79). Routing only the changed nets again left near 6,000
  router markers after eight rounds (runs 75 and 76), against 2,018 after two in the antenna ECO;
  giving the other nets their old guides back (run 77), fewer changes (run 78) and an incremental
  start of the global router (run 79) did not change that. Run 80 routes the whole top again after
  the repair; it had 7,404 markers after round 5 (the route stage 998), 5,646 of them in one
  window of the spine at the page allocator and quad 2's write selects, and was stopped.
- Top routing: 35 router markers after the ECO stage and 11 shorts in the sign-off run (77 in run
  69), 2 antenna nets and 6 LVS shorts at the same places. Most lie within 16 um of a bank's upper
  edge, on Metal5; their cause is not yet read. The shorts at the old strap band are gone.
- Top clock tree: flow/scripts/cts_top.tcl builds chains of sg13g2_buf_16 from the switch to a tap
  for the registers and one for the clock gates in each region of the floorplan, and
  flow/scripts/cts_taps.tcl delays early taps and gates, splits tree nets over a fanout of 8 and
  brings pclk to 4.2 ns. On run 73 the own clock check gives clk_dp 0.604 ns of skew and 5.248 ns
  of insertion from clk_w at the slow corner (limits 0.7 and 5.1 ns), and pclk 0.190 ns and
  4.307 ns (limits 0.5 and 4.6 ns). The sign-off run's port skew items all pass. 68 clock pins are
  over the sign-off check's 150 ps of clock-pin slew at the typical corner (281 ps at worst), all
  on leaf nets of the reorderer's gated clocks whose buffers stood up to 1.2 mm from their
  registers. The timing ECO stage moves such buffers to their registers and clk_w's and clk_n's
  first buffers beside their ports (0.26 ns earlier in a what-if on run 73's netlist); neither is
  routed yet.
- Electrical: 171 pins over the slew limit at the slow corner (the read merge's exit buffers, 3.32
  ns against 2.51 ns) and 68 over the capacitance limit, left by the repair on the global route's
  estimate.
- The switch on the routed netlist (run 73): 38.4 ns from pready, but clk_dp's shortest phase is
  4.953 ns at the switch output and 4.865 ns at the farthest lane sink at the slow corner, under
  the specification's 5.0 ns, as the design review expected for a source of exactly 50% duty.
- The project's own checks on the routed top (run 73): the scan shift through all 24 chains and the
  four-state reset check pass; flat timing passes in narrowband and shift at the slow corner and
  fails on the setup and hold above; the clock check fails on clk_dp's insertion.
- The RTL freeze of commit 32f81df takes release_cycles to 24, exactly the limit. switch_ns moved
  from 32.1 to 38.3 ns with the write port's change of that round. The switch run makes three
  switches to narrowband, and in the run on commit f49b55b they took 38.3, 27.6 and 26.0 ns from
  pready, depending on where clk_n's edges fall against the MODE write. The figure is the worst of
  them, so a shift of a few nanoseconds in when the writes fall can move it by up to one clk_n
  period (18.5 ns). That the write port's change moved the writes is inferred, not traced cycle by
  cycle.
- Surviving mutants, in the continuous-integration runs on commits 84a3e48 (lane) and 8f541b9 (top):
  at the lane 1 of 30 and 3 of 20, at the top 2 of 30 and 1 of 20. Taken as equivalent by reasoning, not proved: the lane
  demapper's 'v1 >= v3' stuck at 0, u_frame_ctrl.port_sof without reset (read only with
  port_valid), the demapper's advance stuck at 1 for stage2_short and out_short (drawn with
  stage1_sign_i on commit 93427c3) and the pilot drop's flag at lane_pilot_drop.sv:52 (the stage in
  front holds its output during a stall, so a stage that loads again takes the same value). Not
  caught: lane_write_queue.sv:59 on lane 3 (a one-cycle later load after a cycle with wr_ready low
  and no word waiting, which no stated limit is tight enough to show) and clock_mux.sv:15 (scan_clk
  inverted on the switch's own clk_w flops, seen only in shift, which no bench run clocks). On
  commit 93427c3 store_write_port.sv:572 (push stuck at 0 in current_kept) also survived: it left an
  aborted frame's queued words to be written into its returned pages, and a probe saw 4 of 38 aborts
  and drops do so without any word reaching another frame. That statement was rewritten on commit
  32f81df, and the write port's 13 mutants of that draw were all caught.
- The clock switch's enable of clk_w without waiting for the clk_n gate to close
  (clk_switch.sv:62, '!active_n' stuck at 1) survived the bench on commit 32f81df, since the switch
  run looked only for short phases. Commit 222a1d5 adds a break-before-make check that makes the switch
  run fail on it, and the mutant check marks it caught.

Running it
----------

The project needs the machine's `signoff` command (the sign-off tool of this project), Verilator,
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with NumPy, Icarus Verilog and OpenSTA for the own checks, and rumur for
the protocol models. Make `build` a link to a
folder outside the checkout if the outputs should survive a clean clone.

The continuous-integration checks passed (7 of 7, coverage and mutants included) on commit 8610232,
in a fresh clone with an empty HOME; the commit after it changes only this README and a comment in
flow/flow.mk.

| Command | What it does |
|---|---|
| `bash .ci/run` | the continuous-integration checks (this is the test command) |
| `make lint` | Verilator lint of the whole RTL |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates tests/cases from the model |
| `make model` | the Murphi models, about five minutes |
| `make lane-place`, `make top-place` | the flow of each level through global placement |
| `make lane-gds lane-views` | the lane from the clock tree to GDS and its timing views |
| `make top-gds` | the top from the clock tree through routing, the ECO stage and the finish to GDS |
| `make top-timing` | the timing ECO on the routed top's extracted parasitics, not yet read by the finish |
| `make signoff` | both levels to GDS, `signoff run` at each level and the project's own checks |
| `make lane-check`, `make top-check` | floorplan and scan targets of a placed level |
| `make pictures`, `make lane-picture`, `make top-picture` | the layout pictures in runs/pictures |
| `signoff run signoff/deint_top.toml --only design,bench` | the testbench through the sign-off command |

Repository
----------

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module a file |
| tb/ | the self-checking testbench of deint_top |
| model/ | the Python reference model and the case generator |
| murphi/ | the protocol models |
| tests/cases/ | known-answer cases generated by model/gen_cases.py |
| flow/ | SDC by level and mode, ORFS settings and the project's Tcl stages |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| checks/ | the project's own checks: flat timing, clock tree, lane utilization, scan shift, four-state reset, clock switch |
| doc/ | specification, interface and design review |
| runs/ | the table of runs, their records and the layout pictures |
