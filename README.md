bluegrass-deint
===============

bluegrass-deint is the DVB-S2X four-carrier descrambler, bonding reorderer and bit deinterleaver of
a channel-bonded satellite demodulator, in IHP SG13G2 at 100 MHz. Four hardened lanes remove the PL
scrambling and the pilots, demap QPSK, 8PSK and 16APSK symbols to 4-bit LLRs and deinterleave them
into code order. The top stores whole FECFRAMEs in twenty 1024x64 SRAM banks and sends them to a
128-bit decoder port at 32 LLRs a cycle, releasing the frames of a bonded group of up to three
carriers in the order of their start-of-frame time stamps.

![routed top, run 98](runs/pictures/deint_top_final.png)

The design is not signed off, although the sign-off command now passes at both levels. The lane
partition is routed to GDS at 64.7% utilization and its sign-off run gives SIGNOFF PASS (run 26,
again in run 43 on commit 0596f5c, in run 45 rebuilt from an empty build folder on commit 91229fe,
and in run 73's build on the RTL of commit e246bc0, whose lane differs only in its assertions). The
top is routed to GDS by make from the committed stages in run 98 (runs/top_rebuild.rst), and its
sign-off run gives SIGNOFF PASS with 31 checks passing, DRC with the kit's deck, LVS, slack in every
mode, clocks and electrical among them, as run 95's did (runs/top_clock_eco.rst). After run 73's
route, a timing ECO stage routes the whole top again on extracted parasitics (run 82), patch stages
repair on each route's own extraction and route only the nets that they change (run 85), and clock
passes then size the tree buffers ahead of slow clock pins, split the reorderer's long leaf nets and
make the delay cells ahead of late groups faster, before further repairs (runs 88 to 98). What keeps
the design from being signed off:

- The project's own clock check fails on run 98: clk_dp's insertion is 5.142 ns from clk_w and
  5.116 ns from clk_n at the slow corner, over the specification's 5.1 ns, at eight registers of
  the reorderer's fourth stamp record. Run 95 met it with 5.064 ns.
- The project's own switch check fails on the routed netlist: clk_dp's shortest phase is 4.909 ns
  at the farthest lane sink, under the specification's 5.0 ns (the design review's R4 residual).
- Run 98 was made in a copy of run 73's build folder, which make kept up to the route stage, at six
  threads up to the timing ECO (run 96) and at twelve from the first patch on. `make signoff` from a
  clean checkout at one thread count has not been run, and because the detailed router's result
  depends on the thread count, it would not give run 98's database exactly.

The full list is in signoff/pending.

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
| switch on the routed netlist, SDF at three corners | 200 ns and 5.0 ns | 38.3 ns from pready; shortest phase 4.985 ns at the switch output, 4.909 ns at the farthest lane sink (slow); open | run 98 (run 95 the same), own switch check |
| scan shift and four-state reset on the routed top | all chains shift, no unknown control output | 24 chains, 20,357 of 20,357 flops; every output known | run 98 (run 95 the same), own checks |
| lane cells (synthesized, logic) | nearest 16,000 by FIFO depth; 48,000 for the size check | 15,878 at depth 38 | run 7 |
| top's own cells (synthesized, logic) | 39,000 for the size check | 36,320, size check passes (41,872 on the RTL of run 48) | size check on commit 32f81df |
| lane utilization | 62% +-3 | 64.7% routed (own check passes) | run 26 |
| lane setup and hold, extracted | at least 0 | +0.236 ns slow, +0.027 ns fast | run 26 |
| lane routing, antennas, DRC, LVS | clean | 0 router markers, 0 antenna violations, DRC and LVS pass | run 26 |
| lane sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 to 28 checks pass | run 43 on commit 0596f5c, run 45 rebuilt on commit 91229fe, run 73's build on commit e9adc78 |
| lane clock port skew, slow | at most 0.3 ns | 0.110 ns | run 26 |
| lane power, workload | as the limits give | 15.09 mW | run 26 |
| top setup and hold slack, extracted | at least 0 | setup +0.032 ns at the slow corner in wideband (A_DIN[31] of bank q4_k3, from write port 2), +0.724 ns in narrowband; hold +0.113 ns slow and +0.052 ns fast, own flat check and sign-off run; run 95 +0.001 ns, +0.119 and +0.049 ns | run 98 |
| top clock tree, clk_dp and pclk skew and insertion | 0.7 and 5.1 ns; 0.5 and 4.6 ns | clk_dp 0.668 ns and 5.142 ns from clk_w (5.116 ns from clk_n), over 5.1 ns, open; pclk 0.231 ns and 4.290 ns; own clock check at the slow corner (run 95: 0.588 and 5.064 ns); no clock pin over the sign-off check's 150 ps at the typical corner; sign-off port skew passes in every mode | run 98 |
| top global-route overflow | 0 | 297 after ten rounds in the timing ECO's route (264 in run 73's route stage), left to the detailed router; open | run 82 |
| top detailed route | no markers | 0 router markers after the seventh pass and no antenna violation; sign-off routing and LVS pass | run 98 |
| testbench on RTL, ten runs | all pass | all pass at both levels | signoff bench |
| testbench on the netlists from four starts | all pass | lane: all pass (gatesim); top: 20 of 20 | run 16; run 98 |
| coverage, lines and branches | 90% | top 99.6% and 99.5%, lane 99.6% and 99.6% | signoff coverage |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20, survivors listed below | signoff mutants, commit 8f541b9 |
| mutants, lane | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20, survivors listed below | signoff mutants, commit 84a3e48 |
| top sign-off run | SIGNOFF PASS | SIGNOFF PASS, 31 checks: DRC with the kit's deck, routing, LVS, antenna, grid, IR drop, slack in every mode, clocks, electrical, gatesim, crossings, power (113.75 mW) and the record against run 95's figures among them | run 98 (run 95: 30 checks) |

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
closed its port skew from 0.311 to 0.110 ns). The top's run 98, made by `make top-gds` from the
committed stages, gives SIGNOFF PASS in its sign-off run: it meets setup and hold at both corners
in every mode, the clock-pin slew limits and the slew and capacitance limits, and passes routing,
LVS, antenna, grid, IR drop, gatesim from four starts and the own scan, reset and flat timing
checks. Run 95, a chain of the same passes invoked by hand, also met the own clock check. `make
handoff` writes the top's Liberty views, LEF and each mode's constraints from its final database
and gathers the GDS, netlists and SPEF of both levels (build/handoff).

