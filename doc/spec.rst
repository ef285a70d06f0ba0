.. ------------------------------------------------------------------
.. spec.rst
.. Specification of the bluegrass-deint block
.. ------------------------------------------------------------------

=============================
bluegrass-deint specification
=============================

1 Design
========

bluegrass-deint sits between four DVB-S2 carrier front ends and the LDPC decoder pool of a
channel-bonded satellite demodulator. Each front end delivers the 8-bit I/Q soft symbols of its
carrier with valid, start of frame and the decoded PLS code. A lane per carrier removes the
physical-layer scrambling and the pilot blocks, demaps the symbols to 4-bit LLRs and deinterleaves
them into code order as 64-bit words. The top writes whole FECFRAMEs into a paged store of twenty
SRAM banks and sends stored frames to a 128-bit decoder port at 32 LLRs a cycle. Up to three
carriers can be bonded into a group, and a reorderer then releases the group's frames in the order
of a common start-of-frame time stamp, whatever the path skew between the carriers.

The block is built in IHP SG13G2 at 100 MHz as the two levels in the following table. The level
names are also the names of the sign-off configurations.

============  ============  ======================  ===================  ===================
Level         Module        Instances               Cell estimate        Cell limit
============  ============  ======================  ===================  ===================
deint_lane    deint_lane    u_lane0 to u_lane3      16,000               32,000
deint_top     deint_top     one                     13,000 (own logic)   26,000 (own logic)
============  ============  ======================  ===================  ===================

The lane is a hardened partition, placed four times without parameter overrides. The top holds the
lanes, twenty RM_IHPSG13_1P_1024x64_c2_bm_bist macros and the control units. Shared sizes
(LANE_FIFO_DEPTH, LANES = 4, BANKS = 20, QUADS = 5, PAGES = 160) and the register map are in the
package deint_pkg. Ports and registers are specified in the interface document.

The lane's units are given in section 5. The units of the top are listed in the following table with
their place in the floorplan.

=================  =====  ====================================================  ==========================
Module             Count  Function                                              Place
=================  =====  ====================================================  ==========================
apb_regs           1      APB slave, MODE, STATUS, IRQ_ENABLE, configuration     north end of the spine
reg_sync           1      access crossing into clk_dp, counters, IRQ_STATUS      spine
clk_switch         1      glitch-free mux of clk_w and clk_n, scan test mux      middle of the spine
reset_sync         5      release of rst_n and presetn, test-mode bypass         spine
sync_2ff           many   two-flop synchronizers of single bits                  at their receivers
clock_gate         4      lane clock gates                                       spine, beside each lane
stamp_unit         1      24-bit stamp counter                                   spine
store_write_port   4      word intake, page table, links, queue, drop, abort     spine, beside each lane
bank_arbiter       1      write grant of every bank by queue fill and age        spine
page_alloc         1      free map, page allocation, link choice                 spine
bank_write_select  10     4:1 write select shared by banks k and k + 2          spine, east edge
bank_if            20     address steering, read capture, beat select            channel below its bank
sram_1024x64       20     wrapper of the SRAM macro                              SRAM field
reorderer          1      frame stamps, passing, release queue                   east strip
store_reader       1      beat reads, link following, page frees                 east strip
link_table         1      next page of every page                                east strip
read_merge         1      OR merge of the selected words                         channels and east strip
dec_port           1      beat buffer, output register and beat hold             east edge
=================  =====  ====================================================  ==========================

2 Clocks and modes
==================

2.1 Clocks
----------

The clocks are listed in the following table. Every SDC, script and limits file uses these names.

=========  =============================================  ==============  ======================================
Clock      Source                                         Period          Use
=========  =============================================  ==============  ======================================
clk_w      port clk_w                                     10.000 ns       wideband reference
clk_n      port clk_n                                     18.518 ns       narrowband reference, asynchronous
clk_dp     clk_switch output, then the scan test mux      of its source   lanes, store, reorderer, decoder port
pclk       port pclk                                      20.000 ns       APB, asynchronous to all others
scan_clk   port scan_clk                                  40.000 ns       scan shift only
=========  =============================================  ==============  ======================================

2.2 Modes
---------

The SDC has three modes. In wideband clk_dp is a generated clock of clk_w, and in narrowband of
clk_n, each selected at the clock switch by case analysis. In shift, test_mode and scan_en are 1 and
scan_clk is the only clock. It reaches every flop through test muxes at the roots of clk_dp, pclk
and the clock switch's own clk_w and clk_n flops. Setup uncertainty is 3% of the period and hold
uncertainty 50 ps in every mode, and OCV derates are 5% early and late on cells and nets.

Carriers run to 90 Msym/s in wideband (0.9 symbols a cycle) and to 45 Msym/s in narrowband
(0.833 symbols a cycle of clk_n). The lowest supported symbol rate is 1 Msym/s in both modes.

2.3 Clock switch
----------------

The MODE register selects the source of clk_dp (0 clk_w, 1 clk_n). The clock switch (clk_switch) is
a glitch-free mux built from kit cells. For each source the select passes a two-flop synchronizer
clocked on that source's falling edge and drives a latch-based clock gate. A source's gate opens
only after the other source's gate is seen closed, through that gate's enable synchronized into the
opening source. The gated clocks are ORed by inverting stages (inverters and a NAND2) chosen to match
rise and fall delays, and a test mux then selects scan_clk when test_mode is 1.

MODE goes directly to the switch's synchronizers, so a MODE write completes on APB at once. The
switch then takes at most three edges of the old clock to close its gate, three edges of the new
clock to see it closed, and one period of the new clock for the first pulse. This gives an estimate
of 104 ns from clk_w to clk_n and 96 ns from clk_n to clk_w, against the specification's limit of
200 ns from the APB write. switch_ns counts from apb_pready of the MODE write to the first clk_dp
pulse of the new source. A MODE write that lands while a switch runs is accepted, and clk_dp
settles on the last value written within two switch times (400 ns) of that write.

Each gate passes only whole pulses, and clk_dp stays low between the last pulse of the old source
and the first of the new, so the switch itself makes no phase of clk_dp shorter than a phase of its
source. The limit of
5.0 ns has no margin against clk_w's exact 50% duty cycle. Any duty-cycle distortion from the port
to the switch output and to the register clock pins is therefore measured at each corner, and a
residual under 5.0 ns is listed with its figure. The clock tree's delay cells fall slower than they
rise, so the tree puts one between two inverters wherever the high phase ahead of it is already
long, and each lane's clock pin is driven
at the high phase that keeps the shortest phase inside the lane longest.

STATUS.mode_active is 1 while the clk_n gate is open. STATUS.switch_busy is 1 unless exactly one
gate is open and it is the one MODE selects. Both are read through two-flop synchronizers in pclk,
so they lag the gates by two to three pclk cycles. After a MODE write that changes the source,
switch_busy reads 0 only once the new source's gate is seen open, because MODE itself is compared in
pclk. The switch can end before the next read.

A switch must be made with the lanes drained (every lane disabled and idle, no frame in the store).
The switch does not lose data by itself, since clk_dp only pauses, but the symbol rate limits of
the new mode apply at once.

2.4 Lane clock gates
--------------------

Each lane's clock is gated in the top by clock_gate (a wrapper of sg13g2_slgcp_1). The enable is
LANE_CTRL.enable (clk_dp copy) or not frm_idle, so a disabled lane runs until it has drained and
then stops. The gate is also open while clk_dp's reset is asserted, so each lane gets the clk_dp
edges that come before the reset synchronizer releases. The gate's test enable comes from the scan
controls, so every lane flop shifts in shift mode.

2.5 Forwarded clock
-------------------

