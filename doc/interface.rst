.. ------------------------------------------------------------------
.. interface.rst
.. Ports, registers and meeting requests of bluegrass-deint
.. ------------------------------------------------------------------

=========================
bluegrass-deint interface
=========================

1 Top ports
===========

deint_top has the ports in the following table. L is the lane number, 0 to 3. The decoder and APB
outputs are registered. Pin edges and port budgets are given in the specification, sections 11.4 and
11.5.

========================  ===  ==========  ==========================================================
Port                      Dir  Clock       Description
========================  ===  ==========  ==========================================================
symL_i[7:0]               in   clk_dp      in-phase soft symbol, two's complement
symL_q[7:0]               in   clk_dp      quadrature soft symbol, two's complement
symL_valid                in   clk_dp      symbol valid
symL_sof                  in   clk_dp      with symL_valid, first symbol after the PLHEADER
symL_pls[7:0]             in   clk_dp      PLS code, valid with symL_sof
dec_data[127:0]           out  clk_dp      beat b, word 2 b in bits 63:0, word 2 b + 1 in bits 127:64
dec_valid                 out  clk_dp      beat valid
dec_ready                 in   clk_dp      decoder takes the beat
dec_sof                   out  clk_dp      first beat of a frame
dec_eof                   out  clk_dp      last beat of a frame
dec_lane[1:0]             out  clk_dp      lane of the frame, on every beat
dec_pls[7:0]              out  clk_dp      PLS code of the frame, on every beat
apb_psel                  in   pclk        APB select
apb_penable               in   pclk        APB enable
apb_pwrite                in   pclk        APB write
apb_paddr[11:0]           in   pclk        byte address
apb_pwdata[31:0]          in   pclk        write data
apb_prdata[31:0]          out  pclk        read data
apb_pready                out  pclk        transfer complete
apb_pslverr               out  pclk        transfer error
apb_irq                   out  pclk        interrupt, OR of the enabled IRQ_STATUS bits
clk_dp_out                out  clk_dp      forwarded clk_dp for front ends and decoders
clk_w                     in               wideband reference, 10.000 ns
clk_n                     in               narrowband reference, 18.518 ns
pclk                      in               APB clock, 20.000 ns
scan_clk                  in               scan shift clock, 40.000 ns
rst_n                     in   async       block reset, active low
presetn                   in   async       APB transfer reset, active low
test_mode                 in   scan_clk    1 selects scan_clk for every flop and passes rst_n and
                                           presetn around their synchronizers, static in function
scan_en                   in   scan_clk    shift enable
scan_in[23:0]             in   scan_clk    chain inputs
scan_out[23:0]            out  scan_clk    chain outputs
========================  ===  ==========  ==========================================================

Bits 4 L + 3 to 4 L of scan_in and scan_out (bits 0 to 15) are lane L's four chains, passed through
the top. Bits 16 to 23 are the top's own eight chains. The RTL ties scan_out to 0, and the scan flow
stitches the chains.

2 Lane ports
============

deint_lane has the ports in the following table. They are seen at the partition boundary and are
driven by the top.

=================  ===  ============================================================================
Port               Dir  Description
=================  ===  ============================================================================
clk                in   clk_dp, gated per lane in the top
rst_n              in   from the top's clk_dp reset synchronizer
sym_i[7:0]         in   in-phase soft symbol, two's complement
sym_q[7:0]         in   quadrature soft symbol, two's complement
sym_valid          in   symbol valid
sym_sof            in   with sym_valid, first symbol after the PLHEADER
sym_pls[7:0]       in   PLS code, valid with sym_sof
cfg_enable         in   LANE_CTRL.enable, 0 ignores the symbol inputs and aborts an open frame
cfg_seed[17:0]     in   SEED, x start state of the Gold generator (bit k is x(k))
cfg_scale[7:0]     in   SCALE, unsigned LLR scale
cfg_timeout[15:0]  in   TIMEOUT, cycles without sym_valid that abort an open frame, 0 never
wr_valid           out  word or abort transfer valid
wr_ready           in   write port takes the transfer
wr_index[11:0]     out  word index in the frame, 0 to 4,049 (normal) or 0 to 1,012 (short)
wr_data[63:0]      out  16 LLRs in code order, LLR k in bits 4 k + 3 to 4 k
wr_last            out  with wr_valid, last word of the frame
wr_abort           out  with wr_valid and no data, the oldest unfinished frame of the lane is aborted
frm_start          out  pulse, a supported frame started, two cycles after its sym_sof was sampled
frm_pls[7:0]       out  PLS code, with frm_start
frm_skip           out  pulse, a dummy or unsupported frame was skipped
frm_abort          out  pulse, the port side aborted a frame
frm_overflow       out  pulse, a symbol was lost because the ingress FIFO was full
frm_idle           out  1 when no frame is open at the port and FIFO, pipeline and queue are empty
test_mode          in   scan test mode
scan_en            in   shift enable
scan_in[3:0]       in   chain inputs
scan_out[3:0]      out  chain outputs, tied to 0 in the RTL
=================  ===  ============================================================================

