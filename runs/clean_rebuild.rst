.. ------------------------------------------------------------------
.. clean_rebuild.rst
.. Both levels rebuilt from a clean checkout
.. ------------------------------------------------------------------

===============================================
Runs 113 to 119: rebuilds from a clean checkout
===============================================

The build folder of runs 108 to 112 was not kept, so both levels are built again from an empty
build folder, with the make targets that `make signoff` runs: make lane-gds lane-views at six
threads (run 113), then make top-gds at twelve threads (run 114), on commit 3bd5c73. These are the
thread counts of runs 99 and 108, since the router's result depends on the count.

1 Run 113: the lane
===================

The lane went from synthesis to its views in 47 minutes, 29 of them in the route stage. Every
figure is run 99's:

::

  6_final   slow  setup WNS   0.098 TNS    0.000  hold WNS   0.166 TNS    0.000 ns
  6_final   fast  setup WNS   2.937 TNS    0.000  hold WNS   0.051 TNS    0.000 ns

`signoff run signoff/deint_lane.toml -j 3` on commit f24b57d took 2,390 s beside the top's run:

::

  PASS  slack        63 of 63 items passed
  PASS  bench        15 of 15 items passed     note: the runs took 56 s in all
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed       survivors lane_demapper.sv:54, 343, 393
  PASS  record       19 of 19 items passed
  figures: ... synth_cells=17245 cell_area_um2=3.5711e+05 wire_length_um=1.0028e+06 power_mw=15.111
           setup_slack_ns=0.098434 hold_slack_ns=0.050772
  SIGNOFF PASS deint_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

2 Run 114: the top
==================

The top's synthesis took 36 s, its placement 20 minutes and its tree stage 7 minutes. Both read
run 108's figures:

::

  3_place   worst slack max -2.76   tns max -740.69
  4_cts     worst slack max -0.01   tns max -0.01    worst slack min 0.04

The route stage took 81 minutes. Its global route and repair did not repeat run 108's, although
the placement and the tree had:

::

  Global route             76 overflow (Metal4 71, Metal5 5), run 108: 80
  Before repair            worst slack max -1.50   worst slack min -0.21   tns max -323.96
  After repair             worst slack max  0.00   worst slack min +0.05   tns max 0.00
  run 108                  -1.34 / -0.11 / -334.28 before, the same after
  Detailed route           29 markers after 24 rounds (run 108: 21)

Why the global route differs was not traced. Run 114 is therefore a new layout, not a copy of run
108. The antenna stage then repaired 541 nets and kept 52 router markers and one antenna net, and
the timing ECO repaired on its extraction as follows (slow setup and fast hold):

::

  timing ECO    before -0.841 / -0.048 ns    after +0.022 / +0.050 ns (estimate)
  run 108       before -0.662 / -0.049 ns    after +0.050 / +0.050 ns

3 Run 115: a trial of the mode pass on run 114's route stage
============================================================

The mode pass of commit 3bd5c73 had only been judged on its causes. Its sessions were tried by hand
at three threads beside run 114, in a scratch folder, on a copy of run 114's route stage database
(5_route) and its extraction by flow/scripts/eco_extract.tcl. That database is 0.8 ns short in
wideband, so the trial shows how the sessions work, not the figures of a finished layout. No route
ran. The sessions gave:

::

  shift, no edits         FLW-1047 shift misses hold -0.256 ns at the slow corner, hold -0.058 ns
                          at the fast corner after the earlier sessions (the stage stops, as meant)
  narrowband, repair      109 new, resized or moved cells, 216 changed nets; met on the estimate:
                          setup 1.539 ns, hold 0.209 ns slow and 0.050 ns fast
  shift, repair           216 nets of the earlier session estimated; met: hold 0.210 / 0.050 ns
  narrowband, no edits    230 nets estimated; met: setup 1.539 ns, hold 0.209 / 0.036 ns
  wideband, repair        lane clock buffers sg13g2_dlygate4sd2_1 and sg13g2_buf_8, lane pins
                          0.004 to 0.014 ns earlier, high phase 4.904 to 5.009 ns; clk_dp_out
                          5.028 to 4.794 ns; after the useful skew and repair setup 0.110 ns, hold
                          0.186 ns slow and 0.030 ns fast

The first wideband session took 10.397 ns as the latest register clock arrival, which is that of
the clock switch's synchronizers on clk_n's falling edge, so the cap on the useful skew did not
bind, and four registers took a sg13g2_dlygate4sd3_1 (+0.58 ns). The latest arrival now counts
only registers of the mode's main clock. Run again on the same input, the session read 4.887 ns,
clocked 109 registers later (64 sg13g2_buf_1, 37 sg13g2_buf_2 and 8 sg13g2_dlygate4sd1_1) and left
25 to the repair, with the same end figures. The shortest phase that the estimate gave a skewed
register was 4.862 ns, at most 0.02 ns under its phase before. The fast hold of 0.030 ns comes from
the capacitance step after the hold repair, which sized 24 drivers and buffered 20 on this
database.