The front ends and the decoder interface have no clock of their own with the phase of clk_dp, so clk_dp
is forwarded on the port clk_dp_out. Its insertion is balanced to the mean arrival of clk_dp at the
port registers of the symbol inputs and the decoder port. The route stage puts delay cells ahead of its
port buffer, on the written tree, until it is within 0.08 ns of that mean at the slow corner on the
placement's estimate, and it must stay within 0.3 ns of it at both corners in both modes, the
sign-off's bar for registers on port paths. The constraints count the port budgets of section 11.5 from
the mean arrival at the top's own registers, and the registers on port paths lie within the same bar of
it.

3 Resets
========

3.1 Reset inputs
----------------

There are two reset inputs, both active low and asserted asynchronously. Their effect alone is given
in the following table.

=========  ==========================================  ===========================================  ===========
Reset      Clears                                      Leaves unchanged                             Minimum
=========  ==========================================  ===========================================  ===========
rst_n      MODE, every configuration register,         the APB transfer state machine and its        100 ns
           IRQ_STATUS, counters, crossing handshake,   read-data register (cleared by presetn),
           stamp counter, cycle parity, page           SRAM contents
           allocator, write ports, reorderer, reader,
           decoder port, lanes, both clock switch
           gate enables
presetn    the APB transfer state machine and its      MODE, every configuration and status         40 ns
           read-data register                          register, the crossing handshake, apb_irq,
                                                       all of clk_dp
=========  ==========================================  ===========================================  ===========

rst_n is released through a two-flop reset synchronizer (reset_sync) in each of clk_dp, clk_w, clk_n
and pclk. The lane's rst_n port is driven from the top's clk_dp synchronizer. presetn is released
through a two-flop synchronizer in pclk.

When test_mode is 1, each of the five synchronizers passes its reset input straight to its output
through a kit multiplexer (sg13g2_mux2_2). The tester then drives every reset directly, and the ten
synchronizer flops can be placed in scan chains without resetting the design while they shift. The
two flops are otherwise unchanged, the first feeding only the second. The functional modes hold
test_mode at 0, so the bypass is never selected in operation.

The rst_n minimum of 100 ns is five periods of pclk, the slowest functional clock. Every flop is
reset asynchronously, so no clock edge is needed to enter reset. The length is set by the parts
that need a clock phase or a settled reset tree. The clock switch's gate latches take the cleared
enables only in a low phase of their source (up to 18.5 ns for clk_n), and the reset must reach every
flop of both ends of each crossing handshake (reg_sync) before it ends, so that no end leaves reset
holding a half-finished toggle. Five pclk periods cover these with margin in either mode.

The presetn minimum of 40 ns is two pclk periods. presetn clears only pclk flops with an asynchronous
reset. Two periods make sure that a transfer in its setup or access phase sees a pclk edge in reset
and is abandoned. The crossing handshake is deliberately outside presetn, so its length need not
cover a clk_dp round trip. Shorter pulses of either reset are not supported.

3.2 Release after rst_n
-----------------------

rst_n clears both gate enables of the clock switch, so clk_dp stops while rst_n is low. After rst_n
rises the domains leave reset in the following order.

1. pclk leaves reset at the second pclk edge. MODE is 0 and the configuration holds its reset values.
2. clk_w and clk_n leave reset at their second edges. The clk_w side of the switch then sees MODE = 0
   and the clk_n gate closed, and opens its gate. rst_n therefore always returns clk_dp to clk_w.
3. clk_dp leaves reset at its second edge after it starts, at most about 240 ns after rst_n rises
   (two clk_w periods, the opening of the gate within the switch time, and two clk_dp periods).
   The lanes' clocks run for those two edges and are then gated off, because LANE_CTRL.enable is 0
   and frm_idle is 1.

Between steps 1 and 3 an APB access that needs clk_dp waits with apb_pready low, and an access
answered from pclk completes normally.

3.3 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The symbol inputs are ignored
while the lane is in reset, dec_valid is 0 and dec_ready is ignored in reset of clk_dp, and
apb_pready stays 0 while rst_n is asserted in pclk or while presetn is asserted. While presetn is
asserted, apb_prdata and apb_pslverr are also 0. The outcome of accesses that meet a reset is given
in the interface document.

4 Received frames
=================

This section gives the facts of ETSI EN 302 307-1, "Digital Video Broadcasting (DVB); Second
generation framing structure, channel coding and modulation systems for Broadcasting, Interactive
Services, News Gathering and other broadband satellite applications; Part 1: DVB-S2", that the lane
uses. Part 2 of the standard, ETSI EN 302 307-2, "Part 2: DVB-S2 Extensions (DVB-S2X)", is cited
only for its extended PLS codes, which are not supported. The model, the testbench and the RTL use
these definitions bit for bit.

4.1 PLS code and MODCODs
------------------------

sym_pls carries the PLS code of the frame (EN 302 307-1, clause 5.5.2.2). sym_pls[7] = 0 marks a
DVB-S2 code, sym_pls[6:2] is the MODCOD, sym_pls[1] the TYPE MSB (1 = short FECFRAME) and sym_pls[0]
the TYPE LSB (1 = pilots on). sym_pls[7] = 1 marks a DVB-S2X extended code (EN 302 307-2, clause
5.5.2), which is skipped as unsupported.

The supported MODCODs are listed in the following table. Column order is the order in which the
interleaver columns are read into the label bits b0, b1, b2, b3 (EN 302 307-1, clause 5.3.3), and
gamma is the 16APSK ring ratio (EN 302 307-1, clause 5.4.3).

=======  ==========  =================================================  =======  ============  ========================================
MODCOD   Modulation  Code rate                                          Columns  Column order  Gamma
=======  ==========  =================================================  =======  ============  ========================================
1..11    QPSK        1/4, 1/3, 2/5, 1/2, 3/5, 2/3, 3/4, 4/5, 5/6, 8/9,  none     none
                     9/10
12       8PSK        3/5                                                3        2, 1, 0
13..17   8PSK        2/3, 3/4, 5/6, 8/9, 9/10                           3        0, 1, 2
18..23   16APSK      2/3, 3/4, 4/5, 5/6, 8/9, 9/10                      4        0, 1, 2, 3    3.15, 2.85, 2.75, 2.70, 2.60, 2.57
=======  ==========  =================================================  =======  ============  ========================================

MODCOD 0 is a dummy PLFRAME and is skipped. MODCOD 24 to 28 (32APSK) and 29 to 31 (reserved) are
skipped as unsupported. A short FECFRAME with MODCOD 11, 17 or 23 (rate 9/10) is not defined and is
skipped as unsupported. The code rate matters to the lane only for the 16APSK ring ratio and the
column order of 8PSK 3/5.

4.2 Frame geometry
------------------

A FECFRAME has n_ldpc = 64,800 bits (normal) or 16,200 (short). With eta = 2, 3 or 4 bits a symbol it
gives S_d = n_ldpc / eta data symbols in S = S_d / 90 slots. With pilots on, a block of 36 pilot
symbols follows every 16 slots, except after the last, so there are P = floor((S - 1) / 16) blocks
(EN 302 307-1, clause 5.5.3). Counted from the first symbol after the PLHEADER, block p (p = 0 to
P - 1) occupies positions 1440 (p + 1) + 36 p to 1440 (p + 1) + 36 p + 35. The frame after the
PLHEADER has S_d + 36 P symbols. The geometry of every frame kind is given in the following table.
Rows are the interleaver rows Nr = n_ldpc / eta (for QPSK, the data symbols).

=============  ======  =====  ======  =======  ======  =====  =====  =====
Frame          S_d     Slots  Pilot   Symbols  Rows    Words  Beats  Pages
                              blocks  (pilots
                                      on)
