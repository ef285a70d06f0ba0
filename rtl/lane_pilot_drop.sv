// ------------------------------------------------------------------
// lane_pilot_drop.sv
// Pilot removal and per-frame modulation decode
// ------------------------------------------------------------------

module lane_pilot_drop (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       advance,

  input  logic       in_valid,
  input  logic [7:0] in_i,
  input  logic [7:0] in_q,
  input  logic [4:0] in_modcod,
  input  logic       in_short,
  input  logic       in_sof,
  input  logic       in_pilot,
  input  logic       in_last,
  input  logic       in_abort,

  output logic       out_valid,
  output logic       out_symbol,
  output logic       out_sof,
  output logic       out_last,
  output logic       out_abort,
  output logic [7:0] out_i,
  output logic [7:0] out_q,
  output logic [4:0] out_modcod,
  output logic       out_short,
  output logic       out_psk8,
  output logic       out_apsk16,
  output logic       out_reverse
);

  // ------------------------------------------------------------------
  // Frame descriptor
  // ------------------------------------------------------------------
  logic [4:0] frame_modcod;
  logic       frame_short;
  logic [4:0] modcod;
  logic       short_frame;
  logic       keep;

  assign keep        = in_valid & !in_pilot;
  assign modcod      = in_sof ? in_modcod : frame_modcod;
  assign short_frame = in_sof ? in_short : frame_short;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_modcod <= '0;
      frame_short  <= 1'b0;
    end else if (advance && in_valid && in_sof) begin
      frame_modcod <= in_modcod;
      frame_short  <= in_short;
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_symbol <= 1'b0;
      out_sof    <= 1'b0;
      out_last   <= 1'b0;
      out_abort  <= 1'b0;
    end else if (advance) begin
      out_valid  <= keep;
      out_symbol <= keep & (in_sof | !in_abort);
      out_sof    <= keep & in_sof;
      out_last   <= keep & in_last;
      out_abort  <= keep & in_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_i       <= in_i;
      out_q       <= in_q;
      out_modcod  <= modcod;
      out_short   <= short_frame;
      out_psk8    <= (modcod >= 5'd12) && (modcod <= 5'd17);
      out_apsk16  <= (modcod >= 5'd18);
      out_reverse <= (modcod == 5'd12);
    end
  end

endmodule
