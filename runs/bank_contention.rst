.. ------------------------------------------------------------------
.. bank_contention.rst
.. Bank write contention within the input limit
.. ------------------------------------------------------------------

==============================================
Bank write contention within the input limit
==============================================

The bank arbiter of commit 7a7e05f granted each bank to the lane with the oldest frame, ties to the
lower lane. Simulations of scratch copies of the RTL, with throwaway benches outside the testbench,
found two faults within the interface's input limit of 29 symbols in any 32 cycles. The bench's rates
and bursts runs now hold one case of each, and both failed on that RTL:

::

  BENCH FAIL [rates] rates: lane 3 OVERFLOW_COUNT after the first frames: 0x1d4 reads 0x00000001
  BENCH FAIL [rates] frame 6 of lane 3 (modcod 22 normal, stamp 1018) never left
  [148829000] %Error: store_write_port.sv:639: Assertion failed in
    deint_top_tb.dut.g_port[3].u_write_port.g_age[3]: queued word not written within 32 cycles

1 Cause
=======

In the rates case four unbonded lanes start 16APSK normal frames in one cycle, lanes 0 to 2 at 0.885
symbols a cycle and lane 3 at 0.9. Their first pages come from one quad, so at every 16 symbols each
lane queues two words for one bank and two for the next, in the same cycles as the other lanes. Each
bank is written only in every other cycle, so eight words at one bank take 16 of the 17.8 cycles
that 16 symbols last. Lane 3 lost every tie. A trace of its port showed stalls of 3 to 16 cycles
in runs, and its FIFO filled from 1 to 38 entries in about 1,500 cycles while lanes 0 to 2 never held
more than one entry. Lane 3 is the faster lane, but it could not pass the others, since it lost the
banks to them, so the 0.015 symbols a cycle between the rates stayed in its FIFO. In the bursts case
lane 3 starts 412 cycles after three lanes in step and holds the youngest frame. Its queued words
waited behind the older lanes' words at the same banks for up to 39 cycles.

2 Trials
========

Each rule was simulated on the rates case and on the bench's release run, which times the
specification's 24-cycle latency.

========================================================  =================  ==============
Rule                                                      rates case         release_cycles
========================================================  =================  ==============
oldest frame first (commit 7a7e05f)                       lane 3 fill 38,    24
                                                          overflow
head waiting 6, 10 or 16 cycles first, then oldest        overflow in each   24
least recently granted lane first, per bank               fill 1             25
full write queue first, then oldest (commit f875a81)      fill 1             24
========================================================  =================  ==============

A priority for a head that has waited does not help, because the lane again waits for each of its
words and gets about one word in eight cycles, less than the 0.225 words a cycle that it needs. The
least recently granted order serves the lanes equally and removes the overflow, but the oldest frame
then shares the banks of its tail words, and one release in the release run took 25 cycles. A full
queue first serves exactly the lane whose pipeline is stalled and leaves the oldest frame in front of
every lane that still has room, so the release figure stays at 24.

3 Probe runs on the chosen rule
===============================

The 61 probe configurations in which the 32-cycle assertion had fired (of 3,598 runs of four 16APSK
lanes at 29 symbols in 32 cycles, SKEW up to 400, lanes up to 412 cycles apart) were run again on
commit f875a81's arbiter. Then 712 new random runs of the same probe were made: 150 with mixed groups,
patterns, pilots and offsets, 150 with the lanes in step, 262 with a late youngest lane and 150 that
line up a long queue stall with a page crossing of four lanes (56 million cycles in all).

=======================================  ===============  ===============
Figure                                   commit 7a7e05f   commit f875a81
=======================================  ===============  ===============
runs with the 32-cycle assertion fired   61 of 3,598      0 of 773
longest wait of a queued word (cycles)   39               28
highest FIFO fill (of 38)                28               1
overflows                                0                0
=======================================  ===============  ===============

The probe bench reads the FIFO count and the queue ages inside the RTL and is not part of the
project. The bound of 32 cycles is not derived in the specification for the new rule. It rests on
the store's assertion, the bench and these runs.

4 Bench
=======

signoff run --only design,bench on the merge of the rates and bursts checks with commit f875a81: 18
of 18 items passed, all twelve runs, with release_cycles 24 and frame_cycles 2025. The twelve runs
took 46 s of simulation.
