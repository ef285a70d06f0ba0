bluegrass-deint
===============

bluegrass-deint is the DVB-S2X four-carrier descrambler, bonding reorderer and bit deinterleaver of
a channel-bonded satellite demodulator, in IHP SG13G2 at 100 MHz. Four hardened lanes remove the PL
scrambling and the pilots, demap QPSK, 8PSK and 16APSK symbols to 4-bit LLRs and deinterleave them
into code order. The top stores whole FECFRAMEs in twenty 1024x64 SRAM banks and sends them to a
128-bit decoder port at 32 LLRs a cycle, releasing the frames of a bonded group of up to three
carriers in the order of their start-of-frame time stamps.

![routed top, run 69](runs/pictures/deint_top_final.png)

The design is not signed off. The lane partition is routed to GDS at 64.7% utilization and its
sign-off run gives SIGNOFF PASS (run 26, again in run 43 on commit 0596f5c, in run 45 rebuilt from
an empty build folder on commit 91229fe, and on the lane rerouted by the route stage of commit
1c98a96 in the build of run 69). The top is routed to GDS for the first time (run 69, frozen RTL
of commit 32f81df, flow of commits ec5715d and 0ec5360): an 800 um spine with the shared units'
bands at 30%, harder Metal2 and Metal3 cuts in the route stage's global route, 24 detailed-route
rounds (48,085 markers in the first, 62 in the last) and an ECO stage for the antennas. Its first
full sign-off run gives SIGNOFF FAIL, with 21 checks passing, the kit's DRC deck among them.
Setup misses by 2.53 ns on extracted parasitics, where the global route had promised -0.03 ns,
161 router markers remain at the banks' pin edges under the Metal5 straps, pclk's port skew is
2.9 ns (its cause is fixed in commit 35de511, which is not yet routed), and the top's gate-level
runs fail from random starts in the lanes' RTL assertions. The full list is in
runs/top_detailed_route.rst and signoff/pending.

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
| switch on the routed netlist, SDF at three corners | 200 ns and 5.0 ns | 38.5 ns from pready; shortest phase 4.982 ns at the switch output, 4.885 ns at the farthest lane sink (slow); open | run 69, own switch check |
| scan shift and four-state reset on the routed top | all chains shift, no unknown control output | 24 chains, 20,357 of 20,357 flops; every output known | run 69, own checks |
| lane cells (synthesized, logic) | nearest 16,000 by FIFO depth; 48,000 for the size check | 15,878 at depth 38 | run 7 |
| top's own cells (synthesized, logic) | 39,000 for the size check | 36,320, size check passes (41,872 on the RTL of run 48) | size check on commit 32f81df |
| lane utilization | 62% +-3 | 64.7% routed (own check passes) | run 26 |
| lane setup and hold, extracted | at least 0 | +0.236 ns slow, +0.027 ns fast | run 26 |
| lane routing, antennas, DRC, LVS | clean | 0 router markers, 0 antenna violations, DRC and LVS pass | run 26 |
| lane sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | run 43 on commit 0596f5c, run 45 rebuilt on commit 91229fe |
| lane clock port skew, slow | at most 0.3 ns | 0.110 ns | run 26 |
| lane power, workload | as the limits give | 15.09 mW | run 26 |
| top setup and hold slack, extracted | at least 0 | setup -2.53 ns (685 endpoints), hold -0.19 ns slow and -0.058 ns fast, sign-off run; -0.03 ns on the global route before detailed routing; open | run 69 |
| top clock tree, clk_dp and pclk skew and insertion | 0.7 and 5.1 ns; 0.5 and 4.6 ns | clk_dp 0.705 ns and 5.24 ns from clk_w, pclk 3.96 ns and 4.91 ns, own clock check at the slow corner; open | run 69 |
| top global-route overflow | 0 | 247 after ten rounds in the route stage, left to the detailed router; open | run 69 |
| top detailed route | no markers | 62 after 24 rounds, 161 after the antenna ECO, nearly all at the banks' pin edges under the Metal5 straps; 1 antenna net; open | run 69 |
| testbench on RTL, ten runs | all pass | all pass at both levels | signoff bench |
| testbench on the lane's netlists from four starts | all pass | all pass (gatesim) | run 16 |
| coverage, lines and branches | 90% | top 99.6% and 99.5%, lane 99.6% and 99.6% | signoff coverage |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20, survivors listed below | signoff mutants, commit 8f541b9 |
| mutants, lane | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20, survivors listed below | signoff mutants, commit 84a3e48 |
| top sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass, DRC with the kit's deck, levels, goals, IR drop and power among them; failed: structure (fixed in commit cc29f99), crossings (listed in commit cc29f99 but for the reset scheme of rst_n), antenna, gatesim, LVS shorts, record; open: routing, slack, clocks, electrical | run 69 |

What is closed and what is open
-------------------------------

The RTL is frozen at commit 32f81df, after two rounds of changes driven by the top's timing
reports (runs 42 and 49) and the size check. A later change to rtl/ needs a reason from a report, a
review or a failing test, named in its commit message, and CI measures coverage from then on.