With the capacitance step moved ahead of the timing repair, a third run of the session on the same
input sized 25 drivers and buffered 24, and ended at setup 0.110 ns, hold 0.186 ns slow and
0.050 ns fast.

4 Run 116: the lane on a new machine
====================================

The build folder of runs 113 to 115 was not kept either. make lane-gds lane-views of commit
d11e306 at six threads, from an empty build folder on a new machine, took 28 minutes and did not
repeat run 113's layout, although the flow, the thread count and the RTL were the same:

::

  run 116   6_final   slow  setup WNS   0.147  hold WNS   0.186    fast  hold WNS   0.052 ns
  run 113   6_final   slow  setup WNS   0.098  hold WNS   0.166    fast  hold WNS   0.051 ns

Why the machines differ was not traced. `signoff run signoff/deint_lane.toml -j 3 --record` took
1,996 s and renewed the lane's rows of runs/signoff.csv:

::

  PASS  slack        63 of 63 items passed
  PASS  mutants      2 of 2 items passed       survivors lane_demapper.sv:54, 343, 393
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=15.104 setup_slack_ns=0.14728 hold_slack_ns=0.051593
  SIGNOFF PASS deint_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The routed lane's tree changes clk_dp's high phase between the lane's clock port and its
registers by -0.091 to +0.045 ns at the slow corner (flow/scripts/lane_phase.tcl on run 116, 2,685
clock pins). The shortest high phase lies behind the demapper's clock gates
(u_demapper/stage1_b[0][8]), the longest at u_frame_ctrl/fifo_i[7].

5 Run 117: the top, and the duty of the tap delay cells
=======================================================

make top-gds of commit d11e306 at twelve threads, in run 116's build folder, placed the top in 16
minutes and built its tree in 6, both with figures of their own:

::

  3_place   worst slack max -1.65   tns max -650.93        run 114: -2.76 / -740.69
  4_cts     worst slack max -0.02   worst slack min +0.04   run 114: -0.01 / +0.04
  5_route   global route 77 overflow (Metal4 69); before repair -1.26 / -0.21 / -306.46,
            after repair -0.08 / +0.05

A reading of the tree stage's database with propagated clocks on its placement estimate gave
every clk_dp register's high phase, which the switch check had never read beyond the latest sink:

::

  top registers     high phase 4.986 to 5.188 ns, so a low phase of 4.812 ns at
                    u_bank_q1_k0/captured[*] (bank capture registers)
  lane clock pins   high phase 4.901 to 4.903 ns

The bank's capture registers hang on a tap behind five delay cells of flow/scripts/cts_taps.tcl.
Each sg13g2_dlygate4sd* falls 0.03 to 0.07 ns slower than it rises, so the high phase grows along
the chain:

::

  clkbuf_sector51571/X          buf_16            high 4.998 ns
  tapdelay_24 (dlygate4sd3_1)   input slew 0.608  high 5.056 ns
  tapdelay_58 (dlygate4sd3_1)                     high 5.089 ns
  tapdelay_86 (dlygate4sd2_1)                     high 5.128 ns
  tapdelay_121 (dlygate4sd2_1)                    high 5.164 ns
  two buf_2, the tap and its subtree              high 5.188 ns at the register

The same script built the trees of runs 98 to 112, so their bank capture registers very likely
had such phases too. That is inferred, not measured: their switch checks read only the latest top
sink and the latest lane sink. The run was stopped in its route stage's detailed route, since its
tree was to be built again.

6 Run 118: trials of the tap delay cells
========================================

cts_taps.tcl was changed to put some delay cells between two sg13g2_inv_2, where a cell's slow
fall lengthens the low phase instead, and each version was tried at three threads in a scratch
folder on run 117's placement:

::

  version                                        highest high phase   taps' latest     inverted
  before (run 117)                               5.188 ns             4.47 to 4.59 ns  0
  every second cell, no allowance                5.070 ns             4.64 to 4.81 ns  203
  every second cell, 0.14 ns allowed             5.093 ns             4.45 to 4.55 ns  28
  by the pin's phase over 5.0 ns, 0.14 ns        5.117 ns             4.56 to 4.70 ns  34
  by the pin's phase over 4.98 ns, 0.2 ns,       5.059 ns             4.32 to 4.60 ns  41
  a buffer where no cell fits (commit 2b446e9)

Without an allowance the inverters' own delay (about 0.14 ns at the slow corner) overshot the
taps and took their latest arrival up by 0.22 ns, against the 5.1 ns insertion limit. Counting
cells alone left an unpaired sg13g2_dlygate4sd3_1 behind a 0.6 ns input slew at the head of some
chains, and the pin's phase on the estimate of each round moved by some hundredths of a ns before
the tree stage's repair. The version kept gives a shortest phase of 4.941 ns at the top's
registers on the estimate, the tree stage's slack -0.01 / +0.04 ns, and register arrivals of
4.448 to 5.352 ns (run 117: 4.488 to 5.358 ns). Its taps end 0.28 ns apart after six rounds
(run 117: 0.12 ns).

7 Run 119: the top with the mended tree
=======================================

