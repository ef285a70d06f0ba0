// ------------------------------------------------------------------
// lane_demapper.sv
// Max-log soft demapper for QPSK, 8PSK and 16APSK
// ------------------------------------------------------------------

module lane_demapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [7:0]  scale,

  input  logic        in_valid,
  input  logic        in_symbol,
  input  logic        in_sof,
  input  logic        in_last,
  input  logic        in_abort,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic [4:0]  in_modcod,
  input  logic        in_short,
  input  logic        in_psk8,
  input  logic        in_apsk16,
  input  logic        in_reverse,

  output logic        out_valid,
  output logic        out_symbol,
  output logic        out_sof,
  output logic        out_last,
  output logic        out_abort,
  output logic        out_short,
  output logic        out_psk8,
  output logic        out_apsk16,
  output logic        out_reverse,
  output logic [15:0] out_llr,
  output logic        busy
);

  // Over all inputs every metric lies within -33792 to 25568, so 17 bits hold
  // a metric and the difference of two metrics exactly
  typedef logic signed [16:0] metric_t;
  typedef logic signed [17:0] wide_t;

  function automatic metric_t max2(input metric_t first, input metric_t second);
    return (first >= second) ? first : second;
  endfunction

  function automatic metric_t max4(input metric_t v0, input metric_t v1,
                                   input metric_t v2, input metric_t v3);
    logic win0;
    logic win1;
    logic win2;
    logic win3;
    win0 = (v0 >= v1) && (v0 >= v2) && (v0 >= v3);
    win1 = (v0 <  v1) && (v1 >= v2) && (v1 >= v3);
    win2 = (v0 <  v2) && (v1 <  v2) && (v2 >= v3);
    win3 = (v0 <  v3) && (v1 <  v3) && (v2 <  v3);
    return ({17{win0}} & v0) | ({17{win1}} & v1) | ({17{win2}} & v2) | ({17{win3}} & v3);
  endfunction

  // ------------------------------------------------------------------
  // Stage 1: constant products and metrics
  // ------------------------------------------------------------------
  logic  sign_i;
  logic  sign_q;
  wide_t i_wide;
  wide_t q_wide;
  wide_t mag_i;
  wide_t mag_q;
  wide_t inner_twice;
  wide_t inner_energy;

  assign sign_i = in_i[7];
  assign sign_q = in_q[7];
  assign i_wide = wide_t'(signed'(in_i));
  assign q_wide = wide_t'(signed'(in_q));
  assign mag_i  = sign_i ? -i_wide : i_wide;
  assign mag_q  = sign_q ? -q_wide : q_wide;

  // 16APSK inner ring coordinate c by code rate, as 2c and 2c*c
  always_comb begin
    unique case (in_modcod)
      5'd18: begin
        inner_twice  = 18'sd44;
        inner_energy = 18'sd968;
      end
      5'd19: begin
        inner_twice  = 18'sd48;
        inner_energy = 18'sd1152;
      end
      5'd20, 5'd21: begin
        inner_twice  = 18'sd50;
        inner_energy = 18'sd1250;
      end
      default: begin
        inner_twice  = 18'sd52;
        inner_energy = 18'sd1352;
      end
    endcase
  end

  // Products of |I| and |Q|, shared by all point groups
  wide_t i136;
  wide_t q136;
  wide_t i186;
  wide_t q186;
  wide_t i50;
  wide_t q50;
  wide_t i_inner;
  wide_t q_inner;
  wide_t i192;
  wide_t q192;

  assign i136    = mag_i * 18'sd136;
  assign q136    = mag_q * 18'sd136;
  assign i186    = mag_i * 18'sd186;
  assign q186    = mag_q * 18'sd186;
  assign i50     = mag_i * 18'sd50;
  assign q50     = mag_q * 18'sd50;
  assign i_inner = mag_i * inner_twice;
  assign q_inner = mag_q * inner_twice;
  assign i192    = mag_i * 18'sd192;
  assign q192    = mag_q * 18'sd192;

  // Best point of each 16APSK ring group in the quadrant of (I, Q), and with X or Y mirrored
  wide_t   group_x [4];
  wide_t   group_y [4];
  wide_t   group_energy [4];
  metric_t near [4];
  metric_t mirror_i [4];
  metric_t mirror_q [4];

  assign group_x[0] = i136;
  assign group_y[0] = q136;
  assign group_x[1] = i186;
  assign group_y[1] = q50;
  assign group_x[2] = i50;
  assign group_y[2] = q186;
  assign group_x[3] = i_inner;
  assign group_y[3] = q_inner;

  assign group_energy[0] = 18'sd9248;
  assign group_energy[1] = 18'sd9274;
  assign group_energy[2] = 18'sd9274;
  assign group_energy[3] = inner_energy;

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign near[g]     = metric_t'(group_x[g] + group_y[g] - group_energy[g]);
    assign mirror_i[g] = metric_t'(group_y[g] - group_x[g] - group_energy[g]);
    assign mirror_q[g] = metric_t'(group_x[g] - group_y[g] - group_energy[g]);
  end

  // 8PSK and QPSK terms, each the best of a pair of points
  metric_t diag_i_pos;
  metric_t diag_i_neg;
  metric_t diag_q_pos;
  metric_t diag_q_neg;
  metric_t diag_off;
  metric_t diag_main;
  metric_t diag_anti;
  metric_t axis_i_best;
  metric_t axis_q_best;
  metric_t axis_i_worst;
  metric_t axis_q_worst;
  metric_t axis_i_pos;
  metric_t axis_i_neg;
  metric_t axis_q_pos;
  metric_t axis_q_neg;
  logic    same_sign;
  logic    i_not_below_q;
  logic    sum_not_negative;

  assign diag_i_pos = sign_i ? mirror_i[0] : near[0];
  assign diag_i_neg = sign_i ? near[0] : mirror_i[0];
  assign diag_q_pos = sign_q ? mirror_q[0] : near[0];
  assign diag_q_neg = sign_q ? near[0] : mirror_q[0];

  assign same_sign = (sign_i == sign_q);
  assign diag_off  = (mag_i >= mag_q) ? mirror_q[0] : mirror_i[0];
  assign diag_main = same_sign ? near[0] : diag_off;
  assign diag_anti = same_sign ? diag_off : near[0];

  assign axis_i_best  = metric_t'(i192 - 18'sd9216);
  assign axis_q_best  = metric_t'(q192 - 18'sd9216);
  assign axis_i_worst = metric_t'(-i192 - 18'sd9216);
  assign axis_q_worst = metric_t'(-q192 - 18'sd9216);
  assign axis_i_pos   = sign_i ? axis_i_worst : axis_i_best;
  assign axis_i_neg   = sign_i ? axis_i_best : axis_i_worst;
  assign axis_q_pos   = sign_q ? axis_q_worst : axis_q_best;
  assign axis_q_neg   = sign_q ? axis_q_best : axis_q_worst;

  assign i_not_below_q    = (signed'(in_i) >= signed'(in_q));
  assign sum_not_negative = (i_wide + q_wide >= 18'sd0);

  // Operand sets for stage 2, by modulation
  metric_t set_a [4];
  metric_t set_b [4];
  metric_t set_c [4];

  always_comb begin
    if (in_apsk16) begin
      for (int g = 0; g < 4; g++) begin
        set_a[g] = near[g];
        set_b[g] = mirror_i[g];
        set_c[g] = mirror_q[g];
      end
    end else if (in_psk8) begin
      set_a[0] = diag_main;
      set_a[1] = axis_i_best;
      set_a[2] = axis_q_best;
      set_a[3] = diag_anti;
      set_b[0] = diag_i_pos;
      set_b[1] = i_not_below_q ? axis_i_pos : axis_q_pos;
      set_b[2] = diag_i_neg;
      set_b[3] = i_not_below_q ? axis_q_neg : axis_i_neg;
      set_c[0] = diag_q_pos;
      set_c[1] = sum_not_negative ? axis_q_pos : axis_i_neg;
      set_c[2] = diag_q_neg;
      set_c[3] = sum_not_negative ? axis_i_pos : axis_q_neg;
    end else begin
      set_a[0] = diag_i_pos;
      set_a[1] = diag_i_pos;
      set_a[2] = diag_i_neg;
      set_a[3] = diag_i_neg;
      set_b[0] = diag_q_pos;
      set_b[1] = diag_q_pos;
      set_b[2] = diag_q_neg;
      set_b[3] = diag_q_neg;
      for (int g = 0; g < 4; g++) begin
        set_c[g] = mirror_q[g];
      end
    end
  end

  logic    stage1_valid;
  logic    stage1_symbol;
  logic    stage1_sof;
  logic    stage1_last;
  logic    stage1_abort;
  logic    stage1_short;
  logic    stage1_psk8;
  logic    stage1_apsk16;
  logic    stage1_reverse;
  logic    stage1_sign_i;
  logic    stage1_sign_q;
  metric_t stage1_a [4];
  metric_t stage1_b [4];
  metric_t stage1_c [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid  <= 1'b0;
      stage1_symbol <= 1'b0;
      stage1_sof    <= 1'b0;
      stage1_last   <= 1'b0;
      stage1_abort  <= 1'b0;
    end else if (advance) begin
      stage1_valid  <= in_valid;
      stage1_symbol <= in_symbol;
      stage1_sof    <= in_sof;
      stage1_last   <= in_last;
      stage1_abort  <= in_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_short   <= in_short;
      stage1_psk8    <= in_psk8;
      stage1_apsk16  <= in_apsk16;
      stage1_reverse <= in_reverse;
      stage1_sign_i  <= sign_i;
      stage1_sign_q  <= sign_q;
      for (int g = 0; g < 4; g++) begin
        stage1_a[g] <= set_a[g];
        stage1_b[g] <= set_b[g];
        stage1_c[g] <= set_c[g];
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: max trees and differences
  // ------------------------------------------------------------------
  metric_t best_a;
  metric_t best_b;
  metric_t best_c;
  metric_t plus [4];
  metric_t minus [4];

  assign best_a = max4(stage1_a[0], stage1_a[1], stage1_a[2], stage1_a[3]);
  assign best_b = max4(stage1_b[0], stage1_b[1], stage1_b[2], stage1_b[3]);
  assign best_c = max4(stage1_c[0], stage1_c[1], stage1_c[2], stage1_c[3]);

  // For 16APSK, b0 and b1 come from the ring groups and b2 and b3 from the
  // mirrored sets. For 8PSK and QPSK every bit is the best of one pair less
  // the best of another.
  always_comb begin
    plus[0]  = max2(stage1_a[0], stage1_a[1]);
    minus[0] = max2(stage1_a[2], stage1_a[3]);
    if (stage1_apsk16) begin
      plus[1]  = max2(stage1_a[0], stage1_a[2]);
      minus[1] = max2(stage1_a[1], stage1_a[3]);
      plus[2]  = stage1_sign_i ? best_b : best_a;
      minus[2] = stage1_sign_i ? best_a : best_b;
    end else begin
      plus[1]  = max2(stage1_b[0], stage1_b[1]);
      minus[1] = max2(stage1_b[2], stage1_b[3]);
      plus[2]  = max2(stage1_c[0], stage1_c[1]);
      minus[2] = max2(stage1_c[2], stage1_c[3]);
    end
    plus[3]  = stage1_sign_q ? best_c : best_a;
    minus[3] = stage1_sign_q ? best_a : best_c;
  end

  logic    stage2_valid;
  logic    stage2_symbol;
  logic    stage2_sof;
  logic    stage2_last;
  logic    stage2_abort;
  logic    stage2_short;
  logic    stage2_psk8;
  logic    stage2_apsk16;
  logic    stage2_reverse;
  metric_t stage2_difference [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid  <= 1'b0;
      stage2_symbol <= 1'b0;
      stage2_sof    <= 1'b0;
      stage2_last   <= 1'b0;
      stage2_abort  <= 1'b0;
    end else if (advance) begin
      stage2_valid  <= stage1_valid;
      stage2_symbol <= stage1_symbol;
      stage2_sof    <= stage1_sof;
      stage2_last   <= stage1_last;
      stage2_abort  <= stage1_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_short   <= stage1_short;
      stage2_psk8    <= stage1_psk8;
      stage2_apsk16  <= stage1_apsk16;
      stage2_reverse <= stage1_reverse;
      for (int k = 0; k < 4; k++) begin
        stage2_difference[k] <= plus[k] - minus[k];
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: scale, floor and saturate to 4 bits
  // ------------------------------------------------------------------
  logic signed [25:0] product [4];
  logic signed [9:0]  quotient [4];
  logic [3:0]         llr [4];

  for (genvar k = 0; k < 4; k++) begin : g_scale
    assign product[k]  = stage2_difference[k] * signed'({1'b0, scale});
    assign quotient[k] = product[k][25:16];

    always_comb begin
      if (quotient[k] > 10'sd7) begin
        llr[k] = 4'd7;
      end else if (quotient[k] < -10'sd7) begin
        llr[k] = 4'b1001;
      end else begin
        llr[k] = quotient[k][3:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_symbol <= 1'b0;
      out_sof    <= 1'b0;
      out_last   <= 1'b0;
      out_abort  <= 1'b0;
    end else if (advance) begin
      out_valid  <= stage2_valid;
      out_symbol <= stage2_symbol;
      out_sof    <= stage2_sof;
      out_last   <= stage2_last;
      out_abort  <= stage2_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_short   <= stage2_short;
      out_psk8    <= stage2_psk8;
      out_apsk16  <= stage2_apsk16;
      out_reverse <= stage2_reverse;
      out_llr     <= {llr[3], llr[2], llr[1], llr[0]};
    end
  end

  assign busy = stage1_valid | stage2_valid | out_valid;

endmodule
