// ------------------------------------------------------------------
// lane_deinterleaver.sv
// Column bit deinterleaver and 16-LLR word assembly
// ------------------------------------------------------------------

module lane_deinterleaver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic         in_valid,
  input  logic         in_symbol,
  input  logic         in_sof,
  input  logic         in_last,
  input  logic         in_abort,
  input  logic         in_short,
  input  logic         in_psk8,
  input  logic         in_apsk16,
  input  logic         in_reverse,
  input  logic [15:0]  in_llr,

  output logic [3:0]   word_valid,
  output logic [3:0]   word_last,
  output logic [47:0]  word_index,
  output logic [255:0] word_data,
  output logic         frame_start,
  output logic         frame_abort
);

  // Lowest slot of a held head fragment over all frame types, set by the
  // 16APSK short frame (4050, 8100 and 12150 mod 16). Column 0 holds none.
  localparam logic [19:0] HOLD_FIRST = {5'd6, 5'd4, 5'd2, 5'd16};

  // ------------------------------------------------------------------
  // Frame geometry
  // ------------------------------------------------------------------
  logic        accept;
  logic        row;
  logic        qpsk;
  logic [15:0] base [4];
  logic [3:0]  used;
  logic [3:0]  final_column;
  logic [3:0]  column_llr [4];

  assign accept = advance & in_valid;
  assign row    = accept & in_symbol;
  assign qpsk   = !in_psk8 & !in_apsk16;

  // Code position c * Nr of each column's first LLR
  always_comb begin
    base[0] = 16'd0;
    if (in_apsk16) begin
      base[1] = in_short ? 16'd4050  : 16'd16200;
      base[2] = in_short ? 16'd8100  : 16'd32400;
      base[3] = in_short ? 16'd12150 : 16'd48600;
    end else if (in_psk8) begin
      base[1] = in_short ? 16'd5400  : 16'd21600;
      base[2] = in_short ? 16'd10800 : 16'd43200;
      base[3] = 16'd0;
    end else begin
      base[1] = 16'd0;
      base[2] = 16'd0;
      base[3] = 16'd0;
    end
  end

  assign used         = {in_apsk16, {2{in_psk8 | in_apsk16}}, 1'b1};
  assign final_column = {in_apsk16, in_psk8, 1'b0, qpsk};

  // Label bit to column, reversed for 8PSK 3/5
  assign column_llr[0] = (in_psk8 & in_reverse) ? in_llr[11:8] : in_llr[3:0];
  assign column_llr[1] = in_llr[7:4];
  assign column_llr[2] = (in_psk8 & in_reverse) ? in_llr[3:0] : in_llr[11:8];
  assign column_llr[3] = in_llr[15:12];

  // ------------------------------------------------------------------
  // Column buffers
  // ------------------------------------------------------------------
  logic [15:0] position [4];
  logic [15:0] position_now [4];
  logic [3:0]  slot [4];
  logic [3:0]  head_pending;
  logic [3:0]  complete;
  logic [3:0]  head_capture;
  logic [3:0]  buffer [4][16];
  logic [63:0] hold [4];
  logic [3:0]  incoming [4][16];
  logic [15:0] write_here [4];
  logic [15:0] beyond [4];
  logic [3:0]  word_slot [4][16];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      position_now[c] = in_sof ? base[c] : position[c];
      slot[c]         = position_now[c][3:0];

      // A QPSK row fills two adjacent slots of column 0
      complete[c] = row & used[c] &
                    (in_last | (slot[c] == 4'd15) | (qpsk & (slot[c] == 4'd14)));

      // A column that starts inside a word keeps that head fragment until the
      // previous column's tail completes the word on the frame's last row
      head_capture[c] = complete[c] & head_pending[c];

      for (int s = 0; s < 16; s++) begin
        if (c == 0 && qpsk) begin
          write_here[c][s] = (slot[c][3:1] == 3'(s / 2));
          beyond[c][s]     = (slot[c][3:1] < 3'(s / 2));
          incoming[c][s]   = (s % 2 == 1) ? in_llr[7:4] : in_llr[3:0];
        end else begin
          write_here[c][s] = (slot[c] == 4'(s));
          beyond[c][s]     = (slot[c] < 4'(s));
          incoming[c][s]   = column_llr[c];
        end

        // Past a column's last LLR: the next column's held head, or pad
        if (write_here[c][s]) begin
          word_slot[c][s] = incoming[c][s];
        end else if (beyond[c][s]) begin
          word_slot[c][s] = (c == 3 || final_column[c]) ? 4'd0 : hold[(c + 1) % 4][4*s +: 4];
        end else begin
          word_slot[c][s] = buffer[c][s];
        end

        word_data[64*c + 4*s +: 4] = word_slot[c][s];
      end

      word_valid[c]          = complete[c] & !head_pending[c];
      word_last[c]           = complete[c] & !head_pending[c] & in_last & final_column[c];
      word_index[12*c +: 12] = position_now[c][15:4];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 16; s++) begin
        if (row && used[c] && write_here[c][s]) begin
          buffer[c][s] <= incoming[c][s];
        end
      end
    end
  end

  // Slots below a column's first head slot are never captured and read 0.
  // They are loaded with 0 outside reset too, because read_slang leaves a
  // bit that only the reset branch assigns undriven.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        hold[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 16; s++) begin
          if (5'(s) < HOLD_FIRST[5*c +: 5]) begin
            hold[c][4*s +: 4] <= 4'd0;
          end else if (head_capture[c]) begin
            hold[c][4*s +: 4] <= word_slot[c][s];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        position[c] <= '0;
      end
      head_pending <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (row) begin
          position[c] <= position_now[c] + (qpsk ? 16'd2 : 16'd1);
        end
        if (accept && in_sof) begin
          head_pending[c] <= used[c] & (base[c][3:0] != 4'd0);
        end else if (head_capture[c] || (accept && in_abort)) begin
          head_pending[c] <= 1'b0;
        end
      end
    end
  end

  assign frame_start = accept & in_sof;
  assign frame_abort = accept & in_abort;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  for (genvar c = 0; c < 4; c++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !word_valid[c] || (word_index[12*c +: 12] <= (in_short ? 12'd1012 : 12'd4049)))
      else $error("column %0d word index out of range", c);

    assert property (@(posedge clk) disable iff (!rst_n) !word_valid[c] || advance)
      else $error("column %0d emitted a word without queue room", c);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(row && in_last) || (head_pending == 4'd0))
    else $error("frame ended with a head fragment still held");

endmodule