=============  ======  =====  ======  =======  ======  =====  =====  =====
QPSK normal    32,400  360    22      33,192   32,400  4,050  2,025  32
QPSK short     8,100   90     5       8,280    8,100   1,013  507    8
8PSK normal    21,600  240    14      22,104   21,600  4,050  2,025  32
8PSK short     5,400   60     3       5,508    5,400   1,013  507    8
16APSK normal  16,200  180    11      16,596   16,200  4,050  2,025  32
16APSK short   4,050   45     2       4,122    4,050   1,013  507    8
=============  ======  =====  ======  =======  ======  =====  =====  =====

4.3 PL scrambling
-----------------

The PL scrambling sequence is regenerated as in EN 302 307-1, clause 5.5.4. The two registers follow
x(i+18) = x(i+7) + x(i) and y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i), modulo 2. At each frame
start the x register is loaded from SEED (x(k) = SEED bit k) and the y register with all ones. The
standard's x start state for scrambling code n is x(0) = 1 advanced n steps, so software writes that
state, and the reset value 1 is code 0. For symbol i, counted from 0 at the first symbol after the
PLHEADER with pilots included, the lane computes the following.

::

  z0 = x(0) ^ y(0)
  z1 = x(4) ^ x(6) ^ x(15) ^ y(5) ^ y(6) ^ y(8) ^ y(9) ^ y(10) ^ y(11)
       ^ y(12) ^ y(13) ^ y(14) ^ y(15)
  R  = 2 z1 + z0

Both registers then step once (new x(17) = x(0) ^ x(7), new y(17) = y(0) ^ y(5) ^ y(7) ^ y(10), the
other bits shift down by one). The transmitter rotated each symbol by exp(j R pi/2), and the lane
rotates it back by exp(-j R pi/2) as in the following table. Negation saturates (-(-128) = 127).

===  =========  =========
R    I out      Q out
===  =========  =========
0    I          Q
1    Q          -I
2    -I         -Q
3    -Q         I
===  =========  =========

Pilot symbols are descrambled with the rest and then removed. Only the S_d data symbols go on, as
rows j = 0 to S_d - 1.

4.4 Constellations
------------------

The labels and points follow EN 302 307-1, clause 5.4. The label bits are b0 b1 b2 b3, with b0 the
first bit of the symbol. The integer reference points have radius 96 for the PSK rings and for the
16APSK outer ring. They are given in the following table as (X, Y) by label value
v = 8 b0 + 4 b1 + 2 b2 + b3 for 16APSK, v = 4 b0 + 2 b1 + b2 for 8PSK and v = 2 b0 + b1 for QPSK.

===  ===========  ===========  ===========
v    QPSK         8PSK         16APSK
===  ===========  ===========  ===========
0    (68, 68)     (68, 68)     (68, 68)
1    (68, -68)    (96, 0)      (68, -68)
2    (-68, 68)    (-96, 0)     (-68, 68)
3    (-68, -68)   (-68, -68)   (-68, -68)
4                 (0, 96)      (93, 25)
5                 (68, -68)    (93, -25)
6                 (-68, 68)    (-93, 25)
7                 (0, -96)     (-93, -25)
8                              (25, 93)
9                              (25, -93)
10                             (-25, 93)
11                             (-25, -93)
12                             (c, c)
13                             (c, -c)
14                             (-c, c)
15                             (-c, -c)
===  ===========  ===========  ===========

The 16APSK inner coordinate is c = round(96 cos(pi/4) / gamma), which gives the values in the
following table.

==========  =====  =====  =====  =====  =====  =====
Rate        2/3    3/4    4/5    5/6    8/9    9/10
==========  =====  =====  =====  =====  =====  =====
gamma       3.15   2.85   2.75   2.70   2.60   2.57
c           22     24     25     25     26     26
==========  =====  =====  =====  =====  =====  =====

4.5 Demapper arithmetic
-----------------------

The demapper computes max-log LLRs exactly as follows, in signed integers.

::

  m_p   = 2 (I X_p + Q Y_p) - (X_p^2 + Y_p^2)                     for every point p
  D_b   = max{ m_p : bit b of p is 0 } - max{ m_p : bit b of p is 1 }
  LLR_b = clamp( floor( D_b * SCALE / 65536 ), -7, +7 )

The division is an arithmetic shift right by 16. A positive LLR means that the bit is more likely 0.
The LLR is a 4-bit two's complement value, and -8 never occurs. Pad LLRs are 0.

4.6 Bit deinterleaver and words
-------------------------------

For 8PSK and 16APSK with C columns and Nr = n_ldpc / C rows, the symbol of row j carries the bits of
code positions c Nr + j, one for each column c (EN 302 307-1, clause 5.3.3). Label bit b_k comes from
column col(k) of the column order in section 4.1, so the LLR of b_k of row j goes to code position
col(k) Nr + j. For 8PSK 3/5, b0 therefore comes from column 2 and b2 from column 0. QPSK has no
interleaver, and the b0 and b1 LLRs of row j go to positions 2 j and 2 j + 1.

Word w holds code positions 16 w to 16 w + 15, position 16 w + k in bits 4 k + 3 to 4 k. A normal frame
has words 0 to 4,049. A short frame has words 0 to 1,012, and word 1,012 holds positions 16,192 to
16,199 with eight pad LLRs in bits 63 to 32. Because Nr is not a multiple of 16 for 8PSK and 16APSK,
a column boundary can fall inside a word. The lane then holds the word's head fragment until the
column tail completes it. Every word is written exactly once and whole, in any order.

Each column completes one word every 16 rows, in the row in which its code position reaches the end
of a word. The lane's write queue keeps two words a column and passes one word a cycle to the write
port, the lowest column first. The pipeline before the write queue stalls once any column holds two
words.

5 Lane
======

A lane takes at most one symbol a cycle and has no ready towards its front end, so every unit after
the ingress FIFO runs at one symbol a cycle and the FIFO absorbs stalls of the write port. The units
are listed in data-flow order in the following table.

==================  ===================  ===========================================================  ========
Unit                Module               Function                                                     Cycles
==================  ===================  ===========================================================  ========
port register                            captures sym_i, sym_q, sym_valid, sym_sof, sym_pls           1
frame control       lane_frame_ctrl      PLS decode, symbol and pilot counters, start, skip, abort    alongside
ingress FIFO        lane_ingress         LANE_FIFO_DEPTH entries of symbols and markers               1
descrambler         lane_descrambler     Gold sequence from SEED, quarter-turn derotation             1
pilot drop          lane_pilot_drop      removes each 36-symbol pilot block                           1
demapper            lane_demapper        QPSK, 8PSK and 16APSK LLRs, SCALE, 4-bit saturation          3
deinterleaver       lane_deinterleaver   16-row buffer, column order by MODCOD, word assembly         1 to 4
write queue         lane_write_queue     word queue and write port (wr_*)                             1
==================  ===================  ===========================================================  ========

A FIFO entry holds I, Q, the PLS code and the flags sof, pilot, last and abort_prev, or an ABORT
marker. The lane latency from the port register to its last word at the write port is at most 12
cycles when the FIFO is empty and wr_ready is high.

5.1 Frame control
-----------------

A sym_sof counts only with sym_valid. On the sym_sof of a supported frame, frame control writes a
SOF entry into the FIFO and pulses frm_start, with frm_pls, exactly two cycles after the port register
captured the sym_sof. frm_start therefore does not pass the FIFO and has a fixed latency, which the
reorderer's frontier relies on (section 7.2). A dummy or unsupported sym_sof pulses frm_skip and
opens no frame.

A frame is open at the port from its sym_sof until its last symbol (S_d + 36 P symbols) has arrived.
Symbols outside an open frame are ignored. The following events abort the open frame at the port and
pulse frm_abort:

