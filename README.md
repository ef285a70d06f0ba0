bluegrass-deint
===============

bluegrass-deint is the DVB-S2X four-carrier descrambler, bonding reorderer and bit deinterleaver of
a channel-bonded satellite demodulator, in IHP SG13G2 at 100 MHz. Four hardened lanes remove the PL
scrambling and the pilots, demap QPSK, 8PSK and 16APSK symbols to 4-bit LLRs and deinterleave them
into code order. The top stores whole FECFRAMEs in twenty 1024x64 SRAM banks and sends them to a
128-bit decoder port at 32 LLRs a cycle, releasing the frames of a bonded group of up to three
carriers in the order of their start-of-frame time stamps.

![routed top, run 112](runs/pictures/deint_top_final.png)

The design is not signed off. Run 112, pictured, is the last finished layout of the top: the flow
of commit e6b1e2b on run 108's layout, RTL of commit 419107b, with a mode pass after its seventh
patch that repairs each sign-off mode in a session of its own (runs/mode_pass.rst). Its sign-off
run passed 28 checks and failed slack, electrical and record only on rows of signoff/pending under
which nothing failed any more, and slack and electrical then passed in a run of their own. No single
sign-off run of it has given SIGNOFF PASS, and its own switch check fails. The flow has changed
since, in the mode pass and in the top's clock tree, whose delay cells now keep clk_dp's duty
(commit 2b446e9), and no top layout of the current flow has finished (runs/clean_rebuild.rst). The
lane is signed off on run 116's layout, built from a clean checkout with the current flow. Run 98,
the last top signed off before run 112, is of the RTL before commit c345396. Seven
faults found after it are mended, those in the RTL each with the testbench check that failed
before its mend:

- a TIMEOUT written below the running count never aborted the open frame (c345396);
- FRAME_COUNT counted a frame before its last beat was taken (bfc2a8b);
- the reorderer's group-order assertion fired on legal STAMP, SKEW and GROUP writes (bec8f76), and
  still fired behind a frame stamped before such a write (49f2585, with the order run's cases of
  commit 56a283c);
- whole frames were lost to FIFO overflows after several lanes aborted at once, because an aborted
  or dropped frame's pages went back one a cycle while its port held the next frame (078b958, whose
  area commit 7a7e05f brings back within the size check);
- within the input limit, lane 3's FIFO overflowed and queued words waited up to 39 cycles against
  the store's 32-cycle bound, because the bank arbiter served the oldest frame first and a lane
  behind others running in step lost every bank (f875a81: a full write queue now goes first; the
  bench's rates and bursts runs hold the two cases, runs/bank_contention.rst);
- clk_dp_out was neither balanced to the port registers' mean arrival nor measured (05096af, in the
  route stage, and the own clock check of commit 8f81cf6).

