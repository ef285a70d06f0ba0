bluegrass-deint
===============

bluegrass-deint is the DVB-S2X four-carrier descrambler, bonding reorderer and bit deinterleaver of
a channel-bonded satellite demodulator, in IHP SG13G2 at 100 MHz. Four hardened lanes remove the PL
scrambling and the pilots, demap QPSK, 8PSK and 16APSK symbols to 4-bit LLRs and deinterleave them
into code order. The top stores whole FECFRAMEs in twenty 1024x64 SRAM banks and sends them to a
128-bit decoder port at 32 LLRs a cycle, releasing the frames of a bonded group of up to three
carriers in the order of their start-of-frame time stamps.

![routed top, run 82](runs/pictures/deint_top_final.png)

The design is not signed off. The lane partition is routed to GDS at 64.7% utilization and its
sign-off run gives SIGNOFF PASS (run 26, again in run 43 on commit 0596f5c, in run 45 rebuilt from
an empty build folder on commit 91229fe, and in run 73's build on the RTL of commit e246bc0, whose
lane differs only in its assertions). The top is routed to GDS by run 82 (commit 002310c on run
73's RTL and flow up to the antenna ECO; runs/top_timing_eco.rst). After run 73's route and antenna
ECO, a timing ECO stage repairs slew, capacitance, setup and hold on the extracted parasitics and
routes the whole top again from a new global route, and the antenna ECO's script then repairs the
new wires. The top's sign-off run of run 82 gives SIGNOFF FAIL (see the table). Antennas pass but
for their stale pending row, the routing shorts fall from 11 to 6, the LVS shorts from 6 to 4, the
slew misses from 171 pins to 62 and setup TNS from -30.6 to -19.3 ns. Setup still misses by
0.752 ns on the write path to quad 4's banks (-0.685 ns in run 73), and hold by 0.094 ns at the
fast corner (-0.028 ns), since the repair was made on run 73's wires and the new route gave the
repaired nets other lengths. The ECO's clock leaf moves cost clk_dp skew (0.941 ns against
0.604 ns and the limit of 0.7 ns). The full list is in signoff/pending.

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
| switch on the routed netlist, SDF at three corners | 200 ns and 5.0 ns | 38.3 ns from pready; shortest phase 4.985 ns at the switch output, 4.909 ns at the farthest lane sink (slow); open | run 82, own switch check |
| scan shift and four-state reset on the routed top | all chains shift, no unknown control output | 24 chains, 20,357 of 20,357 flops; every output known | run 82, own checks |
| lane cells (synthesized, logic) | nearest 16,000 by FIFO depth; 48,000 for the size check | 15,878 at depth 38 | run 7 |
| top's own cells (synthesized, logic) | 39,000 for the size check | 36,320, size check passes (41,872 on the RTL of run 48) | size check on commit 32f81df |
| lane utilization | 62% +-3 | 64.7% routed (own check passes) | run 26 |
| lane setup and hold, extracted | at least 0 | +0.236 ns slow, +0.027 ns fast | run 26 |
| lane routing, antennas, DRC, LVS | clean | 0 router markers, 0 antenna violations, DRC and LVS pass | run 26 |
| lane sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 to 28 checks pass | run 43 on commit 0596f5c, run 45 rebuilt on commit 91229fe, run 73's build on commit e9adc78 |
| lane clock port skew, slow | at most 0.3 ns | 0.110 ns | run 26 |
| lane power, workload | as the limits give | 15.09 mW | run 26 |
| top setup and hold slack, extracted | at least 0 | setup -0.752 ns (84 endpoints, TNS -19.25 ns) at the slow corner in wideband, +0.744 ns in narrowband; hold -0.079 ns slow and -0.094 ns fast (26 endpoints), sign-off run; run 73 -0.685 and -0.028 ns; open | run 82 |
| top clock tree, clk_dp and pclk skew and insertion | 0.7 and 5.1 ns; 0.5 and 4.6 ns | clk_dp 0.941 ns and 5.432 ns from clk_w, pclk 0.227 ns and 4.285 ns, own clock check at the slow corner (run 73: clk_dp 0.604 and 5.248 ns); sign-off port skew passes in every mode; open on clk_dp | run 82 |
| top global-route overflow | 0 | 297 after ten rounds in the timing ECO's route (264 in run 73's route stage), left to the detailed router; open | run 82 |
| top detailed route | no markers | 18 after 24 rounds and 17 after the antenna rounds, no antenna violation; sign-off run: 6 shorts on Metal5; open | run 82 |
| testbench on RTL, ten runs | all pass | all pass at both levels | signoff bench |
| testbench on the netlists from four starts | all pass | lane: all pass (gatesim); top: 20 of 20 | run 16; run 82 |
| coverage, lines and branches | 90% | top 99.6% and 99.5%, lane 99.6% and 99.6% | signoff coverage |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20, survivors listed below | signoff mutants, commit 8f541b9 |
| mutants, lane | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20, survivors listed below | signoff mutants, commit 84a3e48 |
| top sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass, DRC with the kit's deck, levels, goals, crossings, gatesim, IR drop and power (113.7 mW) among them; failed: antenna, only on its stale pending row, now removed; the antenna check alone passes with this commit's pending list; open: routing, LVS shorts, slack, clocks, electrical | run 82 |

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
netlists from random and all-ones starts (the top's in run 82); the top's clock-domain crossings
(run 82); the SDC of the three modes at both levels; clock gating in
synthesis; the lane from synthesis to GDS at its utilization, with its views, signed off by
`signoff run` with SIGNOFF PASS (run 26, after the leaf delays of flow/scripts/cts_balance.tcl
closed its port skew from 0.311 to 0.110 ns).

Open, each listed in signoff/pending:

- Top timing: on extracted parasitics (run 82) setup misses by 0.752 ns at the slow corner in
  wideband, on 84 endpoints of the write path from lane 0's write port to quad 4's banks (A_DIN),
  where a sg13g2_nand2_1 and a sg13g2_buf_1 drive some 0.6 pF of wire. Narrowband meets setup
  (+0.744 ns). Hold misses by 0.094 ns at the fast corner on 26 endpoints from the banks' capture
  registers into the reorderer and the reader. The timing ECO stage (flow/scripts/eco_timing.tcl)
  repaired run 73 to +0.053 ns of setup and +0.050 ns of hold on run 73's extracted wires; the new
  route that the repair needs (runs 75 to 80 did not converge on the old one) then gave those long
  nets other lengths. A second repair on run 82's wires with only the changed nets routed again
  (flow/scripts/eco_timing_patch.tcl, make top-patch, run 83) reached +0.029 ns and +0.050 ns on
  the session's parasitics, but its detailed route stood at 1,697 markers after nine rounds and
  was stopped. The final stage does not read it.
- Top routing: 17 router markers after the timing ECO's antenna rounds and 6 shorts on Metal5 in
  the sign-off run (11 in run 73), with 4 LVS shorts at the same places, over the SRAM rows. Their
  cause is not yet read. Antennas pass.
- Top clock tree: flow/scripts/cts_top.tcl builds chains of sg13g2_buf_16 from the switch to a tap
  for the registers and one for the clock gates in each region of the floorplan, and
  flow/scripts/cts_taps.tcl delays early taps and gates, splits tree nets over a fanout of 8 and
  brings pclk to 4.2 ns. On run 73 the own clock check gave clk_dp 0.604 ns of skew and 5.248 ns
  of insertion from clk_w at the slow corner (limits 0.7 and 5.1 ns). The timing ECO moves 176
  clock leaf buffers that stood far from their registers to the middle of them, and clk_w's and
  clk_n's first buffers beside their ports. On run 82 that gives clk_dp 0.941 ns of skew and 5.432
  ns of insertion (latest pin in the reader, behind a moved leaf buffer), and 41 clock pins remain
  over the sign-off check's 150 ps at the typical corner (68 in run 73), on reorderer leaf nets;
  the one read kept its buffer far from its registers because the tree stage had added a dummy
  load beside it, and the ECO moves a buffer only when every load is a register. pclk meets its limits (0.227 and 4.285 ns) and the
  sign-off run's port skew items all pass. The leaf nets need clustering in the tree stage, not a
  move afterwards.
- Electrical: 62 pins over the slew limit at the slow corner (the read merge's exit buffers, 3.163
  ns against 2.507 ns) and 32 over the capacitance limit (run 82; 171 and 68 in run 73).
- The switch on the routed netlist (run 82): 38.3 ns from pready, but clk_dp's shortest phase is
  4.985 ns at the switch output and 4.909 ns at the farthest lane sink at the slow corner, under
  the specification's 5.0 ns, as the design review expected for a source of exactly 50% duty.
- The project's own checks on the routed top (run 82): the scan shift through all 24 chains and the
  four-state reset check pass; flat timing passes setup in narrowband and shift and fails on the
  setup and hold above; the clock check fails on clk_dp's skew and insertion.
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

The continuous-integration checks passed (7 of 7, coverage and mutants included) on commit 890bf37,
in a fresh clone with an empty HOME; the commits after it change only this README, a run record
and the wording of pending rows.

| Command | What it does |
|---|---|
| `bash .ci/run` | the continuous-integration checks (this is the test command) |
| `make lint` | Verilator lint of the whole RTL |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates tests/cases from the model |
| `make model` | the Murphi models, about five minutes |
| `make lane-place`, `make top-place` | the flow of each level through global placement |
| `make lane-gds lane-views` | the lane from the clock tree to GDS and its timing views |
| `make top-gds` | the top from the clock tree through routing, the antenna and timing ECO stages and the finish to GDS |
| `make top-timing` | the timing ECO: repair on the routed top's extracted parasitics, a new route and its antennas |
| `make top-patch` | a second timing repair with only the changed nets routed again, not read by the finish |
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
