// ------------------------------------------------------------------
// lane_descrambler.sv
// PL Gold sequence and quarter-turn derotation
// ------------------------------------------------------------------

module lane_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [17:0] seed,

  input  logic        fifo_empty,
  output logic        fifo_read,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic [4:0]  in_modcod,
  input  logic        in_short,
  input  logic        in_sof,
  input  logic        in_pilot,
  input  logic        in_last,
  input  logic        in_abort,

  output logic        out_valid,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q,
  output logic [4:0]  out_modcod,
  output logic        out_short,
  output logic        out_sof,
  output logic        out_pilot,
  output logic        out_last,
  output logic        out_abort
);

  function automatic logic [7:0] negate(input logic [7:0] value);
    return (value == 8'h80) ? 8'h7F : (~value + 8'd1);
  endfunction

  // ------------------------------------------------------------------
  // Gold sequence
  // ------------------------------------------------------------------
  logic [17:0] x_state;
  logic [17:0] y_state;
  logic [17:0] x_now;
  logic [17:0] y_now;
  logic        has_symbol;
  logic        z0;
  logic        z1;

  assign fifo_read  = advance & !fifo_empty;
  assign has_symbol = in_sof | !in_abort;

  // A frame's first symbol uses the start state directly
  assign x_now = in_sof ? seed : x_state;
  assign y_now = in_sof ? 18'h3FFFF : y_state;

  assign z0 = x_now[0] ^ y_now[0];
  assign z1 = x_now[4] ^ x_now[6] ^ x_now[15] ^ (^{y_now[15:8], y_now[6:5]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_state <= '0;
      y_state <= '0;
    end else if (fifo_read && has_symbol) begin
      x_state <= {x_now[0] ^ x_now[7], x_now[17:1]};
      y_state <= {y_now[0] ^ y_now[5] ^ y_now[7] ^ y_now[10], y_now[17:1]};
    end
  end

  // ------------------------------------------------------------------
  // Derotation by exp(-j R pi/2)
  // ------------------------------------------------------------------
  logic [7:0] rotated_i;
  logic [7:0] rotated_q;

  always_comb begin
    unique case ({z1, z0})
      2'd0: begin
        rotated_i = in_i;
        rotated_q = in_q;
      end
      2'd1: begin
        rotated_i = in_q;
        rotated_q = negate(in_i);
      end
      2'd2: begin
        rotated_i = negate(in_i);
        rotated_q = negate(in_q);
      end
      default: begin
        rotated_i = negate(in_q);
        rotated_q = in_i;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_pilot <= 1'b0;
      out_last  <= 1'b0;
      out_abort <= 1'b0;
    end else if (advance) begin
      out_valid <= fifo_read;
      out_sof   <= fifo_read & in_sof;
      out_pilot <= fifo_read & in_pilot;
      out_last  <= fifo_read & in_last;
      out_abort <= fifo_read & in_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_i      <= rotated_i;
      out_q      <= rotated_q;
      out_modcod <= in_modcod;
      out_short  <= in_short;
    end
  end

endmodule