The link table also moved from the page allocator in the spine to the east strip beside the reader
(commit d28807c), and the top's placement step now spreads crowded units in two dimensions and keeps
the spine's bands out of the write selects' column (commits 5eb94ec to 419107b,
runs/top_placement_spread.rst), since run 104's detailed route stalled where cells filled their
area. The lane (run 99) is rebuilt and signed off on the mended RTL, and rebuilt again from a
clean checkout in run 113 with the same figures and on a new machine in run 116 with figures of its
own (setup +0.147 ns), each with SIGNOFF PASS. The top of commit 419107b
(run 108, make top-gds at twelve threads) went from placement to GDS with every ECO pass once. Its
route stage left 80 global-route overflow (run 104: 167) and 21 router markers, and the passes after
it ended at 0 markers. The finish read setup -0.096 ns and hold +0.214 ns (slow) and +0.051 ns
(fast) on its extraction (runs/mend_layout.rst). Run 112 (make top-modes top-gds of commit e6b1e2b
in run 108's build folder at eight threads) adds the mode pass on the seventh patch's route. The
own flat check then meets setup (+0.098 ns) and hold (+0.051 ns fast) in all three modes at both
corners.

![route stage of the top, run 119](runs/pictures/deint_top_route.png)

What keeps the design from being signed off:

- The top has no sign-off run with SIGNOFF PASS since run 98, which is of the RTL before commit
  c345396. Run 112 met slack and electrical, but not in the same run as its other checks, and the
  flow of this commit has no finished layout.
- The project's own switch check fails on run 112's routed netlist. clk_dp's shortest phase at the
  slow corner is 4.965 ns at the switch output, 4.967 ns at the farthest lane sink (4.886 ns in run
  108, the design review's R4 residual) and 4.789 ns at u_page_alloc/used[38] (4.988 ns at run
  108's farthest top sink), behind a delay cell that the mode pass added for setup. That check read
  no other register. The tree stage of run 117, with the tree script of runs 98 to 112, gave the bank
  capture registers a 4.812 ns low phase on its estimate, since its tap delay cells fall slower than
  they rise, so run 112 very likely had such phases too (inferred, not measured). The tree of commit
  2b446e9 puts such cells between inverters (4.941 ns on run 117's placement), and the switch check
  now reads every clk_dp clock pin from sta as well as the simulated sinks. On run 119's route stage
  (run 120, a trial of the mode pass on a netlist with placement-estimated parasitics) the shortest
  phase is 4.902 ns at the slow corner, at u_lane0/u_demapper/stage1_b[0][8]: the lane's own tree
  shortens the high phase by up to 0.091 ns, and the best lane clock buffers reach 4.988 ns at the
  lane pins against the 5.023 ns wanted.
- The bounds behind the FIFO depth are held by simulation, not derived. The design review's U2 to
  U4 show that the plan bounds neither the share of stalled cycles nor the 32-cycle wait of a queued
  word under the full-queue rank. On the RTL, 773 probe runs at 29 symbols in 32 cycles gave a
  highest FIFO fill of one entry and a longest wait of 28 cycles. Above the input limit the store's
  32-cycle assertion can fire (lanes 0 to 2 at one symbol a cycle and lane 3 at 0.9, in a scratch
  run), and the specification gives the bound only within the limit.
- `make signoff` from a clean checkout has not been run to its end. The lane takes 28 minutes to its
  views (run 116) and the top's route stage 81 minutes (run 119), and from run 108's times the top's
  whole chain to GDS takes about eight hours at twelve threads. No top layout of the current flow has
  reached the GDS: run 119 was stopped after the timing ECO's route (47 router markers, setup
  +0.011 ns and hold +0.051 ns on the repair's estimate), ahead of the patch and mode passes.

The full list is in signoff/pending.

Targets against results
-----------------------

The bench figures come from the sign-off command's bench in the continuous-integration run on
commit 680919a, coverage and mutants from the runs named in the table. The
flow figures come from the runs named, whose RTL and flow commits are given in runs/runs.rst and
their records.

| Target | Limit | Result | Source |
|---|---|---|---|
| frame_cycles, normal frame with dec_ready high | at most 2,025 | 2,025 | bench run workload |
| release_cycles, last symbol to first LLR, oldest frame | at most 24 | 24, no margin left | bench run release |
| switch_ns, MODE write to the new clock (RTL) | at most 200 ns | 38.3 from pready | bench run switch |
| min_phase_ns, shortest clk_dp phase during a switch (RTL) | at least 5.0 ns | 5.000 | bench run switch |
| switch on the routed netlist, SDF at three corners | 200 ns and 5.0 ns | 38.3 ns from pready; shortest phase 4.965 ns at the switch output, 4.967 ns at the farthest lane sink (run 108: 4.886 ns), 4.789 ns at u_page_alloc/used[38] behind a delay cell (slow), no other register read; open, and 4.902 ns from sta at a lane register on the current flow's route-stage trial (run 120) | run 112, run 120, own switch check |
| scan shift and four-state reset on the routed top | all chains shift, no unknown control output | 24 chains, 20,806 of 20,806 flops; every output known | run 112, own checks |
| lane cells (synthesized, logic) | nearest 16,000 by FIFO depth; 48,000 for the size check | 15,878 at depth 38 (17,245 cells with buffers in run 99's synthesis) | run 7, run 99 |
| top's own cells (synthesized, logic) | 39,000 for the size check | 38,434, size check passes (39,524 before commit 7a7e05f); run 105's synthesis of the current RTL has 5 cells fewer in Yosys's statistics (40,749 against 40,754 with buffers), not yet counted by the size check | run 104, run 105 |
| lane utilization | 62% +-3 | 63.1% routed (own check passes) | run 116 |
| lane setup and hold, extracted | at least 0 | +0.147 ns slow, +0.052 ns fast (run 99: +0.098 and +0.051 ns) | run 116 |
| lane routing, antennas, DRC, LVS | clean | routing, antenna, DRC and LVS checks pass | run 116 |
| lane sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks, with runs/signoff.csv renewed by its --record, on the layout built on a new machine from a clean checkout (run 113: the same on a rebuild with run 99's figures) | run 116, run 113 |
| lane power, workload | as the limits give | 15.10 mW (run 99: 15.11 mW) | run 116 |
| top power, workload | as the limits give | 113.71 mW, each lane counted at its own 15.11 mW | run 112 |
| top setup and hold slack, extracted | at least 0 | run 112: setup +0.098 ns (slow, wideband), +1.615 ns in narrowband, +14.110 ns in shift; hold +0.185 ns slow and +0.051 ns fast in every mode (own flat check); run 108: setup -0.096 ns, shift-mode removal of presetn -0.183 ns | run 112, run 108 |
| top clock tree, clk_dp and pclk skew and insertion | 0.7 and 5.1 ns; 0.5 and 4.6 ns | clk_dp 0.642 ns and 4.993 ns from clk_w (4.937 ns from clk_n), pclk 0.109 ns and 4.236 ns (run 108: 0.607 ns and 4.965 ns) | run 112, own clock check |
| clk_dp_out against the port registers' mean | within 0.3 ns at both corners in both modes | +0.128 ns slow, +0.015 ns fast in both modes (run 108: +0.349 ns slow) | run 112, own clock check |
| top global-route overflow | 0 | 80 after the route stage's global route (run 104: 167), left to the detailed router | run 108 |
| top detailed route | no markers | 0 after the mode pass (21 after the route stage) | run 112 |
| testbench on RTL, twelve runs | all pass | all pass (57 s of simulation in run 108's sign-off run, 48 s in run 109's, both beside other runs); the order run's STAMP and SKEW cases failed on the RTL before commit 49f2585 | run 108, run 109, continuous integration on commit 680919a |
| testbench on the netlists from four starts | all pass | lane: 24 of 24 (run 109); top: 24 of 24 (run 112) | run 109, run 112 |
| coverage, lines and branches | 90% | top 99.6% and 99.5%, lane 99.6% and 99.6% | signoff coverage, run 108 (top) and run 109 (lane) |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20, survivors listed below | continuous integration, commit 2a2e17c |
| mutants, lane | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20, survivors listed below | continuous integration, commit 2a2e17c |
| top sign-off run | SIGNOFF PASS | run 112: SIGNOFF FAIL, 28 passed, failed slack, electrical and record on rows of signoff/pending with nothing left under them; slack and electrical alone then passed (setup +0.154 ns, hold +0.051 ns); no run with SIGNOFF PASS; run 98 (RTL before commit c345396): SIGNOFF PASS, 31 checks | run 112, run 98 |

What is closed and what is open
-------------------------------

The RTL is frozen at commit 32f81df, after two rounds of changes driven by the top's timing
reports (runs 42 and 49) and the size check. A later change to rtl/ needs a reason from a report, a
review or a failing test, named in its commit message, and CI measures coverage from then on. Two
such changes followed the top's gate-level runs from random starts in run 69's sign-off run: the
lanes' assertions are disabled in reset (commit 28b2dc6) and the lanes' clock gates are open while
clk_dp's reset is asserted (commit e246bc0). Five more mend the faults named above, each after a
testbench check that failed on the RTL before it (commits c345396, bfc2a8b, bec8f76 and 078b958),
and commit 7a7e05f brings the page allocator back within the size check (39,524 cells against
39,000 after commit 078b958). Commit f875a81 ranks a full write queue first at the banks, after the
bench's rates and bursts runs failed on the RTL, and commit d28807c moves the link table beside the
reader after run 103's route. Commit 49f2585 changes only the reorderer's group-order assertion,
which synthesis removes, after the order run's cases of commit 56a283c failed on it. The changed return of an aborted or dropped frame's pages was read
against the requirements and the plan alone, and its findings are T1 to T5 of the design review.
The full-queue rank and the link table's new place were read the same way (U1 to U8).

Closed: the specification, interface and review documents; the Python reference model and its
known-answer cases; the Murphi models of the page and release protocol (make model, which passes
on commit 078b958's model in 7 min 21 s); the RTL of every unit; the self-checking testbench, whose
twelve runs pass at both levels on commit 680919a; the SDC of the three modes at both
levels; clock gating in synthesis; the lane from synthesis to GDS at its utilization on the mended
RTL, with its views, signed off by `signoff run` with SIGNOFF PASS (run 99, run 109 on the current bench, and run 113 from a clean checkout). Run
112, the last finished top of the current RTL, passed 28 of the sign-off command's checks, DRC,
LVS, routing, antenna, grid, IR drop, clocks and gatesim among them, and slack and electrical in a
run of their own. Run 98, the top of the RTL before commit c345396, gave SIGNOFF PASS in its sign-off run:
it met setup and hold at both corners in every mode, the clock-pin slew limits and the slew and
capacitance limits, and passed routing, LVS, antenna, grid, IR drop, gatesim from four starts and
the own scan, reset and flat timing checks. `make handoff` writes the top's Liberty views, LEF and
each mode's constraints from its final database and gathers the GDS, netlists and SPEF of both
levels (build/handoff).

Open, with the misses of the checks listed in signoff/pending:

- Layout of the mended RTL: the lane is routed and signed off (runs 99 and 109). The top of commit
  419107b with the mode pass (run 112) is laid out to GDS with 0 router markers and 0 antenna
  violations. Its sign-off runs passed every check of the command, but slack and electrical only
  in a run of their own, after the rows of run 108's misses were taken out. The own checks pass on
  flat timing in every mode, clocks, scan, reset and lane utilization, and fail on the switch's
  phase. Its clk_dp skew and insertion (0.642 ns and 4.993 ns) are within their limits but 0.035
  and 0.028 ns over run 108's. make handoff has not run on it, and its build folder was not kept.
  `make signoff` from a clean checkout has not been run to its end.
- In run 112 the mode pass's narrowband and shift sessions added 99 hold buffers, the worst of
  their endpoints symbol inputs at the lane pins that the wideband session and run 108 saw met. The
  cause is inferred, not traced: after the lane clock buffers, the gate's short net kept its name
  and the seventh pass's extraction of its 111 fF wire, so those sessions saw the lanes about
  0.3 ns late. The pass of commit 3bd5c73 estimates every net that an earlier session changed, and
  times wideband and narrowband again after the shift session. Its sessions were tried on run
  114's route stage (run 115, runs/clean_rebuild.rst), but it has not been laid out. The
  passes before the mode pass still repair wideband alone.
- The top's placement leaves full 40 um bins in the spine: the APB registers' band under their pins
  (105%) and the mouth of row 2's channel (103%). The east strip's cells are moved only halfway to an
  even spread, which cost about 1.8 ns of the placement's estimate and left 18 bins over 90%
  (runs/top_placement_spread.rst). Widening the strip was not tried.
- The FIFO depth rests on bounds that are held by simulation, not derived (design review U2 to U4):
  the share of a lane's stalled cycles and the 32-cycle wait of a queued word under the full-queue
  rank. 773 probe runs at 29 symbols in 32 cycles on the RTL of commit f875a81 gave a highest fill of
  one entry and a longest wait of 28 cycles (runs/bank_contention.rst), and the reading's own model
  cases did not fail on the RTL. Above the input limit the store's assertion of the 32-cycle bound
  can fire (lanes 0 to 2 at one symbol a cycle and lane 3 at 0.9, seen in a scratch run), and the
  specification states the bound only within the limit.
- Findings T2 and T3 of the design review are open (low): further frames can be dropped in a store
  past its page demand while a dropped frame's pages are on their way back, and the interface
  document has no row for the terminal of a dropped frame.
- Top timing: in runs 98 and 108 every patch pass reached its target on its estimate and its route
  took part of it back, by up to 0.23 ns in run 108's seventh pass and 0.38 ns in run 110, where a
  new sg13g2_buf_1 was left driving 0.379 pF. Run 108's seventh pass shows one cause: a net that a
  repair touches (one resize and seven pin swaps there) loses its extraction and is estimated again,
  and the worst path's nets are those routed longest, so their estimate comes back short. The mode
  pass therefore skips pin swaps and mends the page allocator's setup by delaying the capturing
  registers' clocks. In run 111 the nets of legalized neighbours came back from the route at twice
  their length (runs/mode_pass.rst). In runs 88 and 92 the third patch's route also took fast hold
  about 0.12 ns below the repair's estimate.
- Top clock tree: run 112 meets clk_dp's skew and insertion (0.642 ns and 4.993 ns), but the clock
  pass found 30 drivers of slow clock pins with no larger buffer, and the tree stage still balances
  on Metal4 estimates while the trunk runs partly on Metal3. On run 102's tree a session on the
  written database read the registers about 0.7 ns later than the tree stage's own session; the
  cause was not traced.
- The switch on the routed netlist (runs 95, 98, 108 and 112): 38.3 ns from pready, but clk_dp's
  shortest phase at the slow corner in run 112 is 4.965 ns at the switch output, 4.967 ns at the
  farthest lane sink and 4.789 ns at u_page_alloc/used[38], under the specification's 5.0 ns. The
  switch output's residual is the one that the design review expected for a source of exactly 50%
  duty. The register's came from a delay cell of the mode pass's useful skew, which now takes no
  step that shortens a phase under 5.0 ns (commit 2b446e9; 4.957 to 4.999 ns at the 28 registers
  that it delays in run 120). Three causes lie in the tree: the tap delay cells (mended in commit
  2b446e9, see above), the lane clock gates' slow rise (the mode pass's buffers take the lane pins
  from 4.884 to 4.988 ns in run 120), and the lane's own clock gates, which shorten the high phase by
  up to 0.091 ns inside the lane. The last two leave 4.902 ns in run 120, and no routed layout of
  the current flow has been measured.
- The RTL freeze of commit 32f81df takes release_cycles to 24, exactly the limit. switch_ns moved
  from 32.1 to 38.3 ns with the write port's change of that round. The switch run makes three
  switches to narrowband, and in the run on commit f49b55b they took 38.3, 27.6 and 26.0 ns from
  pready, depending on where clk_n's edges fall against the MODE write. The figure is the worst of
  them, so a shift of a few nanoseconds in when the writes fall can move it by up to one clk_n
  period (18.5 ns). That the write port's change moved the writes is inferred, not traced cycle by
  cycle.
- Surviving mutants, in the continuous-integration runs on commits 680919a and 2a2e17c: at the top 2 of 30 (1 more
  proved equivalent) and 1 of 20, at the lane 1 of 30 (2 more proved equivalent) and 3 of 20 (1 more
  proved equivalent). lane_demapper.sv:266 (advance stuck at 1 in the load of stage1_sign_i)
  survived the run on commit 46c65f3. The errors run's check of commit f853dab loads the youngest
  lane at 30 symbols in 32 cycles, one over the input limit, so that its pipeline stalls with every
  demapper stage full, and catches it. Within the limit no probe stalled lane 0's pipeline (40
  random 29-of-32 slot masks, in a scratch copy of the bench). In
  the draws after the mends five more survived, which the checks of commits 40e6362, ebf232c,
  539ea87, 321b5d6 and 04a4277 now catch: lane_frame_ctrl.sv:244 (symbol_lost stuck at 0 in
  frm_overflow, since no run overflowed a FIFO), page_alloc.sv:232 ('answer_grant != 0' stuck at 1
  in page_hit, which keeps the last granted page open after its frame is closed),
  lane_descrambler.sv:106 (out_valid stuck at 0 in its hold branch, since no run stalled a lane's
  pipeline), lane_demapper.sv:333 (advance stuck at 1 for stage2_valid) and lane_write_queue.sv:127
  (bit 0 of a queued word's frame tag inverted). lane_demapper.sv:333 survives again in the
  continuous-integration run on commit e3887f9, since under the full-queue rank the check of commit
  321b5d6 no longer stalls a lane's pipeline. The check of commit fee6ec8 stalls lane 3's pipeline
  above the input limit, but the mutant check mutates only lane 0, which won those ties, so the
  mutant survived there. Commit a065862 makes lane 0 the youngest lane in that check, and the mutant
  check of commit 46c65f3 catches it. Taken as equivalent by reasoning, not proved: the
  lane demapper's 'v1 >= v3' stuck at 0, u_frame_ctrl.port_sof without reset (read only with
  port_valid), the demapper's advance stuck at 1 for stage2_short and out_short, and the pilot
  drop's flag at lane_pilot_drop.sv:52 (the stage in front holds its output during a stall, so a
  stage that loads again takes the same value). Not caught, and out of reach of a test written from
  the specification: lane_write_queue.sv:59 on lane 3 loads a word one cycle later when it comes
  while wr_ready is low and the output register is empty. An oldest frame's tail words never meet
  that case, because its pages and links are all in place by then and it wins every bank, so
  release_cycles cannot show it. Elsewhere the column queues absorb the cycle, and with the mutation
  applied by hand all ten runs pass with the same output at every port. clock_mux.sv:15 inverts
  scan_clk only at the clk_w reset synchronizer, whose output the test-mode bypass replaces by
  rst_n, and not at the switch's own flops. It shows only when test_mode falls after rst_n was
  released in test mode, as a shift of clk_dp's first pulse by one clk_w period. Whether the
  original or the mutant starts first depends on the levels at which scan_clk and clk_w were
  stopped, and the specification gives no outcome for that sequence.
- `make lint` stops on one Verilator warning (SYNCASYNCNET on the lane's rst_n, which an assertion
  of lane_frame_ctrl.sv uses in its disable), which it also gave before the mends. CI does not run
  it. The bench's twelve runs took 57 s (top, run 108) and 48 s (lane, run 109) through the
  sign-off command, beside other runs, over the 40 s that keeps gatesim and mutants quick. The order run's STAMP and SKEW cases of commit 56a283c added about
  0.76 ms of simulated time, most of it a frame waiting for its group's frontier.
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

The continuous-integration checks passed (7 of 7, coverage and mutants included) on commit 2a2e17c,
in a fresh clone with an empty HOME, in about 16 minutes beside the top's layout run. The commits
after it change the timing ECO script, which CI does not run, this README, the run records and a
picture.

| Command | What it does |
|---|---|
| `bash .ci/run` | the continuous-integration checks (this is the test command) |
| `make lint` | Verilator lint of the whole RTL |
| `make model-test` | the reference model's tests |
| `make cases` | regenerates tests/cases from the model |
| `make model` | the Murphi models, about five minutes |
| `make lane-place`, `make top-place` | the flow of each level through global placement |
| `make lane-gds lane-views` | the lane from the clock tree through its route, a timing patch on its extraction and the finish to GDS, and its timing views |
| `make top-gds` | the top from the clock tree through routing, the antenna, timing ECO and patch stages and the finish to GDS |
| `make top-timing` | the timing ECO: repair on the routed top's extracted parasitics, a new route and its antennas |
| `make top-patch` | a second timing repair on the timing ECO's route, with only the changed nets routed again |
| `make top-reroute`, `make top-patch2` | the first patch's long and marker nets routed again alone, then a repair pass on that route |
| `make top-clock`, `make top-late`, `make top-late2` | the clock passes: tree buffers ahead of slow clock pins sized up, slow leaf nets split at their far loads, the paths of late groups made faster |
| `make top-patch3` to `make top-patch7` | repairs on the clock passes' route and on its own, the detoured nets over a limit routed again, the drivers still over a limit sized up, then a last repair |
| `make top-modes` | the mode pass: a repair session for each of wideband, narrowband and shift on the seventh patch's extraction, wideband and narrowband timed again, then the changed nets routed and their antennas repaired; the finish reads it |
| `make handoff` | the hand-off views in build/handoff: both levels' GDS, netlists and SPEF, the top's Liberty per corner, LEF and each mode's constraints |
| `make signoff` | both levels to GDS, `signoff run` at each level and the project's own checks |
| `make lane-check`, `make top-check` | floorplan and scan targets of a placed level |
| `make pictures`, `make lane-picture`, `make top-picture`, `make top-route-picture` | the layout pictures in runs/pictures (the last of the route stage's database) |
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