The cfg inputs are the clk_dp copies of the lane's registers. frm_start is high in cycle n + 2 for a
sym_sof on the pins in cycle n, that is, sampled at the edge that ends cycle n.

3 Transfers
===========

3.1 Symbol inputs
-----------------

A symbol is taken in every cycle in which symL_valid is 1. There is no back-pressure. symL_sof and
symL_pls are sampled only with symL_valid. The frame length follows from the PLS code (specification,
section 4.2), and symbols outside an open frame are ignored. The inputs are ignored while the lane is
disabled or in reset. The symbol rate must be at least 1 Msym/s. A front end sends at most 29 symbols
in any 32 consecutive cycles in wideband (0.9 a cycle) and at most 27 in narrowband (0.833 a cycle).
Above that the ingress FIFO can overflow, and the frame is aborted.

3.2 Lane write port and frame events
------------------------------------

A transfer takes place in a cycle in which wr_valid and wr_ready are both 1. Once wr_valid is 1, it and
wr_index, wr_data, wr_last and wr_abort hold until the transfer. wr_valid does not depend on wr_ready
in the same cycle, and wr_ready stays low for at most 32 consecutive cycles. Each frame sends every one
of its words exactly once, in any order, and ends with either a transfer with wr_last (the frame is
complete once it is taken) or a transfer with wr_abort. Every frm_start is matched, in order, by
exactly one such terminal, and a frame can have no words at all.

frm_start, frm_skip, frm_abort and frm_overflow are one-cycle pulses, at most one of each kind a cycle.
frm_idle is a level.

3.3 Decoder port
----------------

A beat transfers in a cycle in which dec_valid and dec_ready are both 1. Once dec_valid is 1, the beat
and its dec_sof, dec_eof, dec_lane and dec_pls hold until it is taken, and dec_valid does not depend on
dec_ready in the same cycle. A frame is 2,025 beats (normal) or 507 beats (short), from dec_sof to
dec_eof, and the upper word of a short frame's last beat is 0. With dec_ready high the beats of a frame
follow in consecutive cycles, and at least one idle cycle separates frames. Both hold while dec_ready
stays high. Within 16 cycles after a cycle with dec_ready low, the beats of a frame can pause and a
frame can follow the previous one without an idle cycle. Frames leave in release order (specification,
section 7.4). dec_valid is 0 and dec_ready is ignored while clk_dp is in reset.

3.4 APB
-------

The slave follows the AMBA APB protocol with apb_pready and apb_pslverr. A transfer has a setup phase
(apb_psel high, apb_penable low) and an access phase that lasts until apb_pready is 1. All accesses are
32 bits, and there are no byte strobes.

Reads of ID, MODE, STATUS, IRQ_ENABLE and the lane configuration registers (LANE_CTRL, SEED, SCALE,
SKEW and TIMEOUT), and writes of MODE, are answered in pclk. Accesses to unmapped addresses are also
answered in pclk. Every other access passes the request and acknowledge toggle handshake of reg_sync
into clk_dp, and apb_pready rises only once clk_dp has taken it. A handshake access takes nine pclk
cycles from the setup phase to apb_pready in wideband (180 ns) and nine to ten in narrowband (up to
200 ns).

An unmapped address, including any address with apb_paddr[1:0] not 0, gives apb_pslverr = 1 and read
data 0, and a write to it has no effect. Writes to ID and STATUS are ignored without an error.

4 Registers
===========

4.1 Register map
----------------

The registers are listed in the following table. Lane L's registers are at 0x100 + 0x40 L plus the
offset. Unlisted bits read 0 and ignore writes. Access RO, WC marks a read-only counter that any
write clears.

