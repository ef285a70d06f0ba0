// ------------------------------------------------------------------
// dec_port.sv
// Decoder output register with skid FIFO
// ------------------------------------------------------------------

module dec_port
  import deint_pkg::*;
#(
  parameter int SKID_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   beat_valid,
  input  logic [2*WORD_BITS-1:0] beat_data,
  input  logic                   beat_sof,
  input  logic                   beat_eof,
  input  logic [1:0]             beat_lane,
  input  logic [7:0]             beat_pls,
  output logic                   beat_taken,

  output logic [2*WORD_BITS-1:0] dec_data,
  output logic                   dec_valid,
  output logic                   dec_sof,
  output logic                   dec_eof,
  output logic [1:0]             dec_lane,
  output logic [7:0]             dec_pls,
  input  logic                   dec_ready
);

  localparam int ENTRY_BITS   = 2*WORD_BITS + 12;
  localparam int POINTER_BITS = $clog2(SKID_DEPTH);
  localparam int COUNT_BITS   = $clog2(SKID_DEPTH + 1);

  logic [ENTRY_BITS-1:0]   beat_entry;
  logic [ENTRY_BITS-1:0]   skid_entry [SKID_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    load_output;
  logic                    from_skid;
  logic                    skid_push;
  logic                    skid_pop;

  assign beat_entry  = {beat_sof, beat_eof, beat_lane, beat_pls, beat_data};
  assign beat_taken  = dec_valid && dec_ready;
  assign load_output = !dec_valid || dec_ready;
  assign from_skid   = count != '0;
  assign skid_pop    = load_output && from_skid;
  assign skid_push   = beat_valid && !(load_output && !from_skid);

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_sof   <= 1'b0;
      dec_eof   <= 1'b0;
      dec_lane  <= '0;
      dec_pls   <= '0;
      dec_data  <= '0;
    end else if (load_output) begin
      dec_valid <= from_skid || beat_valid;
      if (from_skid) begin
        {dec_sof, dec_eof, dec_lane, dec_pls, dec_data} <= skid_entry[read_pointer];
      end else if (beat_valid) begin
        {dec_sof, dec_eof, dec_lane, dec_pls, dec_data} <= beat_entry;
      end
    end
  end

  // ------------------------------------------------------------------
  // Skid FIFO
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (skid_pop) begin
        read_pointer <= POINTER_BITS'(read_pointer + 1'b1);
      end
      if (skid_push) begin
        write_pointer <= POINTER_BITS'(write_pointer + 1'b1);
      end
      count <= count + COUNT_BITS'(skid_push) - COUNT_BITS'(skid_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_entry[write_pointer] <= beat_entry;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  assert property (@(posedge clk) !rst_n || !skid_push || count < COUNT_BITS'(SKID_DEPTH) || skid_pop)
    else $error("decoder skid FIFO overflow");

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

  assert property (@(posedge clk) !rst_n || !held
                   || (dec_valid && {dec_sof, dec_eof, dec_lane, dec_pls, dec_data} == held_entry))
    else $error("decoder beat changed before it was taken");

endmodule