* any sym_sof before the frame is complete (the new SOF entry carries abort_prev if the new frame is
  supported, or an ABORT marker is written otherwise),
* TIMEOUT consecutive cycles without sym_valid (never when TIMEOUT is 0),
* LANE_CTRL.enable cleared, after which the symbol inputs are ignored,
* a symbol that finds the FIFO full. It is lost and pulses frm_overflow, the frame's remaining
  symbols are discarded, and an ABORT marker follows.

When the abort reaches the back end, the lane flushes the partial frame (deinterleaver state and its
queued words) and sends one wr_abort transfer. Every frm_start is matched, in order, by exactly one
terminal at the write port, a transfer with wr_last or with wr_abort. A frame can have no words at
all. Frame control counts the frames between frm_start and the write port's acceptance of their
terminal. A supported sym_sof that finds two such frames aborts the frame open at the port, as an
early sym_sof does, and is itself skipped (frm_skip). A lane therefore never has more than two frames
between frm_start and terminal, which bounds the reorderer's records at three a lane.

6 Frame store
=============

6.1 Pages and mapping
---------------------

The store has 20 banks of 1024 x 64 bits, bank 4 q + k in quad q (q = 0 to 4, k = 0 to 3), each behind
sram_1024x64. A page is 128 words, 32 addresses in each bank of one quad, and the store has 160 pages.
Page p lies in quad p div 32 at addresses 32 (p mod 32) to 32 (p mod 32) + 31. Word w of a frame lies
in the frame's page n = w div 128, in bank k = w mod 4 of that page's quad, at address
32 (page mod 32) + (w mod 128) div 4. A normal frame takes 32 pages and a short frame 8, so the store
holds five normal or twenty short frames.

6.2 Bank time division
----------------------

Reads and writes are separated by a global cycle parity, a one-bit counter in clk_dp that rst_n
resets to 0 (even). STAMP writes do not change it. Banks k = 0 and 1 are read in even cycles and
written in odd cycles, banks k = 2 and 3 are read in odd cycles and written in even cycles. A read
therefore never meets a write. Each bank accepts 0.5 writes a cycle, against at most 0.225 from one
lane (16APSK at 0.9 symbols a cycle).

6.3 Write ports
---------------

A store_write_port per lane takes the lane's words, keeps the page table of the frame being written
(32 entries) and queues up to four words with their bank, address, data and frame tag. The queue
heads are registered and are the lane's bank requests. Queued words of the frame being written are
tracked by count, so an abort invalidates exactly that frame's words whatever frames came before.

Every taken word is registered in the port and handled from that register, because the lane's outputs
arrive too late in the cycle for the page table lookup. A second register takes the next word while the
first is handled, so words can be taken in consecutive cycles. A word whose frame page is already
mapped is queued in the cycle after it is taken. The first time a frame writes into one of its frame
pages, the word is held and the port asks the allocator for a page. The request is a register that
rises two cycles after the word is taken, and the answer comes from a register in the cycle after the
allocator's choice, so the word is queued three cycles after it was taken at the earliest. wr_ready is
low while a word waits behind the held one and after a taken terminal. As soon as pages n and n + 1 of a frame
are both mapped, the link from the first to the second is written. The neighbour's page is read from
the page table in the cycle of the allocation, and each link holds the port for two cycles (its
request and the registered grant), during which the frame's words wait. Links and the close and
return requests leave the port from registers, so the lane's wr_index never reaches the allocator in
the same cycle. A frame becomes finished when its last word is queued, before that word is written.
Within the input limit of the interface document (section 3.1) every queued word is written within
32 cycles, which the store asserts. The bound is held by simulation, not derived. Above the limit it
can be exceeded and the assertion can fire, for example with lanes 0 to 2 at one symbol a cycle and
lane 3 at 0.9, so the testbench's runs above the limit avoid such traffic.

The port reports a finished frame to the reorderer once its links are written and holds the report
until the reorderer answers with finish_taken. The reports of finished and removed frames cross the die
from the spine to the east strip, so the reorderer registers them on arrival and chooses among the
registered finishes. It enters the frame in the cycle it chooses it, but sends finish_taken from a
register in the following cycle, because the choice runs through its frame table and would otherwise
cross the die into the port's wr_ready logic. The port registers finish_taken on arrival for the same
reason and drops its report one cycle later. The registered report therefore stays up for at least
three cycles after the choice, and the reorderer leaves that lane out of its choice until the report
has fallen. This holds for any delay of the port between finish_taken and the fall of its report, and
a port shows no new finish for hundreds of cycles after the last.

In the cycle after a frame becomes finished, the port pulses close_frame, and the frame's pages stay
held until the reader frees them. If the allocator has no free page, the frame is dropped. All of
its queued words are invalidated in that cycle, the rest of its words up to its terminal are
discarded, and the reorderer is told. A wr_abort likewise invalidates the frame's queued words in
the cycle it is handled. In both cases the page table is cleared in that cycle and the port pulses
return_frame in the next, which returns all of the frame's pages at once (section 6.5). Only the
held word asks for a page, so no answer to the frame is still due when it ends. wr_ready is low only
in the cycle after the abort or drop, so the next frame's words are taken without waiting for the
return. A word granted in the cycle of the abort or drop is still written, into the frame's own
page, and the returned pages can be chosen again from the fifth cycle after it, so no write of a
dropped or aborted frame can reach a page given to another frame.

6.4 Bank arbiter
----------------

In each bank's write cycles the bank_arbiter grants the bank to one requesting lane. A lane whose
write queue is full goes before a lane whose queue has room, and otherwise the lane whose frame is
the oldest in (stamp, lane) order (section 7.1) wins. A lane's stamp is that of the frame its write
port works on, so the words of a finished frame that are still queued rank with the lane's next
frame. The rank is taken from the stamps of two cycles before and the queue counts of one cycle
before. A full queue holds its lane's wr_ready low, so a lane that has lost the banks to others is
served before they are, and a lane in step behind others is not held back at every bank. The stamps cross the die from the reorderer, so their order is found in two
registered steps. Banks k and k + 2 of a quad are never written in the same cycle, so they share one
4:1 write select (bank_write_select), placed at the spine's east edge in the channel below their
row. The grant is combinational from the queue-head registers to that select,
and the address and data leave the queue through a 4:1 mux on its registers, so a word reaches the
macro in the cycle of its grant. Ten selects serve the twenty banks.

6.5 Page allocator
------------------

page_alloc keeps a 160-bit free map and the lane and open bit of every page, and chooses the link
writes into the 160-entry link table. It makes one allocation a cycle from a registered queue of two offered pages and chooses
among the requesting lanes in round robin, so a waiting lane is chosen within four offers while
pages are free. The order between lanes is otherwise free. The answer is registered and reaches the
port in the cycle after the choice, either a page (alloc_grant with alloc_page) or a refusal
(alloc_empty) when the allocator holds no offered page and the free map is empty. The port's request
is still high in the cycle of the answer, so the allocator leaves an answered lane out of that
cycle's choice.

The search for free pages takes two registered steps. The first registers the first group of eight
pages that has a free page, and the second takes the first free page of that group into the offer
queue and marks it used. The queue loads only while it has room at the start of the cycle, so the
free map never waits for the lanes' requests. A group that the second step has just filled can be
chosen once more by the first, which costs one cycle without a new offer, so the allocator offers
160 pages in 179 cycles from an empty store.