Closed: the specification, interface and review documents; the Python reference model and its
known-answer cases; the Murphi models of the page and release protocol (make model); the RTL of
every unit; the self-checking testbench, whose ten runs pass at both levels and on the lane's
netlists from random and all-ones starts; the SDC of the three modes at both levels; clock gating in
synthesis; the lane from synthesis to GDS at its utilization, with its views, signed off by
`signoff run` with SIGNOFF PASS (run 26, after the leaf delays of flow/scripts/cts_balance.tcl
closed its port skew from 0.311 to 0.110 ns).

Open, each listed in signoff/pending:

- Top clock tree: flow/scripts/cts_top.tcl builds chains of sg13g2_buf_16 from the switch to a tap
  for the registers and one for the clock gates in each region of the floorplan, and
  flow/scripts/cts_taps.tcl delays early taps and gates. On the routed top (run 69) the own clock
  check gives clk_dp 0.705 ns of skew and 5.24 ns of insertion from clk_w at the slow corner
  (limits 0.7 and 5.1 ns). pclk's registers lie 3.96 ns apart with 4.91 ns of insertion (limits
  0.5 and 4.6 ns), and the sign-off run's port skew on the APB registers is 2.89 ns, because the
  tap balancing gave pclk's clock gates the delay cells meant for clk_dp's. Commit 35de511 limits
  it to clk_dp's gates, which takes pclk's spread on the tree stage's estimates from 4.30 to
  1.36 ns (run 70); the rest still needs pclk's own balancing. 46 clock pins are over the SDC's
  150 ps slew at the typical corner.
- Top routing: the 800 um spine, the shared units' bands at 30% and the route stage's Metal2 and
  Metal3 cuts of 0.45 and 0.30 (commit ec5715d) let the detailed router converge, from 48,085
  markers in its first round to 62 after 24 (run 69; runs/top_detailed_route.rst). The last markers
  are shorts at the banks' pin edges, where the banks' lowest Metal5 strap and its vias lie over the
  signal pins' access (12.6 um above a bank's lower edge). The ECO stage's antenna repair took the
  antenna nets from 558 to 1 but the markers from 62 to 161 in the same places. The sign-off run
  counts 53 shorts on Metal4 and Metal5 and 24 supply shorts, and LVS 4 shorts. Moving the straps
  needs a new floorplan and placement, which is not done.
- Top timing: on extracted parasitics the worst setup slack is -2.53 ns with 685 endpoints missing,
  where the global route had given -0.03 ns. On the worst path the extracted loads are 1.3 to 2.4
  times the global route's estimates, on fan-out buffers of the smallest size. Hold misses by
  0.19 ns at the slow corner on the APB address inputs and by 0.058 ns at the fast corner on scan
  inputs in the east strip. scan_out[23] misses output hold by 1.61 ns in narrowband. 264 pins are
  over the slew limit at the slow corner. No timing repair on extracted parasitics exists yet.
- Sign-off configuration: the first full run found the scan lockup latches and the top's clock
  crossings unlisted, and commit cc29f99 lists them. The reset scheme of rst_n still fails, since
  the functional SDCs leave test_mode free for the flow and rst_n then reaches 1,994 flops through
  the reset bypass muxes. Holding test_mode and scan_en at 0 in the sign-off modes passed the
  crossings check on run 69, but left 10 exceptions that only the flow needs matching no path, which
  failed the exceptions check in the continuous-integration run's early check, so it was taken back
  until those exceptions move to an SDC that the flow alone reads.
- Gate-level runs of the top: the top simulates the lanes as RTL, and from two of its random starts
  the lane's FIFO count assertion (lane_ingress.sv:108) fires before any reset has reached it,
  since the RTL clears on the edge of rst_n and clk_dp is stopped in reset (reasoned from the
  bench's reset sequence, not traced). All 20 gatesim items fail on that. The lane's own
  gate-level runs pass.
- The RTL freeze of commit 32f81df takes release_cycles to 24, exactly the limit. switch_ns moved
  from 32.1 to 38.3 ns with the write port's change of that round. The switch run makes three
  switches to narrowband, and in the run on commit f49b55b they took 38.3, 27.6 and 26.0 ns from
  pready, depending on where clk_n's edges fall against the MODE write. The figure is the worst of
  them, so a shift of a few nanoseconds in when the writes fall can move it by up to one clk_n
  period (18.5 ns). That the write port's change moved the writes is inferred, not traced cycle by
  cycle.
- The project's own checks on the routed top (run 69): the scan shift through all 24 chains
  passes (20,357 of 20,357 flops); flat timing fails in every mode, and also finds 1,368 drivers
  without parasitics, where the SPEF reader's warnings name antenna diodes that the netlist leaves
  out (whether they account for all of them was not checked); the
  clock check fails as above; the four-state reset check passes; the switch on the routed netlist
  with SDF takes 38.5 ns from pready (78.5 ns from the APB setup phase), but clk_dp's shortest
  phase is 4.982 ns at the switch output and 4.885 ns at the farthest lane sink at the slow corner,
  under the specification's 5.0 ns (the placed top's estimate was 4.017 ns).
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

The continuous-integration checks passed (7 of 7, coverage and mutants included) on commit 72c211a,
in a fresh clone with an empty HOME; the commits after it change only documents.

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
