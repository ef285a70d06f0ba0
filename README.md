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
sign-off run gives SIGNOFF PASS (run 26). The top is placed at full size against the routed lane and
has clock trees built for study, with the clock root and the lanes' branch built by hand, which are
not balanced yet (runs 22 to 25). Its global route overflows, mostly where nets cross the macro rows
inside the bank field (runs 22 and 30). The top has no timing repair after the tree, no routing and no
GDS yet.

Targets against results
-----------------------

The bench figures come from commit 34c6e0d (lane sign-off run 16, and again in run 26 with the RTL
unchanged), as do the lane's coverage and mutants. The top's coverage comes from commit 87ff3ce and its mutants from commit 5686277. The flow
figures come from the runs named, whose RTL and flow commits are given in runs/runs.rst and their
records.

| Target | Limit | Result | Source |
|---|---|---|---|
| frame_cycles, normal frame with dec_ready high | at most 2,025 | 2,025 | bench run workload |
| release_cycles, last symbol to first LLR, oldest frame | at most 24 | 21 | bench run release |
| switch_ns, MODE write to the new clock (RTL) | at most 200 ns | 33.6 from pready, 74 from the write's setup phase | bench run switch |
| min_phase_ns, shortest clk_dp phase during a switch (RTL) | at least 5.0 ns | 5.000 | bench run switch |
| lane cells (synthesized, logic) | nearest 16,000 by FIFO depth; 48,000 for the size check | 15,878 at depth 38 | run 7 |
| top's own cells (synthesized, logic) | 39,000 for the size check | 37,089, size check passes | runs/clock_gating.rst |
| lane utilization | 62% +-3 | 64.7% routed (own check passes) | run 26 |
| lane setup and hold, extracted | at least 0 | +0.236 ns slow, +0.027 ns fast | run 26 |
| lane routing, antennas, DRC, LVS | clean | 0 router markers, 0 antenna violations, DRC and LVS pass | run 26 |
| lane sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | run 26, bench of commit b159bf2 |
| lane clock port skew, slow | at most 0.3 ns | 0.110 ns | run 26 |
| lane power, workload | as the limits give | 15.09 mW | run 26 |
| top setup slack at placement, slow corner, before repair | no worse than -0.5 ns | -9.63 ns (-6.25 ns with the timing-driven placement's buffers kept, run 22), open | run 30 |
| top clock tree, clk_dp insertion and skew | 5.1 ns and 0.7 ns | lanes' registers 4.3 to 4.9 ns, the top's 5.3 to 6.9 ns, before repair, open | run 24 |
| top global-route overflow | 0 | 462,127, open | run 30 |
| testbench on RTL, ten runs | all pass | all pass at both levels | signoff bench |
| testbench on the lane's netlists from four starts | all pass | all pass (gatesim) | run 16 |
| coverage, lines and branches | 90% | top 99.5% and 99.4%, lane 99.6% and 99.6% | signoff coverage |
| mutants, top | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | signoff mutants |
| mutants, lane | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20, survivors listed below | signoff mutants on commit b159bf2 |
| IR drop of the top, top sign-off timing, top sign-off run | as the limits give | not run | |

What is closed and what is open
-------------------------------

Closed: the specification, interface and review documents; the Python reference model and its
known-answer cases; the Murphi models of the page and release protocol (make model); the RTL of
every unit; the self-checking testbench, whose ten runs pass at both levels and on the lane's
netlists from random and all-ones starts; the SDC of the three modes at both levels; clock gating in
synthesis; the lane from synthesis to GDS at its utilization, with its views, signed off by
`signoff run` with SIGNOFF PASS (run 26, after the leaf delays of flow/scripts/cts_balance.tcl
closed its port skew from 0.311 to 0.110 ns); the top's own logic within the size check.

Open, each listed in signoff/pending:

- Top: the tree of run 24 has its root and the lanes' branch at the switch, built by
  flow/scripts/cts_top.tcl, with clk_w to the switch output in 1.36 ns. The lanes' registers are
  now clocked 4.3 to 4.9 ns and the top's own 5.3 to 6.9 ns, against 5.1 ns of insertion and 0.7 ns
  of skew: the lane branch still lacks about 2 ns of delay, and the top's H-tree spreads 1.6 ns.
  Delay cells on the early leaves, which closed the lane's port skew, made the top's tree worse
  (run 25) and are not used there (runs/top_clock_root.rst).
- Top routing: in run 22 from 800 to 1,150 nets lying inside the bank field crossed each macro
  row, where only the gaps between banks carry vertical wires, and the placement report's global
  route overflowed by 535,416. Holding every unit in its area to the end of placement (runs 27 to
  29) hardly changed the crossings and made the timing worse, and was reverted. The crossings came
  mostly from buffers that the timing-driven placement kept from an early round, before the units
  are moved into their areas. Without them (run 30) the crossings fell by a third and the overflow
  to 462,127, still far from routable (runs/top_row_crossings.rst). Timing repair after the tree, routing, the GDS and
  the top's sign-off run are not done, and so neither are the project's own checks that need a
  routed top (flat timing, clock skew and insertion, scan shift and four-state reset on the routed
  top, the switch on the routed netlist).
- Surviving mutants: at the lane, 2 of 30 and 3 of 20 survive the bench of commit b159bf2. Two
  are taken to be equivalent by reasoning, not proved: u_demapper's 'v1 >= v3' stuck at 0 (the whole
  condition was found never true over every input and 16APSK radius in a separate sweep) and
  u_frame_ctrl.port_sof without reset (read only together with port_valid). Three still need a test:
  u_demapper's advance stuck at 1 for out_short and stage2_short (a stall must hold a frame start
  in the demapper's last stages), and u_write_queue's entry tag write condition (a column queue
  must fill while it holds a word of the previous frame). The top's run on commit 5686277 left three
  of 30 and two of 20, among them reorderer.sv:429 (a list_tail bit).
- RTL freeze is not declared, since the top's repaired timing is not known yet, so coverage is not
  yet part of CI.

Running it
----------

The project needs the machine's `signoff` command (the sign-off tool of this project), Verilator,
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with NumPy, Icarus Verilog and OpenSTA for the own checks, and rumur for
the protocol models. Make `build` a link to a
folder outside the checkout if the outputs should survive a clean clone.

The continuous-integration checks passed (7 of 7) on commit 298720d, in a fresh clone with an
empty HOME; the commits after it change only documents.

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