Link writes are chosen one a cycle, the lower lane first, and a lane is left out of the choice in
the cycle its link grant arrives. The choice is registered together with the grant and crosses the
die through one register of the top to link_table, which lies beside the reader in the east strip.
A link chosen in cycle n is thus written at the end of cycle n + 2 and can be read from cycle n + 3.
The port reports its frame finished two cycles after the last link grant (cycle n + 1) at the
earliest, so a link is in the table by the cycle of the report. A write port drives the allocator
from its own registers and every answer is a register of the allocator, so no path runs from a lane
or a write port through the allocator into a write port within one cycle.

A granted page records its lane and is open from the cycle after the answer. A write port's
close_frame clears the open bits of its lane's pages, and its return_frame frees every open page of
its lane. Both are registered on arrival and act in the next cycle on all pages of the lane at once.
The reader frees a finished frame's pages one at a time, each after the reader has read the page's
last word. The reader's free and the returns of any number of lanes are taken in the same cycle,
since the reader frees only pages that are no longer open. A page freed or returned in cycle n is
back in the free map from cycle n + 2 and can be chosen from cycle n + 4. A request from cycle n + 1
on waits for it instead of being refused, because a registered free or return counts as free pages.
No lane is granted a page in the cycle of its close or return request or in the cycle after it, so a
request never reaches a page of the lane's next frame. The allocator asserts that a return frees
only pages that are open for its lane.

7 Reorderer
===========

7.1 Stamps and order
--------------------

stamp_unit keeps a 24-bit counter C of clk_dp cycles, reset to 0 by rst_n and preset by a STAMP
write. A frame's stamp is C in the cycle of its frm_start, less 2 and less SKEW of its lane, modulo
2^24. That is the counter value in the cycle its sym_sof was sampled, less SKEW. SKEW holds the path
delay of the lane's carrier relative to the earliest carrier of its group, in cycles, so stamps of
one group count transmission time.

Stamps are compared modulo 2^24. Stamp a is older than b when ((a - b) mod 2^24) >= 2^23. The order
key is (stamp, lane), and (s1, l1) is before (s2, l2) when s1 is older than s2, or s1 = s2 and l1 < l2.
This order is strict and total for stamps that differ by less than 2^23 (section 7.5).

7.2 Groups, frontier and representative
---------------------------------------

Each enabled lane has a GROUP field, and lanes of equal GROUP are bonded. A disabled lane takes part in
no group. A group can hold all four lanes. For each lane the reorderer keeps its unreleased frames in
order, open (started, last word not yet queued) and finished.

The frontier of lane L is F_L = C - M - SKEW[L]. It is a lower bound on the stamp of every frame of
lane L that the reorderer has not seen yet. A frame whose sym_sof was sampled in cycle n has
frm_start in cycle n + 2, is registered in cycle n + 3 and is in its lane's records, where the pass
logic sees it, from cycle n + 4. M must be at least one less than that delay, so M = 4 leaves one
cycle of margin. Without the fixed frm_start latency a lane would look idle just after its start of
frame, and a younger frame of another lane could pass first. The stamp is computed in cycle n + 2 and
reaches the records from a register, with the same value.

The frontier comes from the stamp unit in the spine, where it leaves from the lane's stamp
register one cycle ahead of F_L. It is registered again on arrival at the reorderer, together with
LANE_CTRL, so the pass logic uses F_L itself. After a STAMP or SKEW write the frontier follows one
cycle later, within the cycles whose order is free anyway.

The representative rep_L of lane L is its oldest unreleased frame that has not yet passed, open or
finished, or F_L when there is none. F_L takes part in comparisons with lane number L.

7.3 Passing
-----------

A frame E of lane a, the oldest not-yet-passed frame of its lane, passes when it is finished and
(E.stamp, a) is before (rep_b, b) for every other enabled lane b of its group. A finished frame of a
lane alone in its group passes at once. Passing is kept. An open frame never passes, so it remains
its lane's representative, or is younger than it, and holds back every younger frame of its group.

At most one frame of a group passes in a cycle. Suppose that frames E of lane a and E' of lane a' of
one group passed in the same cycle. Each is the oldest not-yet-passed frame of its lane, so
rep_a = E and rep_a' = E'. E passing needs (E, a) before (E', a'), and E' passing needs (E', a')
before (E, a). The order is strict for keys within 2^23, so both cannot hold.

Within a group, frames also pass in exact key order. This holds while each lane's frames are
stamped in order. A STAMP write that moves C back, or a raised SKEW, can break that (interface,
section 5). Suppose that E passed while an older frame X of
lane b had not. If b = a, E was not its lane's oldest not-yet-passed frame. Otherwise rep_b was X or a
frame older than X, so E could not pass. A frame that the reorderer has not seen yet on lane b has a
stamp no older than F_b, so it cannot be older than E either. Equal stamps are decided by the lane
number, also against a frontier.

If open frames were allowed to pass, a younger finished frame of the group could pass after an older
open one and leave before it. Requiring a finished frame avoids this without a wait in the release
queue.

The pairwise key comparisons are registered, so the pass logic judges the keys of the previous cycle.
A lane's key only grows younger (a younger frame, a later frontier) except across a STAMP or SKEW
write, where the order is free anyway, so a stale key of another lane
can hold a pass back but never allow one that the current keys forbid. A lane's own key is stale, and
older than its true value, only in the cycle after it passes and in the cycle after the stamp of its
next frame is read. The lane is held back in both cycles. The registered comparisons form one
consistent set of keys, so the arguments above hold for them as they stand. A frame that finishes
while it is the oldest has the same key before and after it is entered, so its pass is not delayed.

7.4 Release
-----------

A frame is releasable in the cycle it passes, and it enters the release queue then. Frames of one
group therefore enter in key order. Between groups, frames enter in the cycle order of passing, and
frames of several groups that pass in one cycle enter in lane order. The reader takes frames from
the release queue in queue order. The reader's take is registered on arrival at the reorderer, so the
frame leaves the queue one cycle after it is taken. The reader is then busy with it for at least 507
beats and never takes the same frame twice.

7.5 Wrap
--------

A stamp is compared only while its frame has not passed, and frontiers follow the counter. The
oldest not-yet-passed frame of a group is always open, because a finished frame with nothing older
before it passes at once. For carriers of 1 Msym/s and more, the longest frame (QPSK normal with
pilots, 33,192 symbols) lasts at most 3,319,200 cycles of clk_w, and a not-yet-passed frame waits at
most for the open frames of its group and a SKEW of at most 65,535 cycles. Compared stamps thus lie within about 3.4 million cycles of
each other, below 2^23 = 8,388,608, so no comparison crosses a wrap. Frames that have passed are never
compared again, so a long dec_ready stall cannot invert their order. The counter wraps every 2^24
cycles (168 ms at 100 MHz), and STAMP presets it so that a test can reach the wrap.

7.6 Abort and drop
------------------

An aborted or dropped frame is removed from the reorderer at once. If it was its lane's
representative, the next frame or the frontier takes its place. A frame that has passed is finished,
so it can no longer be aborted or dropped. Aborted and dropped frames are counted and never
released. A finished frame is never dropped, because all of its pages are mapped.

8 Reader and decoder port
=========================

store_reader sends the released frames in queue order, two words a beat. Beat b holds words 2 b and
2 b + 1 of the frame. It is read from banks 0 and 1 of the page's quad in an even cycle (b even) or
from banks 2 and 3 in an odd cycle (b odd), at address 32 (page mod 32) + (b mod 64) div 2. The
reader follows the link table every 64 beats and frees each page after its last beat. A normal frame
has 2,025 beats and a short frame 507, whose last beat has 0 in its upper word. The reader lies in the
east strip beside the link table, and the reader's page and the link read for it pass a register
of the top on the way to the table and on the way back. The link is then ready three cycles
after the page is set and is used at the page's end, at least 64 cycles later.