======================  ================  =======  ===========  ====================================================
Address                 Name              Access   Reset        Fields
======================  ================  =======  ===========  ====================================================
0x000                   ID                RO       0x44494E54   identifier ("DINT")
0x004                   MODE              RW       0x0          bit 0: 0 wideband (clk_w), 1 narrowband (clk_n)
0x008                   STATUS            RO       see below    bit 0 mode_active, bit 1 switch_busy
0x00C                   STAMP             RW       0x0          bits 23:0: write presets C, read returns C
0x010                   IRQ_STATUS        RW1C     0x0          bit L overflow, bit 4 + L abort, bit 8 + L drop
0x014                   IRQ_ENABLE        RW       0x0          bits 11:0, same layout as IRQ_STATUS
0x100 + 0x40 L + 0x00   LANE_CTRL         RW       0x0          bit 0 enable, bits 5:4 group
0x100 + 0x40 L + 0x04   SEED              RW       0x1          bits 17:0
0x100 + 0x40 L + 0x08   SCALE             RW       0x10         bits 7:0
0x100 + 0x40 L + 0x0C   SKEW              RW       0x0          bits 15:0, cycles
0x100 + 0x40 L + 0x10   TIMEOUT           RW       0x1000       bits 15:0, cycles, 0 never
0x100 + 0x40 L + 0x14   OVERFLOW_COUNT    RO, WC   0x0          bits 15:0, symbols lost to a full FIFO
0x100 + 0x40 L + 0x18   ABORT_COUNT       RO, WC   0x0          bits 15:0, frames aborted at the port
0x100 + 0x40 L + 0x1C   SKIP_COUNT        RO, WC   0x0          bits 15:0, dummy and unsupported frames
0x100 + 0x40 L + 0x20   DROP_COUNT        RO, WC   0x0          bits 15:0, frames dropped for a full store
0x100 + 0x40 L + 0x24   FRAME_COUNT       RO, WC   0x0          bits 15:0, frames sent on the decoder port
======================  ================  =======  ===========  ====================================================

Every register is reset by rst_n and none by presetn. Offsets 0x28 to 0x3C of each lane and addresses
from 0x018 to 0x0FF and from 0x200 up are unmapped.

4.2 Fields
----------

MODE selects the source of clk_dp. A write completes at once in pclk, and the switch follows as given
in the specification, section 2.3.

STATUS.mode_active is 1 while the clk_n gate of the clock switch is open. STATUS.switch_busy is 1
unless exactly one gate is open and it is the one MODE selects. Both are synchronized into pclk. STATUS
reads 0x2 from the release of rst_n until the clk_w gate is open, and 0x0 after that.

A STAMP write loads C in the clk_dp cycle that takes the handshake, and C counts on from that value. A
STAMP read returns C in the clk_dp cycle that takes the read.

IRQ_STATUS bits are set by their events in clk_dp and cleared by writing 1. apb_irq is the OR of the
bits set in both IRQ_STATUS and IRQ_ENABLE, passed through a two-flop synchronizer and the output
register in pclk. It follows IRQ_STATUS three to four pclk cycles late, so it can still be high in
the first pclk cycles after apb_pready of the write that clears the last enabled bit.

LANE_CTRL.enable enables the lane, and LANE_CTRL.group sets its bonded group (lanes of equal group are
bonded, a disabled lane is in no group). SEED is the x start state of the scrambling sequence, SCALE
the LLR scale, SKEW the lane's path delay subtracted from its stamps, and TIMEOUT the number of cycles
without a symbol after which an open frame is aborted. Their use is given in the specification,
sections 4 and 7.

The counters are 16 bits and saturate at 0xFFFF. Any write clears the counter, whatever its data.
OVERFLOW_COUNT counts frm_overflow pulses, ABORT_COUNT frm_abort pulses and SKIP_COUNT frm_skip pulses.
DROP_COUNT counts frames dropped by the store. FRAME_COUNT counts a frame when its last beat is taken
on the decoder port.

5 Requests that meet
====================

Wherever two requests can meet on one address or resource, the outcome is given in the following
table, or the table states that the order is free.

=================================================  ========================================================
Requests                                           Outcome
=================================================  ========================================================
two lanes request one bank in one cycle            A lane whose four-word write queue was full in the cycle
                                                   before is granted ahead of a lane whose queue had room.
                                                   Otherwise the lane whose head word belongs to the older
                                                   frame by (stamp, lane), with the stamps of two cycles
                                                   before, is granted. The other waits for the bank's next
                                                   write cycle. Within the input limit every queued
                                                   word is written within 32 cycles.
a read and a write of one bank                     They never meet. Banks 0 and 1 are read in even and
                                                   written in odd cycles, banks 2 and 3 the reverse.
a read of a word that is still queued              It never happens (specification, section 8). The
                                                   testbench asserts it.
two lanes ask for a page in one cycle              One page is allocated a cycle, in round robin
                                                   between the lanes. A waiting lane is chosen within
                                                   four offers while pages are free and is answered in
                                                   the next cycle, and no page is given twice. A request
                                                   answered while no page is free drops its frame.
