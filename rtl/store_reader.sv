// ------------------------------------------------------------------
// store_reader.sv
// Released frame read sequencer with page walk
// ------------------------------------------------------------------

module store_reader
  import deint_pkg::*;
#(
  parameter int CREDITS      = 6,
  parameter int LINK_LATENCY = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      odd_cycle,

  // released frame
  input  logic                      release_valid,
  input  logic [PAGE_BITS-1:0]      release_page,
  input  logic [7:0]                release_pls,
  input  logic [1:0]                release_lane,
  output logic                      release_take,

  // page links and frees
  output logic [PAGE_BITS-1:0]      link_read_page,
  input  logic [PAGE_BITS-1:0]      link_read_next,
  output logic                      free_valid,
  output logic [PAGE_BITS-1:0]      free_page,

  // bank read, registered
  output logic                      read_valid,
  output logic [2:0]                read_quad,
  output logic                      read_pair,
  output logic [BANK_ADDR_BITS-1:0] read_addr,
  output logic                      read_mask,

  // beat side information, aligned with the captured words
  output logic                      merge_valid,
  output logic                      merge_sof,
  output logic                      merge_eof,
  output logic [1:0]                merge_lane,
  output logic [7:0]                merge_pls,

  input  logic                      credit_return
);

  localparam int BEAT_BITS = 11;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // ------------------------------------------------------------------
  // Frame state
  // ------------------------------------------------------------------
  logic                 active;
  logic [1:0]           lane;
  logic [7:0]           pls;
  logic                 short_frame;
  logic [PAGE_BITS-1:0] page;
  logic [PAGE_BITS-1:0] next_page;
  logic [BEAT_BITS-1:0] beat;
  logic [CREDIT_BITS-1:0] occupancy;

  logic                 issue;
  logic                 last_beat;
  logic                 page_end;

  assign release_take   = !active && release_valid;
  assign link_read_page = page;

  // Beat b is read in a cycle of parity b[0], so it is issued one cycle
  // earlier, in the other parity. The reader keeps its own copy of the
  // global parity, because odd_cycle comes from the spine. Both flops
  // leave reset at 0 and toggle in every cycle, so they always agree.
  logic                   parity;
  logic [CREDIT_BITS-1:0] outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  assign outstanding = occupancy - CREDIT_BITS'(credit_return);
  assign issue       = active && (parity != beat[0]) && outstanding < CREDIT_BITS'(CREDITS);
  assign last_beat = beat == (short_frame ? BEAT_BITS'(SHORT_BEATS - 1) : BEAT_BITS'(NORMAL_BEATS - 1));
  assign page_end  = beat[5:0] == '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      lane        <= '0;
      pls         <= '0;
      short_frame <= 1'b0;
      page        <= '0;
      next_page   <= '0;
      beat        <= '0;
    end else begin
      next_page   <= link_read_next;
      if (release_take) begin
        active                    <= 1'b1;
        lane                      <= release_lane;
        pls                       <= release_pls;
        short_frame               <= release_pls[1];
        page                      <= release_page;
        beat                      <= '0;
      end else if (issue) begin
        beat <= beat + 1'b1;
        if (last_beat) begin
          active <= 1'b0;
        end else if (page_end) begin
          page <= next_page;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Output credits
  // ------------------------------------------------------------------
  // Counts beats issued and not yet returned by the decoder port, which
  // returns a taken beat's credit from a register in the next cycle. A
  // credit thus comes back six cycles after its issue (five to the
  // output register, one for the return), so six credits keep the
  // stream going while dec_ready stays high. dec_port buffers CREDITS - 1
  // beats besides its output register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + CREDIT_BITS'(issue) - CREDIT_BITS'(credit_return);
    end
  end

  // ------------------------------------------------------------------
  // Issue register and page free
  // ------------------------------------------------------------------
  // These registers load in every cycle and count only with read_valid
  // or free_valid. The read fields run out to every bank, so issue
  // drives no enable of theirs.
  logic       issue_sof;
  logic       issue_eof;
  logic [1:0] issue_lane;
  logic [7:0] issue_pls;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_quad  <= '0;
      read_pair  <= 1'b0;
      read_addr  <= '0;
      read_mask  <= 1'b0;
      issue_sof  <= 1'b0;
      issue_eof  <= 1'b0;
      issue_lane <= '0;
      issue_pls  <= '0;
      free_valid <= 1'b0;
      free_page  <= '0;
    end else begin
      read_valid <= issue;
      read_quad  <= page[PAGE_BITS-1:5];
      read_pair  <= beat[0];
      read_addr  <= {page[4:0], beat[5:1]};
      read_mask  <= last_beat && short_frame;
      issue_sof  <= beat == '0;
      issue_eof  <= last_beat;
      issue_lane <= lane;
      issue_pls  <= pls;
      free_valid <= issue && (last_beat || page_end);
      free_page  <= page;
    end
  end

  // ------------------------------------------------------------------
  // Beat pipeline
  // ------------------------------------------------------------------
  // Stage one covers the macro access and capture, stage two is the
  // cycle in which the banks drive their captured words to read_merge.
  logic       capture_valid;
  logic       capture_sof;
  logic       capture_eof;
  logic [1:0] capture_lane;
  logic [7:0] capture_pls;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_sof   <= 1'b0;
      capture_eof   <= 1'b0;
      capture_lane  <= '0;
      capture_pls   <= '0;
      merge_valid   <= 1'b0;
      merge_sof     <= 1'b0;
      merge_eof     <= 1'b0;
      merge_lane    <= '0;
      merge_pls     <= '0;
    end else begin
      capture_valid <= read_valid;
      capture_sof   <= issue_sof;
      capture_eof   <= issue_eof;
      capture_lane  <= issue_lane;
      capture_pls   <= issue_pls;
      merge_valid   <= capture_valid;
      merge_sof     <= capture_sof;
      merge_eof     <= capture_eof;
      merge_lane    <= capture_lane;
      merge_pls     <= capture_pls;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  // Assertions judge no cycle before the first reset, because a
  // gate-level run starts every flop at a random value. The flag takes
  // its start value from the declaration and is dropped in synthesis
  // with the assertions. The explicit hold is the if-else form that the
  // synthesis front end needs for an asynchronous load.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  assign checking = reset_seen && rst_n;

  assert property (@(posedge clk) !checking || occupancy <= CREDIT_BITS'(CREDITS))
    else $error("decoder port credits exceeded");

  assert property (@(posedge clk) !checking || !read_valid || read_quad < 3'(QUADS))
    else $error("read outside the store");

  assert property (@(posedge clk) !checking || parity == odd_cycle)
    else $error("reader parity differs from the store's");

  // A page end takes next_page only once the link read of the current
  // page has come back, LINK_LATENCY cycles after the page was set.
  logic       page_change;
  logic [2:0] page_age;

  assign page_change = release_take || (issue && page_end && !last_beat);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_age <= '0;
    end else if (page_change) begin
      page_age <= '0;
    end else if (page_age != '1) begin
      page_age <= page_age + 1'b1;
    end
  end

  assert property (@(posedge clk) !checking || !(issue && page_end && !last_beat) || page_age >= 3'(LINK_LATENCY))
    else $error("reader follows a link before its read has returned");

endmodule