Open, with the misses of the checks listed in signoff/pending:

- Rebuild: run 98 is `make top-gds` in a copy of run 73's build folder, whose stages up to the route
  make kept because their inputs are unchanged, at six threads up to the timing ECO (run 96) and at
  twelve from the first patch on. The first patch's route differed from run 96's at six threads, so
  the detailed router's result depends on the thread count. The fourth pass ended at -0.082 ns after
  its route, and commit 8c15cf7 adds a seventh pass, a repair with a 0.2 ns setup margin, which
  closed it (runs/top_rebuild.rst). `make signoff` from a clean checkout at one thread count has not
  been run.
- Placement: the page allocator's window in the spine (about x 1,700 to 2,000 um, y 800 to 1,050 um)
  has its cells at 0.98 to 1.01 of the row area. A cell sized or added there is legalized tens of
  microns away and its nets routed long (runs 87, 93), and hold buffers put there stalled the router
  (run 90). A placement trial that kept the page allocator's band west of the write selects (run 97,
  not committed) halved the density of their zones, but the route stage's repair ended 0.525 ns
  short on the page allocator's own paths and the router cleared its markers more slowly
  (runs/top_select_zones.rst). No placement fix has been found yet. Run 95's fix of net51509 is a
  stronger driver (a sg13g2_buf_4), and the net keeps its 3.5 mm route for a span of 900 um, with
  2.15 ns of slew against 2.507 ns at the slow corner.
