bluegrass-deint
===============

bluegrass-deint is the DVB-S2X four-carrier descrambler, bonding reorderer and bit deinterleaver of
a channel-bonded satellite demodulator, in IHP SG13G2 at 100 MHz. Four hardened lanes remove the PL
scrambling and the pilots, demap QPSK, 8PSK and 16APSK symbols to 4-bit LLRs and deinterleave them
into code order. The top stores whole FECFRAMEs in twenty 1024x64 SRAM banks and sends them to a
128-bit decoder port at 32 LLRs a cycle, releasing the frames of a bonded group of up to three
carriers in the order of their start-of-frame time stamps.

![routed lane, run 13](runs/pictures/deint_lane_final.png)

The design is not signed off. The lane partition is routed to GDS and has been through a full
sign-off run (run 13); the top is placed at full size but has no clock tree, routing or GDS yet.

Targets against results
-----------------------

The bench, coverage and mutant figures come from commit 5686277 (coverage from commit 87ff3ce), the
flow figures from the runs named, whose RTL commit is given in runs/runs.rst.

| Target | Limit | Result | Source |
|---|---|---|---|
| frame_cycles, normal frame with dec_ready high | at most 2,025 | 2,025 | bench run workload |
| release_cycles, last symbol to first LLR, oldest frame | at most 24 | 21 | bench run release |
| switch_ns, MODE write to the new clock (RTL) | at most 200 ns | 33.6 from pready, 74 from the write's setup phase | bench run switch |
| min_phase_ns, shortest clk_dp phase during a switch (RTL) | at least 5.0 ns | 5.000 | bench run switch |
| lane cells (synthesized, logic) | nearest 16,000 by FIFO depth; 48,000 for the size check | 15,878 at depth 38 | run 7 |
| top's own cells (synthesized, logic) | 39,000 for the size check | 37,089, size check passes | runs/clock_gating.rst |
| lane utilization | 62% | 62.2% placed, 68.2% routed, open | runs 7 and 13 |
| lane setup and hold, extracted | at least 0 | +0.042 ns slow, +0.023 ns fast | run 13 |
| lane routing, antennas, DRC | clean | 0 router markers, 0 antenna violations | run 13 |
| top setup slack at placement, slow corner | no worse than -0.5 ns | -1.84 ns at best, open | run 10 |
| top global-route overflow after placement | 0 | 53,775 at best, open | run 10 |
| testbench on RTL, ten runs | all pass | all pass at both levels | signoff bench |
| coverage, lines and branches | 90% | top 99.5% and 99.4%, lane 99.6% and 99.5% | signoff coverage |
| mutants, top | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | signoff mutants |
| mutants, lane | 26 of 30 and 14 of 20 | passed | signoff mutants |
| clk_dp and pclk skew and insertion, IR drop of the top, top sign-off timing | as the limits give | not run | |

What is closed and what is open
-------------------------------

Closed: the specification, interface and review documents; the Python reference model and its
known-answer cases; the Murphi models of the page and release protocol (make model); the RTL of
every unit; the self-checking testbench, whose ten runs pass at both levels; the SDC of the three
modes at both levels; clock gating in synthesis; the lane from synthesis to GDS and its views; the
top's own logic within the size check.

Open, each listed in signoff/pending:

- Lane sign-off: the bench fails on the lane's netlists (gatesim); the netlist difference from the
  RTL in 32 registers, caused by read_slang leaving reset-only register bits undriven, is fixed in
  commit b928c52 but the routed lane has not been rebuilt from it; the routed lane is at 68%
  utilization against 62%. Its sign-off figures are recorded in runs/signoff.csv.
- Top: placement misses timing and overflows in global route (runs 9 to 12). The crossings that
  failed are registered in commit 5686277, and a floorplan with a 480 um spine is the next run. The
  top's clock tree, routing, GDS and sign-off run are not done, and so neither are the project's own
  checks that need them (flat timing, clock skew and insertion, scan shift and four-state reset on
  the routed top, the switch on the routed netlist).
- RTL freeze is not declared, so coverage is not yet part of CI.

Running it
----------

The project needs the machine's `signoff` command (the sign-off tool of this project), Verilator,
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with NumPy, Icarus Verilog and OpenSTA for the own checks, and rumur for
the protocol models. Make `build` a link to a
folder outside the checkout if the outputs should survive a clean clone.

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
