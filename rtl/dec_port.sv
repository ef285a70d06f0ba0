// ------------------------------------------------------------------
// dec_port.sv
// Decoder output register with beat buffer
// ------------------------------------------------------------------

module dec_port
  import deint_pkg::*;
#(
  parameter int BUFFER_DEPTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   beat_valid,
  input  logic [2*WORD_BITS-1:0] beat_data,
  input  logic                   beat_sof,
  input  logic                   beat_eof,
  input  logic [1:0]             beat_lane,
  input  logic [7:0]             beat_pls,
  output logic                   credit_return,
  output logic [LANES-1:0]       frame_event,

  output logic [2*WORD_BITS-1:0] dec_data,
  output logic                   dec_valid,
  output logic                   dec_sof,
  output logic                   dec_eof,
  output logic [1:0]             dec_lane,
  output logic [7:0]             dec_pls,
  input  logic                   dec_ready
);

  localparam int ENTRY_BITS = 2*WORD_BITS + 12;
  localparam int SLOT_BITS  = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

  function automatic logic [SLOT_BITS-1:0] following(logic [SLOT_BITS-1:0] slot);
    return slot == SLOT_BITS'(BUFFER_DEPTH - 1) ? '0 : slot + 1'b1;
  endfunction

  logic [ENTRY_BITS-1:0]   beat_entry;
  logic [ENTRY_BITS-1:0]   entry [BUFFER_DEPTH];
  logic [SLOT_BITS-1:0]    write_slot;
  logic [BUFFER_DEPTH-1:0] read_select;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic [COUNT_BITS-1:0]   count;
  logic                    pop;

  assign beat_entry = {beat_sof, beat_eof, beat_lane, beat_pls, beat_data};

  // ------------------------------------------------------------------
  // Beat buffer
  // ------------------------------------------------------------------
  // Every beat lands here first, under an enable from the reader's own
  // registers. The merged words thus meet no select on arrival, and
  // dec_ready reaches none of the entries.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      if (beat_valid && write_slot == SLOT_BITS'(slot)) begin
        entry[slot] <= beat_entry;
      end
    end
  end

  // The next pointers are formed for a loading and a holding output
  // register, and the late dec_ready only selects between them.
  logic                  load;
  logic                  filled;
  logic [COUNT_BITS-1:0] count_arrived;

  assign load          = !dec_valid || dec_ready;
  assign filled        = count != '0;
  assign pop           = load && filled;
  assign count_arrived = count + COUNT_BITS'(beat_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      count      <= '0;
    end else begin
      if (beat_valid) begin
        write_slot <= following(write_slot);
      end
      if (load) begin
        count     <= count_arrived - COUNT_BITS'(filled);
      end else begin
        count     <= count_arrived;
      end
    end
  end

  // The read pointer is one-hot, so that the output word is a plain
  // AND-OR of the entries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= BUFFER_DEPTH'(1);
    end else if (pop) begin
      read_select <= {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]};
    end
  end

  always_comb begin
    head_entry = '0;
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      head_entry = head_entry | (entry[slot] & {ENTRY_BITS{read_select[slot]}});
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (load) begin
      dec_valid <= filled;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {dec_sof, dec_eof, dec_lane, dec_pls, dec_data} <= '0;
    end else if (pop) begin
      {dec_sof, dec_eof, dec_lane, dec_pls, dec_data} <= head_entry;
    end
  end

  // A taken beat returns its credit to the reader from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= dec_valid && dec_ready;
    end
  end

  // A frame counts once its last beat is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_event <= '0;
    end else begin
      frame_event <= '0;
      if (dec_valid && dec_ready && dec_eof) begin
        frame_event[dec_lane] <= 1'b1;
      end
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

  assert property (@(posedge clk) !checking || !beat_valid || count < COUNT_BITS'(BUFFER_DEPTH) || pop)
    else $error("decoder beat buffer overflow");

  // A beat that was not taken holds in the next cycle
  logic                   held;
  logic [ENTRY_BITS-1:0]  held_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= dec_valid && !dec_ready;
    end
  end

  always_ff @(posedge clk) begin
    held_entry <= {dec_sof, dec_eof, dec_lane, dec_pls, dec_data};
  end

  assert property (@(posedge clk) !checking || !held
                   || (dec_valid && {dec_sof, dec_eof, dec_lane, dec_pls, dec_data} == held_entry))
    else $error("decoder beat changed before it was taken");

endmodule