a page freed and asked for in one cycle            The request is refused if no other page is free. A
                                                   request from the next cycle on waits, and the freed
                                                   page can be chosen from the fourth cycle after its
                                                   free.
frees from the reader and write ports together     All are taken in the same cycle. A write port's
                                                   return frees every page of its aborted or dropped
                                                   frame at once.
abort or drop against a queued write of the frame  The frame's queued words are invalidated in the cycle
                                                   of the abort or drop. A word granted in that cycle is
                                                   still written, into the frame's own page. Its pages are
                                                   returned together in a later cycle, and the port takes
                                                   the next frame's words without waiting for them.
a dropped frame later aborted at the port          The wr_abort is taken and discarded. The frame counts
                                                   in DROP_COUNT and in ABORT_COUNT.
several abort causes in one cycle                  The frame is aborted once, with one frm_abort.
MODE write during a clock switch                   The write completes at once. clk_dp settles on the last
                                                   value written within 400 ns, without a phase shorter
                                                   than its source's.
other APB access during a clock switch             An access that needs clk_dp waits with apb_pready low
                                                   until clk_dp runs and has taken it. An access answered
                                                   in pclk completes normally.
APB access while rst_n is asserted                 apb_pready stays 0. The access completes once pclk, and
                                                   for a handshake access clk_dp, has left reset. Whether a
                                                   write cut off by rst_n takes effect, and whether a read
                                                   returns the value before or after the reset, is free.
APB access in the first cycle after rst_n          An access answered in pclk completes and reads reset
                                                   values. A handshake access waits until clk_dp has left
                                                   reset (specification, section 3.2).
APB access while presetn is asserted               apb_pready, apb_prdata and apb_pslverr are 0 and the
                                                   access is abandoned. Whether its clk_dp part (a write or
                                                   a counter clear) completes is free. presetn resets
                                                   neither MODE nor the configuration. Whether a cut write
                                                   takes effect is free, and the register then reads the
                                                   value that clk_dp uses.
APB access in the first cycle after presetn        The access is taken. If it needs clk_dp, it waits until
                                                   the interrupted handshake has finished.
rst_n and presetn together                         As rst_n, and the APB transfer logic is also cleared.
LANE_CTRL.enable cleared while a frame is open     The open frame is aborted at the port. Frames already
                                                   complete at the port are written and released. The lane
                                                   leaves its group at once, so its other frames are
                                                   released alone and its group no longer waits for it.
LANE_CTRL.enable set                               The lane starts with its next sym_sof.
LANE_CTRL.group written while frames are open      The new group applies at once and passed frames stay
                                                   passed. The order between frames of the lanes whose
                                                   group changed is free. Every frame is released once.
SEED written while a frame is open                 The open frame keeps the seed loaded at its start. A
                                                   frame whose sym_sof is sampled after apb_pready uses the
                                                   new seed, and one that starts during the write either.
SCALE written while a frame is open                Which symbols of the open frame use the old or the new
                                                   scale is free. Each symbol uses one scale, and once a
                                                   symbol uses the new scale every later one does. Later
                                                   frames use the new scale.
TIMEOUT written while a frame is open              The new limit applies to the running count from the
                                                   cycle it reaches clk_dp.
SKEW written while frames are open                 The new value applies to the frontier at once and to
                                                   frames that start afterwards. The order in the group
                                                   between frames stamped before and after is free. A
                                                   lane's frames leave in their order, so a frame stamped
                                                   after the write can also leave after a younger frame,
                                                   behind a frame of its lane stamped before it.
STAMP written while frames are open                C takes the new value and frames keep their stamps. The
                                                   order in a group between frames stamped before and after
                                                   the write is free. A lane's frames leave in their order,
                                                   so a frame stamped after the write can also leave after
                                                   a younger frame, behind a frame of its lane stamped
                                                   before it. Every frame is released once while the
                                                   group's unpassed stamps and frontiers lie within 2^23 of
                                                   each other, and otherwise the outcome is not specified.
STAMP written in the cycle in which C wraps        The written value wins.
counter event in the cycle of its clearing write   The event counts after the clear, so the counter
                                                   reads 1.
counter read in the cycle of an event              The read returns the count without that event.
counter at 0xFFFF and an event                     The counter stays at 0xFFFF.
IRQ_STATUS event in the cycle of its W1C write     The bit stays set.
dec_ready low during a frame                       The beat holds. No beat is lost or repeated.
symbol input while the lane is disabled or reset   It is ignored.
=================================================  ========================================================
