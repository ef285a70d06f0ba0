.. ------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ------------------------------------------------------------------

=============================
bluegrass-deint design review
=============================

1 Findings
==========

The plan was read against the requirements alone, and each fault below was shown with a concrete
failing case. R1 to R9 come from the first reading, S1 to S6 from a second reading of the fixed plan.
T1 to T5 come from a reading of the changed return of an aborted or dropped frame's pages in one
request (specification, sections 6.3, 6.5 and 9.4), against the requirements and the plan alone.
U1 to U8 come from a reading of the bank arbiter's full-queue rank and of the link table's place
beside the reader (sections 6.4, 6.5, 8, 9.1 and 9.4), also against the requirements and the plan
alone. The reading worked its cases through a cycle model of its own, written from the plan, and
the cases that the model failed were then simulated on the RTL.
The specification carries every fix. The findings are listed in the following table with the test
or run that covers each. Test names are runs of the testbench, and results are kept with the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - In narrowband with four lanes mid-frame, presetn alone reset MODE, so clk_dp went back to
       clk_w while the front ends ran at the narrowband rate, and it also reset SKEW, SEED, SCALE and
       GROUP in mid-frame.
     - high
     - MODE and every configuration register are reset by rst_n only. presetn clears only the APB
       transfer logic and its read-data register.
     - resets (presetn alone in mid-traffic in each mode, MODE read in the first cycle after it)
   * - R2
     - A whole quad per frame dropped frames in ordinary traffic. With four lanes of 16APSK normal
       frames at 90 Msym/s, a lane's next frame found no free quad while its previous quad was still
       being read.
     - high
     - The store is paged (160 pages of 128 words). An open frame holds only the pages it has
       written, and the reader frees each page as it leaves it.
     - workload (frame ends 500 to 1,000 cycles apart), capacity (four lanes ending 16APSK normal
       frames in one cycle), drop count 0
   * - R3
     - The 24-bit stamp wrap inverted the release order. A frame stamped 16,777,000 waited behind a
       newer frame of its group stamped 100 after the wrap, and a long dec_ready stall made stored
       frames look newer than the counter.
     - high
     - A stamp is compared only until its frame passes, against representatives and frontiers that
       lie within 2^23 cycles for carriers of 1 Msym/s and more. Passing is kept. STAMP presets the
       counter.
     - wrap, model reorder_pipeline (stamp of a few bits)
   * - R4
     - clk_w has phases of exactly 5.0 ns. Rise and fall delays of the gate, OR and mux cells differ
       at the slow corner, so the switch output had a low phase under 5.0 ns in every wideband cycle.
     - high
     - The OR is built from inverting stages matched for rise and fall. The phases are measured at the
       switch output and the register clock pins at each corner, and a residual under 5.0 ns stays
       listed with its figure, since the limit has no margin.
     - switch, own switch check on the routed netlist with SDF at three corners (run 95: shortest
       phase 4.985 ns at the switch output and 4.909 ns at the farthest lane sink, slow corner, open)
   * - R5
     - The latency budget left out write parity and arbitration. The tail words of a 16APSK normal
       frame (1,012, 2,024, 3,037, 4,049) all lie in banks 0 and 1, writable only in odd cycles, and
       short frames of three lanes in one quad with a round-robin pointer past the oldest lane went
       over 24 cycles.
     - high
     - Each write port queues four words, a frame is finished once its last word is queued, and the
       arbiter favours the oldest frame. Every queued word is written within 32 cycles, before the
       reader reaches the first column tail at beat 126. The budget has a read-parity row and totals
       22 of 24 cycles.
     - release (both parities, every arbiter state), assertion that no read meets a queued word
   * - R6
     - Lanes 0 and 1 bonded with SKEW 0 took sym_sof in one cycle. Lane 1's shorter frame finished
       first and left first, against the rule that equal stamps go to the lower lane.
     - high
     - The order key (stamp, lane) is applied against open and finished frames and against
       frontiers alike.
     - order (two-lane equal-stamp case), model reorder_pipeline
   * - R7
     - The bank grant was described both as registered and as combinational. A grant registered in
       the spine takes two cycles from the lane request to the macro pins.
     - medium
     - The queue heads are the only registers, and the grant is combinational from them to the 4:1
       select at the bank's pins.
     - timing report, spine registers to A_MEN of the farthest bank (run 95, slack +0.335 ns at
       the slow corner, every path from a register in the same cycle)
   * - R8
     - The grant budget held 0.8 ns for uncertainty and skew, less than 0.3 ns plus 0.7 ns, had no
       derate, and started at the arbiter instead of the farthest write port.
     - medium
     - The budget is recomputed from the farthest write port with uncertainty, skew and a 5% derate,
       6.75 ns against 10.0 ns.
     - timing report of the grant path (run 95: data path 8.51 ns, slack +0.335 ns)
   * - R9
     - The FIFO sizing rule could take a lane just under 16,000 cells at depth 32 to depth 64, adding
       entries that no stall needs, and four taller lanes would no longer fit the die height.
     - medium
     - None to the sizing rule, which the requirements fix. The depth is never below what the worst
       write-port stall needs (30 entries), and the lane outline and die height follow the
       synthesized area.
     - CI floorplan check of lane utilization and outline, workload at worst contention with
       overflow count 0
   * - S1
     - The store overflows for bonded groups while dec_ready is high. Three bonded 16APSK normal
       carriers with one lane late by 60,000 cycles need 192 pages or more, and a long QPSK frame
       at 1 Msym/s holds back the frames of two bonded 16APSK lanes for 3.3 million cycles.
     - high
     - The limits are derived from 160 pages and specified (specification, section 10), with the rule
       for the frame that is dropped beyond them.
     - capacity
   * - S2
     - Frames of one group passing in one cycle could leave out of order. With A (stamp 100) open on
       lane 1 and B (120) on lane 0 and C (110) on lane 2 finished, B and C passed together once A
       was out of the way, and B, on the lower lane, left first.
     - high
     - A frame is compared with each other lane's representative (its oldest not-yet-passed frame,
       or its frontier), so at most one frame of a group passes in a cycle.
     - order, model reorder_pipeline
   * - S3
     - A lane looked idle just after its start of frame. A frame whose sym_sof had been sampled was
       not yet seen by the reorderer, the lane's frontier moved past its stamp, and a younger frame of
       another lane passed first.
     - high
     - frm_start has a fixed latency of two cycles beside the FIFO, and the frontier keeps a margin M
       that covers it and the reorderer's own register.
     - order (SKEW 50,000 case)
   * - S4
     - The front ends and decoders had no clock with the phase of clk_dp, so the port budgets had no
       reference once clk_dp has passed the switch and its tree.
     - high
     - clk_dp is forwarded on clk_dp_out, balanced to the mean arrival at the port registers, and the
       port budgets count from the mean arrival at the top's registers, which the registers on port
       paths lie within 0.3 ns of.
     - port budgets and port-register skew of the sign-off run in every mode (run 95), the own clock
       check of clk_dp_out against the port registers' mean (runs 100 and 102, on estimated parasitics)
   * - S5
     - A dropped frame's queued word could overwrite another frame's data. Its pages were returned
       while the word still waited in the queue, a page was given to a new frame, and the word was
       written afterwards.
     - high
     - The frame's queued words are invalidated in the cycle of the drop or abort, and its pages are
       returned only afterwards.
     - capacity, assertion in the store, model store_messages
   * - S6
     - The plan stated both that rst_n resets MODE and that rst_n alone leaves the mode unchanged.
     - medium
     - MODE resets to 0 (wideband), and rst_n returns clk_dp to clk_w.
     - resets
   * - S7
     - The plan's estimate of 13,000 cells for the top's own logic did not hold. The first synthesis
       of the top (ORFS, lanes as black boxes) gave about 59,000 logic cells against the 39,000 that
       the size check allows, mostly in the reorderer, the link table and twenty 64-bit write selects.
     - high
     - Banks k and k + 2 of a quad, which are never written in the same cycle, share one write select
       placed between them (row order k = 0, 2, 1, 3), the reorderer keeps three records a lane and a
       once-written table, the link table takes one write a cycle, and data registers load under
       clean enables so that synthesis gates their clocks.
     - size check of the top's synthesized netlist (runs table)
   * - S8
     - A frame tag of one bit in the write queue matched the frame two back. A complete frame whose
       last words were still queued, followed by two frames aborted before their first word, lost
       words to the second abort.
     - high
     - Queued words of the frame being written are tracked by count.
     - capacity (two quick aborts after a complete frame)
   * - S9
     - A lane could start a third frame while the reorderer still held two of its frames awaiting
       their terminal, overflowing its records (protocol model store_messages).
     - medium
     - A supported sym_sof that finds two frames awaiting their terminal aborts the frame open at the
       port and is skipped.
     - errors (four sym_sof three cycles apart), model store_messages
   * - T1
     - A queue stall of lane 3 of the full 32 cycles, followed at once by a page crossing in which
       four bonded 16APSK lanes ask for a page together (round robin) and then write two links each
       (lower lane first), holds lane 3's words for about 46 cycles at 29 symbols in 32, which would
       need about 41 FIFO entries against 38.
     - high
     - None. The chain was driven in simulation, four lanes in step at SKEW 0 with lane 3 losing every
       tie. It held lane 3's wr_ready low for 17 cycles, which the lane's write queue absorbed. In
       3,778 runs at 29 symbols in 32 cycles (about 289 million cycles) the highest FIFO fill was 28
       of 38 and no symbol was lost. That is the worst case found, not a bound.
     - probe runs outside the testbench, not repeatable in CI
   * - T2
     - In a store already past the page demand of section 10, a lane refused a page drops its frame,
       and requests of other lanes refused in the next two cycles, before that frame's return reaches
       the allocator, drop their frames too.
     - low
     - None. The store is sized so that no frame is dropped within the section 10 demand, and a
       refusal needs a store past it. Which further frames are dropped is not stated in the
       interface document.
     - capacity (frames dropped in a full store, DROP_COUNT checked)
   * - T3
     - The plan did not state how the terminal of a dropped frame is taken, since wr_ready stays low
       after a taken terminal until the reorderer has the finish or removal.
     - low
     - None yet. The removal is reported at the drop. The interface document gives no row for the
       terminal of a dropped frame.
     - capacity (frames dropped in a full store, the run passes)
   * - T4
     - The model's port waited for its return to act, so the model could not fail for a close or
       return that meets the lane's next request, and the assertion that a return frees only open
       pages of its lane holds by construction.
     - low
     - A model in which the port can ask before its return acts also passed (443 s, not kept, since it
       runs past the five-minute budget), and the model fails with the close removed. The RTL asserts
       that no page reaches a lane whose close or return acts.
     - model store_messages, assertions in page_alloc
   * - T5
     - The specification gave the FIFO's pointers widening at depth 39 as the reason for the cell step
       from depth 38 to 39. Both depths use 6-bit pointers.
     - low
     - The claim is removed. The depth rule is unchanged.
     - none
   * - U1
     - In the reading's model, four unbonded 16APSK lanes with lanes 0 to 2 at 0.885 symbols a cycle
       and lane 3 at 0.9 still overflowed lane 3's FIFO under the full-queue rank, because a lane
       whose pipeline runs also fills its queue whenever it loses a slot. Lanes 0 to 2 at 0.87, 0.89
       and 0.895 overflowed as well.
     - high
     - Not shown on the RTL, whose lane write queue holds two words a column ahead of the port, which
       the model left out. On the RTL every one of these cases kept every FIFO at one entry. The
       sentence that called a full queue a stalled pipeline is corrected. Keeping lanes in step out of
       one quad by the page choice, which the reading proposed, is not made.
     - rates, bursts; probe runs outside the testbench (runs/bank_contention.rst)
   * - U2
     - The FIFO depth rule covers one stall. A lane at 29 symbols in 32 cycles (0.906 a cycle, not 0.9)
       gains in every stalled cycle and drains 0.094 entries in every other, so stalls in more than
       about 9% of its cycles fill any FIFO, and the plan bounds neither their number nor their
       spacing.
     - high
     - None yet. The share of stalled cycles is not bounded in the plan. In 773 probe runs at 29
       symbols in 32 cycles on the RTL the highest fill was one entry, which is the worst case found,
       not a bound.
     - rates, bursts; probe runs outside the testbench
   * - U3
     - An oldest frame whose last words wait behind a full queue of another lane at their banks is
       finished late. In the model four 16APSK normal lanes at 0.9, lane 0 one cycle ahead, gave a
       release latency of 28 cycles against 24.
     - high
     - Not shown on the RTL. Four 16APSK normal lanes at 0.9 and at 29 symbols in 32 cycles, lane 0
       one to eight cycles ahead, and the same with short frames, gave 23 and 24 cycles. The release
       run does not hold this case, and the 24-cycle budget has no margin for it.
     - release; probe runs outside the testbench
   * - U4
     - The 32-cycle bound on a queued word is asserted but not derived. In the model a lane at 0.895
       whose frames start later waited 45 cycles, and a QPSK lane at 0.5 beside three 16APSK lanes
       at 0.9 waited 50 cycles.
     - medium
     - Not shown on the RTL, where both cases ran without the store's assertion firing and with every
       FIFO at one entry. The bound is still not derived.
     - bursts (the store's assertion); probe runs outside the testbench
   * - U5
     - The interface document's row for two lanes requesting one bank gave the grant by frame age
       alone, and the errors run's entry still said that lane 3 loses every bank tie.
     - medium
     - Both state the full-queue rank.
     - none
   * - U6
     - The plan did not state when the lane passes its words to the write port, and every bound on
       the banks depends on it.
     - medium
     - Section 4.6 states the order (two places a column, lowest column first, one word a cycle).
     - kat, workload
   * - U7
     - The stamp that ranks a finished frame's words still in the queue was not defined.
     - low
     - Section 6.4 states it. The lane's rank is that of the frame its port works on, so those words
       rank with the lane's next frame.
     - release
   * - U8
     - The link table's text left the cycle in which a link can be read unclear, granted links both
       in round robin and lower lane first, and left the margin to the finish report at zero.
     - low
     - Section 6.5 gives the cycles (chosen in n, readable from n + 3, report from n + 3) and the
       lower-lane-first choice. The margin stays at zero, since the reader reads a link no earlier
       than 64 cycles after it reaches its page.
     - capacity, workload