The reader sends the read address, the bank pair and the quad from registers to every bank, together
with read_mask, which marks the last beat of a short frame. Each bank_if decodes its own read, keeps
it in two flops aligned with its capture register, and passes its captured word only in the cycle
the capture holds that read, else zero. For read_mask the upper banks (k = 1, 3) drop the read, so
the upper word of that beat is 0. Each row then ORs banks 0 and 2 into the lower word and banks 1
and 3 into the upper word, and read_merge ORs the five rows. No select crosses the SRAM field. The
beat's valid, sof, eof, lane and pls follow in the reader's own two-stage pipeline to dec_port.

Each beat lands in the beat buffer of dec_port under an enable from the reader's registers, so the
merged words meet no select on arrival, and passes from there to the output register. dec_ready
reaches only the output register's load, the buffer's read pointer and count, and the credit return.
The reader issues a beat only while fewer than six of its beats are between issue and the decoder,
the output register included. dec_port returns the credit of a taken beat from a register in the
next cycle, six cycles after the beat's issue, so six credits keep the stream going while dec_ready
stays high, and the buffer holds the five beats that can be on their way when dec_ready falls.

dec_data[63:0] carries word 2 b and dec_data[127:64] word 2 b + 1. dec_sof is set on beat 0 and
dec_eof on the last beat, and dec_lane and dec_pls are valid on every beat. A beat transfers when
dec_valid and dec_ready are both 1, and once dec_valid is 1 the beat holds until it is taken. With
dec_ready high a normal frame takes exactly 2,025 consecutive cycles from its first to its last beat.
Beat 0 is read in an even cycle, so with dec_ready high at least one idle cycle separates a normal or
short frame from the next.

A frame's first column tail is read no earlier than beat 126 (16APSK short, word 253), while every
queued word is written within 32 cycles of being queued and the frame is released only once its
last word is queued. A read therefore never meets a word of its frame that is still queued, which
the testbench asserts.

9 Budgets
=========

9.1 Release latency
-------------------

From a frame's last symbol at a lane port to its first beat (dec_valid with dec_sof) the
specification allows 24 cycles when the frame is the oldest and the reader is idle. The budget is
given in the following table.

==============================================  ======
Part                                            Cycles
==============================================  ======
lane, port register to last word at wr_*        12
page lookup and write queue                     3
release decision                                3
wait for the read parity                        1
read issue register                             1
SRAM read and capture                           1
read merge                                      2
beat buffer                                     1
output register                                 1
sum of the stages                               25
==============================================  ======

The lane row is the sum of its stages in section 5 with the deinterleaver at four cycles. The sum
counts the cycle in which the last symbol is at the lane port, which the latency does not, so the
latency is 24 cycles, the specification's limit. The release
decision includes the cycle in which the reorderer registers the port's finish report. No column
of a supported frame ends on the first word of a page, so every tail word finds its page mapped and
is queued in the cycle after it is taken. The page request of section 6.3 therefore does not enter the
budget. A frame is finished once its last word is queued, so the write parity of the tail words does
not enter the budget while the queue has room. This matters for 16APSK normal frames, whose tail
words (1,012, 2,024, 3,037 and 4,049) all lie in banks 0 and 1. Among queues with room the arbiter
favours the oldest frame, so the queue of the frame being timed drains first, and only a full queue
of another lane goes before it. The testbench measures the figure over
both parities and every arbiter state (FIGURE release_cycles).

9.2 Bank grant path
-------------------

The bank grant runs in one cycle from a registered queue head in the spine to A_MEN at the farthest
bank, across the SRAM field. Its slow-corner budget in wideband is given in the following table. The
cell rows are estimates to be replaced by the timing report after the clock tree.

==================================================================  =====
Part                                                                ns
==================================================================  =====
queue head, clock to output                                         0.45
farthest write port to the arbiter, 0.85 mm                         0.40
bank match and grant by lane rank                                   1.20
fan-out along the spine to five rows                                0.60
east along the row to the farthest bank, 3.3 mm buffered            1.50
4:1 select and pin driver                                           0.50
A_MEN setup (macro's slow-corner model)                             0.55
setup uncertainty, 3% of 10.0 ns                                    0.30
clock skew allowance                                                0.70
5% derate, data path 4.65 ns and unshared clock branches 6.4 ns     0.55
total, against 10.0                                                 6.75
==================================================================  =====

The distances follow from the floorplan in section 11. The lane 0 write port is 810 um north of the
arbiter in the middle of the spine. A_MEN of bank k = 3 is 2.96 mm east of the spine's middle and its
farthest A_DIN pin 3.35 mm. A_DIN and A_ADDR have negative setup times in the slow model, so A_MEN is
the binding endpoint. Their hold times are large (up to 1.05 ns in the slow model), so the short paths
to the nearest banks need hold buffering. The derate row takes 5% of the 4.65 ns data path (0.23 ns)
and 5% of the unshared clock branches (0.32 ns), which are assumed to be 3.2 ns on each side, within
the insertion limit of 5.1 ns. The narrowband
path is the same against 18.518 ns.

9.3 Read capture
----------------

The macro's clock to A_DOUT is about 7.35 ns at the slow corner (7.16 ns to 7.58 ns over the model's
slews and loads). With capture setup, uncertainty, skew and derates the capture takes about 9.2 ns of
10.0 ns, so each bank's A_DOUT is captured in flops within 100 um of its pins. Each bank gates its
captured word with its own registered select, and the words are then merged east by two OR stages
(the row, then the five rows) into the beat buffer of the decoder port.

9.4 Ingress FIFO depth
----------------------

The FIFO must hold the symbols that arrive during the worst write-port stall at 0.9 symbols a cycle.
wr_ready is low while the write port's four-word queue has no slot for a further word, while a word
waits behind a held word that waits for its page (three cycles from its take) or for the links of a
new page (two cycles a link), from an accepted terminal until two cycles after finish_taken, and in
the cycle after an abort or a drop. The pages of an aborted or dropped frame are returned by one
request that does not hold the port, however many lanes return pages together (section 6.5). An
abort therefore holds wr_ready low for two cycles (the held wr_abort and the cycle after it) and a
drop for one, which the queue bound below covers. A full queue wins its bank against every queue
with room, and every queued word is written within 32 cycles, so the queue frees a place within 32
cycles of filling and a stall lasts at most 32 cycles. In
that time at most 29 symbols arrive (0.9 a cycle, the input limit of the interface document), and
one entry can hold an ABORT marker, so the depth must be at least 30. The stages after the FIFO hold
their contents during a stall and add no room.

After a stall the FIFO drains at only 0.1 entries a cycle (one read against 0.9 written), so a
second stall within about 290 cycles adds to the first. The workload run, the errors run's four
lanes cut together at 29 symbols in 32 cycles and the rates and bursts runs must show no overflow.
The testbench does not report the FIFO's fill. LANE_FIFO_DEPTH was 32 at first synthesis, where the
lane came to 20,185 logic cells (ORFS synthesis, buffers and ties excluded). Once clock gating was
in synthesis the lane came to 15,286 cells at depth 30, 15,878 at depth 38 and 16,391 at depth 39.
The depth is therefore 38, the depth nearest 16,000 cells, which is eight entries above the least
that covers the stall.

10 Store capacity
=================

10.1 Page demand
----------------

A finished frame holds its pages until the reader has read them. An open frame holds the pages it
has written into. Each column of a frame starts at some word offset inside its first page, so an
open frame of C columns that has written L LLRs holds at most A + L / 2048 pages. The start allowance
A is C plus the columns' start offsets in pages, rounded up, as in the following table.

