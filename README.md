bluegrass-deint
===============

bluegrass-deint is the DVB-S2X four-carrier descrambler, bonding reorderer and bit deinterleaver of
a channel-bonded satellite demodulator, in IHP SG13G2 at 100 MHz. Four hardened lanes remove the PL
scrambling and the pilots, demap QPSK, 8PSK and 16APSK symbols to 4-bit LLRs and deinterleave them
into code order. The top stores whole FECFRAMEs in twenty 1024x64 SRAM banks and sends them to a
128-bit decoder port at 32 LLRs a cycle, releasing the frames of a bonded group of up to three
carriers in the order of their start-of-frame time stamps.

![routed lane, run 26](runs/pictures/deint_lane_final.png)

The design is not signed off. The lane partition is routed to GDS at 64.7% utilization and its
sign-off run gives SIGNOFF PASS (run 26, again in run 43 on commit 0596f5c, and in run 45 rebuilt from
an empty build folder on commit 91229fe). The top is placed at full size against the routed lane
with the frozen RTL of commit 32f81df. Its write ports are spread evenly over the spine beside their
lanes and the units that they share are held in compact bands across the spine (commit e7e0628),
which took the global-route overflow of the placement from 93,500 to 7,604 (runs 51 and 56). Its
clock tree is built by hand from the switch to regional taps and balanced, and after the tree
stage's repair the worst setup slack is -0.73 ns, TNS -4.11 ns, hold +0.02 ns (run 57). The tree's
4,067 clock nets bring the global route's overflow back to about 33,000 with the placement's layer
adjustments, and with lighter ones the router removes it only by long detours (run 59). A spine
widened from 480 to 640 um (run 60) ends the tree stage at -0.39 ns, TNS -1.04 ns, and a ten-round
global route on its tree overflows by 597 (6,508 on run 57's tree), so the floorplan now has the
wider spine. The route stage now legalizes with the placement's reach, stops the global route
after ten rounds, repairs antennas ahead of two timing repairs, and on run 60's tree ends the
global route at -0.39 ns, TNS -2.29 ns, hold -0.05 ns (run 66, commit 1c98a96). The detailed
router does not converge on it: 154,385 markers in its first round and 145,723 in its second
(run 64, stopped), mostly shorts on Metal2 and Metal3 in the spine. In a first-round probe
without repair, a trial 800 um spine removes 28% of them (run 67), and heavier Metal2 and Metal3
adjustments in the global route take that to 49,779, still eight times the lane's first round.
The top has no detailed route, no GDS and no sign-off run yet.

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
| lane cells (synthesized, logic) | nearest 16,000 by FIFO depth; 48,000 for the size check | 15,878 at depth 38 | run 7 |
| top's own cells (synthesized, logic) | 39,000 for the size check | 36,320, size check passes (41,872 on the RTL of run 48) | size check on commit 32f81df |
| lane utilization | 62% +-3 | 64.7% routed (own check passes) | run 26 |
| lane setup and hold, extracted | at least 0 | +0.236 ns slow, +0.027 ns fast | run 26 |
| lane routing, antennas, DRC, LVS | clean | 0 router markers, 0 antenna violations, DRC and LVS pass | run 26 |
| lane sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | run 43 on commit 0596f5c, run 45 rebuilt on commit 91229fe |
| lane clock port skew, slow | at most 0.3 ns | 0.110 ns | run 26 |
| lane power, workload | as the limits give | 15.09 mW | run 26 |
| top setup slack, slow corner | no worse than -0.5 ns at placement, 0 signed off | -0.39 ns, TNS -1.04 ns, after the tree stage's repair with both corners loaded, 640 um spine (run 57, 480 um spine: -0.73 ns); -0.39 ns, TNS -2.29 ns, hold -0.05 ns on the global route after the route stage's repairs (run 66); open | runs 60, 66 |
| top clock tree, clk_dp insertion and skew, estimated wires | 5.1 ns and 0.7 ns | tap groups' latest registers 4.71 to 4.86 ns, lanes 4.79 ns, before repair, 640 um spine; open | run 60 |
| top global-route overflow | 0 | 597 after ten rounds on the tree with the route stage's adjustments, 640 um spine (run 57's tree: 6,508; run 51's placement: 93,500); open | runs 51, 57, 60 |
| top detailed route | no markers | 154,385 markers after the first round and 145,723 after the second, stopped (run 64); 78,230 after a first round without repair on an 800 um spine against 109,326 on the 640 um spine, 49,779 with heavier Metal2 and Metal3 adjustments (run 67); open | runs 64, 67 |
| testbench on RTL, ten runs | all pass | all pass at both levels | signoff bench |
| testbench on the lane's netlists from four starts | all pass | all pass (gatesim) | run 16 |
| coverage, lines and branches | 90% | top 99.6% and 99.5%, lane 99.6% and 99.6% | signoff coverage |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20, survivors listed below | signoff mutants, commit 8f541b9 |
| mutants, lane | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20, survivors listed below | signoff mutants, commit 84a3e48 |
| IR drop of the top, top sign-off timing, top sign-off run | as the limits give | not run | |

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
  for the registers and one for the clock gates in each region of the floorplan (spine slices,
  channel segments, east-strip rows), gives clk_w and clk_n and the forwarded clock their own
  chains, and flow/scripts/cts_taps.tcl delays early taps and early gates. In run 57 the tap
  groups' latest registers came within 4.62 to 4.74 ns and the lanes at 4.65 ns, and with the
  640 um spine (run 60) within 4.71 to 4.86 ns and the lanes at 4.79 ns. These rest on the
  placement's wire estimates, and the own clock check on a routed top is not run
  (runs/top_clock_trunk.rst, runs/top_spine_bands.rst).
- Top routing: each write port is spread evenly over the spine beside its lane, the shared units
  lie in compact bands across the spine, nets from the strips into the rows get one buffer a row at
  the strip's edge, and the write selects sit at the spine's edge. With Metal5 given back over the
  macros (commit 40e7e5d, runs/top_global_route.rst) the placement's ten-round global route
  overflows by 7,604 (run 56, runs/top_spine_bands.rst). The tree stage's clock nets raise the
  spine's vertical demand, which spills over the lanes and the first macro column where no vertical
  layer has capacity: the route stage's 30 rounds on run 57's tree ended at 32,503 (run 58,
  runs/top_route_stage.rst). With lighter layer adjustments in the route stage the 30 rounds end
  at 999 (run 59), but only by sending nets on detours of several millimetres round the full parts
  of the spine, which gives -19.12 ns on the global route's parasitics before repair. A 640 um
  spine (run 60) takes the ten-round overflow on the tree from 6,508 to 597 and the slack on its
  parasitics from -11.75 to -1.74 ns before repair, and the floorplan now has it. Holding the page
  allocator in the east strip instead (run 61) moved the overflow there. The route stage on the
  wider spine (run 62) ends its 30 rounds at 123 with -9.37 ns before repair, and its repair's
  wire buffers on the detoured nets failed legalization (DPL-0036), as in run 59. With the
  placement's legalization reach and ten rounds (commit bd56ed9) the repairs go through, and
  with the antenna repair ahead of two repair rounds (commit 1c98a96) the global route ends at
  -0.39 ns (run 66). The detailed router then finds about 150,000 markers in each of its first
  two rounds (run 64), mostly shorts on Metal2 and Metal3, half of them or more in the spine. The
  global route's light layer adjustments promise Metal2 and Metal3 capacity that pin access
  takes, while Metal4 and Metal5 stay at about a quarter of their tracks. An 800 um spine takes a
  first round without repair from 109,326 to 78,230 markers (run 67), and heavier adjustments on
  Metal2 and Metal3 to 49,779, which is still not enough (runs/top_route_stage.rst).
- Top timing: after the tree stage's repair the worst setup slack is -0.73 ns, TNS -4.11 ns, with
  both corners loaded and the flow's 12% more wire capacitance at the slow corner, and -0.04 ns on
  one endpoint (the reader's link register) with the slow corner alone (run 57). With the 640 um
  spine it is -0.39 ns, TNS -1.04 ns, hold +0.04 ns (run 60). The scan paths of
  the functional modes are bounded in the SDC from commit 5c4b761, and the APB address input passes
  since the APB registers lie under their pins. These figures rest on the placement's wire
  estimates.
- The RTL freeze of commit 32f81df takes release_cycles to 24, exactly the limit. switch_ns moved
  from 32.1 to 38.3 ns with the write port's change of that round. The switch run makes three
  switches to narrowband, and in the run on commit f49b55b they took 38.3, 27.6 and 26.0 ns from
  pready, depending on where clk_n's edges fall against the MODE write. The figure is the worst of
  them, so a shift of a few nanoseconds in when the writes fall can move it by up to one clk_n
  period (18.5 ns). That the write port's change moved the writes is inferred, not traced cycle by
  cycle.
- Routing, timing repair on routed parasitics, the GDS and the top's sign-off run are not done,
  and so neither are the project's own checks that need a routed top (flat timing, clock skew and
  insertion, scan shift and four-state reset on the routed top, the switch on the routed netlist).
  The scan shift through all 24 chains and the four-state reset check pass on the placed top
  (netlists of commit e7e0628 with SIM_SOURCE=dev).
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

The continuous-integration checks passed (7 of 7, coverage and mutants included) on commit 58953df,
in a fresh clone with an empty HOME; the commit after it changes only this file.

| Command | What it does |
|---|---|
| `bash .ci/run` | the continuous-integration checks (this is the test command) |
| `make lint` | Verilator lint of the whole RTL |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates tests/cases from the model |
| `make model` | the Murphi models, about five minutes |
| `make lane-place`, `make top-place` | the flow of each level through global placement |
| `make lane-gds lane-views` | the lane from the clock tree to GDS and its timing views |
| `make signoff` | both levels to GDS, `signoff run` at each level and the project's own checks |
| `make lane-check`, `make top-check` | floorplan and scan targets of a placed level |
| `make pictures` | the layout pictures in runs/pictures |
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
