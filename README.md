bluegrass-deint
===============

bluegrass-deint is the DVB-S2X four-carrier descrambler, bonding reorderer and bit deinterleaver of
a channel-bonded satellite demodulator, in IHP SG13G2 at 100 MHz. Four hardened lanes remove the PL
scrambling and the pilots, demap QPSK, 8PSK and 16APSK symbols to 4-bit LLRs and deinterleave them
into code order. The top stores whole FECFRAMEs in twenty 1024x64 SRAM banks and sends them to a
128-bit decoder port at 32 LLRs a cycle, releasing the frames of a bonded group of up to three
carriers in the order of their start-of-frame time stamps.

![placed top level, run 5](runs/pictures/deint_top_place.png)

The design is not signed off. Both levels are placed at full size; no level has a clock tree,
routing or a GDS yet.

Targets against results
-----------------------

The bench and mutant figures come from commit 60661ac, the flow figures from the runs named, whose
RTL commit is given in runs/runs.rst; the RTL has changed since those runs only by the test muxes at
the pclk, clk_w and clk_n roots (commit 0c07261 onwards).

| Target | Limit | Result | Source |
|---|---|---|---|
| frame_cycles, normal frame with dec_ready high | at most 2,025 | 2,025 | bench run workload |
| release_cycles, last symbol to first LLR, oldest frame | at most 24 | 21 | bench run release |
| switch_ns, MODE write to the new clock (RTL) | at most 200 ns | 33.6 from pready, 74 from the write's setup phase | bench run switch |
| min_phase_ns, shortest clk_dp phase during a switch (RTL) | at least 5.0 ns | 5.000 | bench run switch |
| lane cells (synthesized, logic) | 32,000 planned, 48,000 for the size check | 20,185 at FIFO depth 32 | run 1 |
| top's own cells (synthesized, logic) | 26,000 planned, 39,000 for the size check | 51,146, open | run 3 |
| lane utilization | 62% | 62% | run 4 |
| lane setup slack at placement, slow corner | no worse than -0.5 ns at this stage | -0.16 ns | run 4 |
| top setup slack at placement, slow corner | no worse than -0.5 ns at this stage | -3.87 ns on the page-allocation path, open | run 6 |
| top global-route overflow after placement | 0 | 128,083, open | run 5 |
| testbench on RTL, ten runs | all pass | all pass | signoff bench, both levels |
| mutants, lane | 26 of 30 and 14 of 20 | passed | signoff mutants, deint_lane |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | signoff mutants, deint_top |
| skew, insertion, IR drop, DRC, LVS, sign-off timing | as the limits give | not run | |

What is closed and what is open
-------------------------------

Closed: the specification, interface and review documents; the Python reference model and its
known-answer cases; the Murphi models of the page and release protocol (make model); the RTL of
every unit; the self-checking testbench, whose ten runs pass at both levels; the SDC of the three
modes at both levels; the flow through global placement of both levels.

Open, each listed in signoff/pending where the sign-off command judges it:

- The top's own logic is 51,146 logic cells against the 39,000 that the size check allows. Clock
  gating of the data registers in synthesis is the next step (run 3).
- Top timing at placement misses by 3.87 ns on a combinational path from a lane's write request
  through the page allocator's grant into another write port (run 6); the request and grant are to
  be registered. The top overflows in global routing because the spine was sized for 13,000 cells
  (run 5).
- Reset synchronizers have no test bypass yet, so scan shifting would toggle the resets.
- Clock trees, routing, GDS, scan shift simulation, the four-state reset check, flat timing, and
  the clock switch on the routed netlist are not built yet.

Running it
----------

The project needs the machine's `signoff` command (the sign-off tool of this project), Verilator,
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 with NumPy, and rumur for the protocol models. Make `build` a link to a
folder outside the checkout if the outputs should survive a clean clone.

| Command | What it does |
|---|---|
| `bash .ci/run` | the continuous-integration checks (this is the test command) |
| `make lint` | Verilator lint of the whole RTL |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates tests/cases from the model |
| `make model` | the Murphi models, about five minutes |
| `make lane-place`, `make top-place` | the flow of each level through global placement |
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
| doc/ | specification, interface and design review |
| runs/ | the table of runs, their records and the layout pictures |