================  =======  ============================  ===
Modulation        Columns  Start offsets, words          A
================  =======  ============================  ===
QPSK              1        0                             1
8PSK normal       3        0, 70, 12                     4
8PSK short        3        0, 81.5, 35                   4
16APSK normal     4        0, 116.5, 105, 93.5           7
16APSK short      4        0, 125.1, 122.3, 119.4        7
================  =======  ============================  ===

The reader frees one page every 64 cycles (a normal frame's 32 pages in 2,025 beats). Four lanes at
0.9 symbols a cycle take at most one page every 142 cycles (3.6 LLRs a cycle each, 2,048 LLRs a
page). The store therefore fills only where finished frames wait for release.

10.2 Condition for no drop
--------------------------

A finished frame of lane L waits for release until every older frame of its group has finished. Its
wait is at most W_L, the largest value of (SKEW_b + T_b) - (SKEW_L + T_L) over the lanes b of its
group, or 0. T is a frame's duration in cycles (symbols after the PLHEADER divided by the symbol rate
r in symbols a clk_dp cycle), taken as the longest for b and the shortest for L when MODCODs change.
During W_L the lane goes on taking pages at its data rate, eta r / 2,025 pages a cycle (one page per
2,048 LLRs, 32 pages per 64,800 bits), where eta is its bits a symbol.

With dec_ready high, no frame is dropped when the following sum over the enabled lanes is at most
160 pages.

::

  sum over L of ( P_L + A_L + eta_L * r_L * W_L / 2025 )

P_L is the lane's pages a frame (32 or 8) and A_L its start allowance. The sum bounds the pages held
when a group's awaited frame finishes, which is the peak, since the reader then frees pages faster
than the lanes take them. It is a sufficient condition, not an exact one.

10.3 Limits
-----------

The following table applies the condition to typical configurations at the highest wideband rate,
r = 0.9. The skew is the SKEW difference between the late lane and the others of its group, with the
late lane's frames oldest.

=======================================================  ==========  ============================
Configuration                                            Fixed part  Result
=======================================================  ==========  ============================
four unbonded lanes, 16APSK normal                       156         no drop
three bonded 16APSK normal, one lane late, fourth off    117         skew up to 12,093 cycles
as above, fourth lane 16APSK normal unbonded             156         skew up to 1,125 cycles
three bonded 16APSK normal, two lanes late, fourth off   117         skew up to 24,187 cycles
three bonded 8PSK normal, one lane late, fourth off      108         skew up to 19,500 cycles
three bonded QPSK normal, one lane late, fourth off      99          skew up to 34,312 cycles
three bonded 16APSK short, one lane late, fourth off     45          skew up to 32,343 cycles
three bonded 16APSK normal at 0.9, 0.9 and r, skew 0     117         r at least 0.544
three bonded 16APSK normal, one lane late by 60,000      117         fails, sum 330
QPSK normal at 1 Msym/s bonded with two 16APSK normal    111         fails, sum above 11,000
at 0.9, skew 0
=======================================================  ==========  ============================

In the case of a lane late by 60,000 cycles, each early lane finishes a 16APSK normal frame every
18,440 cycles, so it holds three or four finished frames (by phase) when the late lane's awaited frame
finishes. That is 192 to 256 pages before any open frame. In the QPSK case the 16APSK frames wait for
the whole 3.3 million cycles of the older QPSK frame, and the two 16APSK lanes, which together take a
page every 284 cycles, fill an empty store in about 45,000 cycles. Carriers of one group must
therefore have similar frame durations, and skews well below a frame duration. In narrowband, r is at
most 0.833, and the skew limits in cycles rise by the factor 0.9 / 0.833.

10.4 Beyond the limits
----------------------

Beyond these limits, or with dec_ready low, the frame that asks for a page while the free map is
empty is dropped. It is an open frame at its start or at a page crossing, of any lane and any group,
and it can also be the late frame that a group is waiting for. When two lanes ask for the last page in
the same cycle, which of them is served first is free, and the other one's frame is dropped. The drop
counts in DROP_COUNT of its lane, sets IRQ_STATUS bit 8 + L, and removes the frame from the reorderer,
so the group's release goes on with the next frame. Finished frames are never dropped.

11 Floorplan, clocking and power
================================

11.1 Lane outline
-----------------

The lane is a rectangle of about 2:1, wider than high, with its data flowing west to east. Its core
area is its synthesized cell area times 1.09, the growth from synthesis to the routed lane through the
clock tree and timing repair, divided by the utilization of 62%. Its height is the square root of half
that area, rounded to whole rows of 3.78 um, and its width follows. The lane's synthesized cells of
about 321,700 um2 give a core of 1,061.28 um by 532.98 um and a die of 1,070.88 um by 548.10 um.
The lane's clock, reset and symbol inputs are on its
west edge, and its write port, frame events, configuration and scan pins on its east edge.

11.2 Die
--------

The lanes are placed R0 along the west edge in carrier order, lane 0 north, with channels of at
most 40 um. A 19.2 um strip west of the lanes holds only the symbol port buffers. An 800 um spine
east of the lanes holds the APB slave at its north end, the clock switch in its middle, and the
write ports beside their lanes. The SRAM field lies east of the spine, and a 400 um strip on the
east edge holds the reorderer, the reader, the link table, the decoder port and the final read merge. The spine and
the east strip are sized from the synthesized area of their units, so that they are about half full
after placement. The spine is also sized for its vertical wiring. The write ports' data and
addresses run its height to the ten write selects, the clock tree adds about 4,000 nets, and over
the lanes and the banks no vertical layer is free to the top. After the clock tree, ten rounds of
global routing overflowed by about 6,500 with a 480 um spine and by about 600 with a 640 um spine.
The detailed router then found the spine's Metal2 and Metal3 full where the shared units' bands
lie over the write ports, and its first round left about 109,000 markers with a 640 um spine and
about 78,000 with an 800 um spine. The main sizes are derived in the following table.

=====================================================  ===================================  ===========
Size                                                   Derivation                           um
=====================================================  ===================================  ===========
lane outline                                           routed lane at 62%, 2:1              1,070.88 x 548.10
core height                                            4 x 548.10 + 3 x 17.64               2,245.32
SRAM field width                                       4 x 784.48 + 3 x 40                  3,257.92
SRAM field rows                                        5 x 336.46                           1,682.30
row channel height                                     (2,245.32 - 1,682.30) / 5            112.60
core width                                             19.20 + 1,070.88 + 799.68            5,548.32
                                                       + 3,257.92 + 400.64
die width                                              core and 4.80 um each side           5,557.92
die height                                             core and 3.78 um each side           2,252.88
=====================================================  ===================================  ===========

The lane channels take what the core height leaves after four lanes, up to 40 um. The north edge
carries the APB, clock, reset and scan pins, the west edge the symbol ports beside their lanes, and
the east edge the decoder port.

11.3 SRAM field
---------------

The field has five rows, one quad each with quad 0 north, of four macros 40 um apart. Each macro is
784.48 um by 336.46 um and is placed R0, so its pin edge (the south edge, Metal2 pins) faces the
channel below its row. The banks of a row are in the order k = 0, 2, 1, 3. Each channel holds the
bank interfaces (address steering and read capture) of its four banks. The row's two write selects
lie at the spine's east edge in that channel, so that only the selected word and address of each
pair run east along the row, and not the four write ports' buses. Over the macros only Metal5 is
free for signals, and it carries the east-west buses. A row has 336.46 / 0.42 = 801 Metal5 tracks,
about 680 of them after the router's reserve, and its channel about 230 on Metal3 and Metal5. The
signals that cross the middle of a row's band are 300 to 650 in the placement of run 36, the write
selects' two words and addresses, the 128-bit read path, the read address and bank controls, and
the nets between the spine and the east strip.

11.4 Pins
---------