- Top timing has little margin: setup +0.032 ns at A_DIN[31] of bank q4_k3 in run 98 (run 95: +0.001
  ns at the page allocator's clock gate enable, _9360_/GATE). In every pass the repair reached +0.1
  ns or more on its estimate and the route took part of it back. In runs 88 and 92 the third patch's
  route also took fast hold about 0.12 ns below the repair's estimate, and a fourth patch was
  needed; why was not traced.
- Top clock tree: the limits are met only after the clock passes on the routed database, and in run
  98 not even then (clk_dp insertion 5.142 ns against 5.1 ns, at eight pins of
  u_reorderer/record_stamp[3], where run 95 had 5.064 ns). A further delay pass on run 98's final
  database, tried without committing, changed nothing ahead of those pins. The tree stage itself
  still balances on Metal4 estimates while the trunk runs partly on Metal3, and the reorderer's
  gated registers lie along 1.6 mm of the east strip, which the tree stage's leaf buffers and dummy
  loads do not follow. Both are tree and placement fixes, not yet made.
- The switch on the routed netlist (runs 95 and 98): 38.3 ns from pready, but clk_dp's shortest
  phase is 4.985 ns at the switch output and 4.909 ns at the farthest lane sink at the slow corner,
  under the specification's 5.0 ns, as the design review expected for a source of exactly 50% duty.
- The RTL freeze of commit 32f81df takes release_cycles to 24, exactly the limit. switch_ns moved
  from 32.1 to 38.3 ns with the write port's change of that round. The switch run makes three
  switches to narrowband, and in the run on commit f49b55b they took 38.3, 27.6 and 26.0 ns from
  pready, depending on where clk_n's edges fall against the MODE write. The figure is the worst of
  them, so a shift of a few nanoseconds in when the writes fall can move it by up to one clk_n
  period (18.5 ns). That the write port's change moved the writes is inferred, not traced cycle by
  cycle.
- Surviving mutants, in the continuous-integration runs on commits 84a3e48 (lane) and 8f541b9 (top):
  at the lane 1 of 30 and 3 of 20, at the top 2 of 30 and 1 of 20. Taken as equivalent by reasoning,
  not proved: the lane demapper's 'v1 >= v3' stuck at 0, u_frame_ctrl.port_sof without reset (read
  only with port_valid), the demapper's advance stuck at 1 for stage2_short and out_short (drawn
  with stage1_sign_i on commit 93427c3) and the pilot drop's flag at lane_pilot_drop.sv:52 (the
  stage in front holds its output during a stall, so a stage that loads again takes the same value).
  Not caught, and out of reach of a test written from the specification: lane_write_queue.sv:59 on
  lane 3 loads a word one cycle later when it comes while wr_ready is low and the output register is
  empty. An oldest frame's tail words never meet that case, because its pages and links are all in
  place by then and it wins every bank, so release_cycles cannot show it. Elsewhere the column
  queues absorb the cycle, and with the mutation applied by hand all ten runs pass with the same
  output at every port. clock_mux.sv:15 inverts scan_clk only at the clk_w reset synchronizer, whose
  output the test-mode bypass replaces by rst_n, and not at the switch's own flops. It shows only
  when test_mode falls after rst_n was released in test mode, as a shift of clk_dp's first pulse by
  one clk_w period. Whether the original or the mutant starts first depends on the levels at which
  scan_clk and clk_w were stopped, and the specification gives no outcome for that sequence. On
  commit 93427c3 store_write_port.sv:572 (push stuck at 0 in current_kept) also survived: it left an
  aborted frame's queued words to be written into its returned pages, and a probe saw 4 of 38 aborts
  and drops do so without any word reaching another frame. That statement was rewritten on commit
  32f81df, and the write port's 13 mutants of that draw were all caught.
- The clock switch's enable of clk_w without waiting for the clk_n gate to close (clk_switch.sv:62,
  '!active_n' stuck at 1) survived the bench on commit 32f81df, since the switch run looked only for
  short phases. Commit 222a1d5 adds a break-before-make check that makes the switch run fail on it,
  and the mutant check marks it caught.

Running it
----------

The project needs the machine's `signoff` command (the sign-off tool of this project), Verilator,
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with NumPy, Icarus Verilog and OpenSTA for the own checks, and rumur for
the protocol models. Make `build` a link to a
folder outside the checkout if the outputs should survive a clean clone.

The continuous-integration checks passed (7 of 7, coverage and mutants included) on commit 8c15cf7,
in a fresh clone with an empty HOME. The commits after it change only this README, the documents,
the run records and signoff/pending.

| Command | What it does |
|---|---|
| `bash .ci/run` | the continuous-integration checks (this is the test command) |
| `make lint` | Verilator lint of the whole RTL |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates tests/cases from the model |
| `make model` | the Murphi models, about five minutes |
| `make lane-place`, `make top-place` | the flow of each level through global placement |
| `make lane-gds lane-views` | the lane from the clock tree to GDS and its timing views |
| `make top-gds` | the top from the clock tree through routing, the antenna, timing ECO and patch stages and the finish to GDS |
| `make top-timing` | the timing ECO: repair on the routed top's extracted parasitics, a new route and its antennas |
| `make top-patch` | a second timing repair on the timing ECO's route, with only the changed nets routed again |
| `make top-reroute`, `make top-patch2` | the first patch's long and marker nets routed again alone, then a repair pass on that route |
| `make top-clock`, `make top-late`, `make top-late2` | the clock passes: tree buffers ahead of slow clock pins sized up, slow leaf nets split at their far loads, the paths of late groups made faster |
| `make top-patch3` to `make top-patch7` | repairs on the clock passes' route and on its own, the detoured nets over a limit routed again, the drivers still over a limit sized up, then a last repair, which the finish reads |
| `make handoff` | the hand-off views in build/handoff: both levels' GDS, netlists and SPEF, the top's Liberty per corner, LEF and each mode's constraints |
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
| doc/ | specification, interface, design review and integration notes |
| runs/ | the table of runs, their records and the layout pictures |