make top-gds of commit 2b446e9 at twelve threads started again in run 117's build folder, whose
placement it kept, since only the tree stage's inputs had changed. The tree stage repeated the
three-thread trial exactly (41 inverted cells, slack -0.01 / +0.04 ns). The route stage took 81
minutes:

::

  Global route             72 overflow (Metal4 67, Metal5 2), run 117: 77
  Before repair            worst slack max -1.48   worst slack min -0.07   tns max -367.64
  After repair             worst slack max  0.00   worst slack min +0.05   tns max 0.00
  Detailed route           42 markers after 24 rounds (run 114: 29)

The antenna stage repaired 549 nets and kept 98 router markers and one antenna net (run 114: 52
and one). The timing ECO then read -0.820 ns of setup at the slow corner and -0.088 ns of hold at
the fast corner on its extraction (run 114: -0.841 and -0.048 ns), and its setup and hold repair
stopped two minutes in:

::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_reorderer/_4865_/Y' and
  net 'u_reorderer/_1024_' at grid (5259600, 1335600): found route to 6 pins, expected 8

The antenna stage's diodes join their nets after the global route, so the global route of such a
net misses their pins, and the resizer stops when it buffers one. Runs 108 and 114 never buffered
such a net. Commit cb17a6f holds every net with a diode, other than those at the lanes' edges,
from buffering in that repair (1,681 nets), while their drivers can still be sized. The stage,
started again from its extraction, then ended at setup +0.011 ns, hold +0.211 ns slow and
+0.051 ns fast on its estimate (run 114: +0.022 and +0.050 ns), with 366 buffers for slew and
capacitance, 27 for setup and 15 for hold. The timing ECO's new route of the whole top ended with
47 markers after 24 rounds at 12:09 (run 108: 22), and the run was stopped there, in the antenna
session after it (577 nets before repair), to leave time for the records. No patch pass, mode pass,
finish or GDS of run 119 exists.

Before the stage started again, the lane's patch stage stamp in the build folder was set by hand to
the current flow/scripts/eco_timing_patch.tcl. Its change of commit f0e4f22 touches only the clock
passes, which the lane's patch stage does not run, so the lane was not routed again and kept run
116's layout. A picture of run 119's route stage is in runs/pictures/deint_top_route.png.

8 Run 120: a trial of the mode pass on run 119's route stage
============================================================

The wideband session of flow/scripts/eco_modes.tcl of commit 2b446e9 ran at three threads in a
scratch folder on a copy of run 119's route stage database and its extraction, as run 115 did on
run 114's. That database is 0.8 ns short in wideband, so the trial shows how the session works,
not the figures of a finished layout. No route ran. The lane clock buffers were chosen as
follows, at the slow corner on the estimate, with a target of 5.023 ns from the lane's phase range:

::

  lane pin      pair chosen                  rise (old)       high phase (old)   best of 18 pairs
  u_lane0/clk   dlygate4sd2_1 and buf_8      2.719 (2.729)    4.988 (4.884)      4.988
  u_lane1/clk   dlygate4sd2_1 and buf_8      2.714 (2.725)    4.987 (4.883)      4.987
  u_lane2/clk   dlygate4sd2_1 and buf_8      2.705 (2.718)    4.988 (4.883)      4.988
  u_lane3/clk   dlygate4sd2_1 and buf_8      2.704 (2.709)    4.988 (4.885)      4.988

No pair reaches the target: pairs of buffers give 4.891 to 4.959 ns, and a delay cell ahead adds
at most 0.03 ns more, at 0.1 to 0.36 ns of rise. The useful skew delayed 28 registers, with
shorter phases of 4.957 to 4.999 ns on the estimate, and the session ended at setup 0.102 ns,
hold 0.209 ns slow and 0.050 ns fast.

A netlist of the session's database with placement-estimated parasitics (checks/sim/
placed_netlist.tcl) and the routed lane of run 116 were then read by make check-switch at the slow
corner only. Its first reading probed none of the skewed registers, since the tool names a skew
cell under its load's unit (u_dec_port/skew_buffer54131); commit 8926f30 finds them by the last part
of the name. The second reading gave:

::

  switch_ns             78.5 ns from the setup phase, 38.5 ns from pready
  switch output         4.986 ns
  latest top sink       4.979 ns    u_dec_port/entry[0][609] (a skewed register)
  latest sink, lanes    4.955 to 4.967 ns
  skewed registers      4.945 to 4.999 ns (simulation, 28 registers)
  every clk_dp pin      4.902 ns from sta, at u_lane0/u_demapper/stage1_b[0][8]
  SWITCH FAIL: 29 problems; ... shortest phase 4.945 ns (sta: 4.902 ns), corners slow, 764 s

The check fails, as it must under 5.0 ns. The shortest phase lies inside the lanes: the best lane
pin phase of 4.988 ns less the lane tree's 0.091 ns. That is 0.007 ns under the 4.909 ns listed, on
an estimate, and no routed layout of the current flow has been measured. A scratch session that
put pairs of inverters in place of the buffers read 4.947 to 5.014 ns at lane 0's pin, but its
constraints were not the mode pass's (it read the buffers at 5.036 ns), so its figures are not
comparable, and it was not taken further.