The symbol inputs of lane L are on the west edge beside lane L. The decoder port (dec_*) is on the
east edge. APB, the clock and reset inputs, clk_dp_out and the scan pins are on the north edge, the
clock inputs above the spine. The scan chains are 24, four in each lane and eight in the top.

11.5 Clock tree and port budgets
--------------------------------

A single clk_dp tree is rooted at the clock switch in the middle of the spine and serves both sources.
Its skew must be at most 0.7 ns in both modes and its insertion at most 5.1 ns from either clock port
through the switch. For pclk the limits are 0.5 ns and 4.6 ns. The lanes' own trees are part of each
lane's insertion, and the top balances its other sinks to them. clk_dp_out leaves the tree balanced to
the mean arrival at the port registers (section 2.5). The port budgets are given in the following
table.

=========================  =========  ==========  ===========
Interface                  Wideband   Narrowband  Shift
=========================  =========  ==========  ===========
sym* inputs, west          4.0 ns     7.4 ns      16 ns
dec_* inputs and outputs   4.5 ns     8.3 ns      16 ns
apb_* inputs and outputs   10 ns      10 ns       16 ns
=========================  =========  ==========  ===========

11.6 Power grid and IR drop
---------------------------

Signals use Metal1 to Metal5. The lanes route on Metal1 to Metal4, so Metal5 over them belongs to the
top. TopMetal1 (vertical) and TopMetal2 (horizontal) carry power over the whole die. Each lane's grid
is Metal1 rails and TopMetal1 straps with its supply pins on TopMetal1, and the top joins those from
TopMetal2. The macros' Metal4 supply pins are joined by Metal5 straps on at most a tenth of the
Metal5 tracks over each macro.

The static IR drop limit of 3% per rail is shared between the levels, because a lane cell sees the
top's drop at the lane's supply pins plus the lane's own drop. The lane gets 1.0% and the top 2.0%.
The top's share is larger because its supply path runs from the ring across the die to the lane pins
and the macros.

12 Verification
===============

A Python reference model gives every word, frame order and register value. The self-checking
testbench of deint_top is written from this specification by another author than the RTL's and tests
the lanes where they stand. Its runs are listed in the following table.

==========  =====================================================================================
Run         Covers
==========  =====================================================================================
workload    sustained four-lane traffic within the store limits, words bit-exact, no drop and no
            overflow, FIGURE frame_cycles, activity for power
release     latency over both parities and every arbiter state, FIGURE release_cycles
order       release order in bonded groups, equal stamps, frames finishing out of order, SKEW 50,000,
            STAMP, SKEW and GROUP writes around open frames, a lane's frame stamped after a STAMP
            or SKEW write behind its frame stamped before it
wrap        STAMP preset before the wrap, long dec_ready stall
capacity    the store limits of section 10, the dropped frame, invalidation of queued words, a
            frame cut after its first word leaving no page behind, a full store of twenty finished
            short frames and a later frame of the same lane
switch      MODE to narrowband and back with lanes drained, FIGURE switch_ns, FIGURE min_phase_ns
resets      each reset alone and together, at its minimum length, in mid-traffic, in each cycle of a
            crossing, an access in the first cycle after each reset
errors      early sym_sof, the TIMEOUT boundary (TIMEOUT - 1 idle cycles keep a frame, TIMEOUT abort
            it, also at TIMEOUT 700), TIMEOUT lowered during a gap, an overflow of lane 3 above the
            input limit under bank contention, the same contention within the limit, lane 0's
            pipeline stalled above the limit (16 symbols in 17 cycles, lanes 1 to 3 at SKEW 1)
            with an empty input cycle in the demapper's first stage behind a symbol in its second
            and every frame that leaves bit-exact, the youngest lane at 30 symbols in 32 cycles
            stalled with every demapper stage full, four lanes cut together at 29 symbols in 32
            cycles, disable after a frame's last symbol, a sym_sof around the cycle the disable
            arrives, aborts just before the end of normal frames with a stalled QPSK frame behind
            them, a frame cut after its first words right behind an earlier abort, dummy and
            unsupported frames
rates       four unbonded lanes starting 16APSK normal frames of one PLS code in one cycle, lanes 0
            to 2 at 0.885 and lane 3 at 0.9 symbols a cycle, two frames a lane, every frame whole
            with no overflow and no abort, the input limit checked on the stimulus
bursts      four bonded lanes at 29 symbols in every 32 cycles (slot mask FFBFF7FE), lane 3 starting
            412 cycles after the others, the store's assertion that every queued word is written
            within 32 cycles (section 6.3), every frame whole with no overflow
apb         register map, reset values, pslverr, W1C and counter clears, accesses that meet
            (interface, section 5), FRAME_COUNT while a frame waits with dec_ready low
kat         known-answer vectors of descrambler, demapper and deinterleaver from the model, and
            frames that sweep the whole I/Q plane for every modulation and 16APSK rate
==========  =====================================================================================

The page and release protocol is model-checked in Murphi by two models. store_messages checks page
ownership (free, one open frame, one return on its way or one finished frame) and treats any message that a state does not
expect as an error. reorder_pipeline follows the pass and release pipeline cycle by cycle, with all
its tables and a stamp of a few bits so that the wrap is reached, and checks order and deadlock. The
specification's limits for figures are 2,025 cycles (frame_cycles), 24 cycles (release_cycles),
200 ns (switch_ns) and 5.0 ns (min_phase_ns, minimum).

The RTL's assertions judge a cycle only once the module's synchronized reset has been low, through
a simulation-only flag that starts at 0 in its declaration and that synthesis removes with the
assertions. Gate-level runs start every flop at a random value or at 1, and clk_dp is stopped while
rst_n is low, so the state before the first reset is not judged. For the same reason the testbench
starts both reset inputs high and lowers them at time 0, so that every simulator sees the falling
edge that the asynchronous clears wait for.

12.1 Protocol model results
---------------------------

The models run with make model, outside continuous integration, in about seven minutes on two
threads. The rules that they forced are stated in sections 5 to 8 and are listed in the following
table with the case that showed each one.

===  ======================================================  ==============================================
No.  Case found                                              Rule
===  ======================================================  ==============================================
F1   the reader followed a link still on its way to the      a frame is reported finished, and an aborted
     link table                                              frame's pages returned, only after its link
                                                             writes are in the table
F2   a passed but open frame let a younger frame of its      a frame passes only once finished (section 7.3)
     group leave first
F3   a lane started a third frame while the reorderer        a start that finds two frames awaiting their
     held two of its frames awaiting their terminal          terminal is skipped (section 5.1)
F4   a one-bit frame tag let an abort invalidate a           queued words of the frame being written are
     finished frame's queued word                            marked, and only those are invalidated
P1   the pass stage named its frame by table slot after      the pass stage holds (lane, stamp) and
     the table had shifted                                   matches it
P2   with a margin of 2 a lane whose frame was sampled       M covers frm_start and every reorderer stage
     but not yet recorded looked idle                        before the records (section 7.2)
===  ======================================================  ==============================================

store_messages uses two bonded lanes with SKEW 0, three pages, frames of two one-word pages and a
write queue of one, keeps stamps as ages, and applies the reader's frees in the cycle they are sent.
It keeps the allocator's lane and open bit of every page, closes a finished frame's pages in the
step of its finish and sends a return as a message that the lane's port waits for, because the
return acts before the lane's next word is held.
reorder_pipeline uses three lanes, frames of three to six cycles, SKEW 0 or 1, a 5-bit stamp and no
pages or STAMP writes, and does not model two groups releasing in one cycle. Their state counts are
about 3.0 and 2.1 million. Order across a STAMP write is not defined, so STAMP is written only while
the lanes are disabled or idle.
