// ------------------------------------------------------------------
// read_merge.sv
// AND-OR merge of captured bank words
// ------------------------------------------------------------------

module read_merge
  import deint_pkg::*;
(
  input  logic [BANKS*WORD_BITS-1:0] bank_data,
  input  logic [QUADS-1:0]           select_quad,
  input  logic                       select_pair,
  input  logic                       mask_upper,
  output logic [2*WORD_BITS-1:0]     merged_data
);

  // ------------------------------------------------------------------
  // Bank selects
  // ------------------------------------------------------------------
  // The upper word of a short frame's last beat lies past the frame and
  // is forced to zero here.
  logic [QUADS-1:0] lower_even;
  logic [QUADS-1:0] lower_odd;
  logic [QUADS-1:0] upper_even;
  logic [QUADS-1:0] upper_odd;

  assign lower_even = select_quad & {QUADS{!select_pair}};
  assign lower_odd  = select_quad & {QUADS{select_pair}};
  assign upper_even = lower_even & {QUADS{!mask_upper}};
  assign upper_odd  = lower_odd & {QUADS{!mask_upper}};

  // ------------------------------------------------------------------
  // Merge
  // ------------------------------------------------------------------
  always_comb begin
    merged_data = '0;
    for (int quad = 0; quad < QUADS; quad++) begin
      merged_data[WORD_BITS-1:0] = merged_data[WORD_BITS-1:0]
        | ({WORD_BITS{lower_even[quad]}} & bank_data[(4*quad + 0)*WORD_BITS +: WORD_BITS])
        | ({WORD_BITS{lower_odd[quad]}}  & bank_data[(4*quad + 2)*WORD_BITS +: WORD_BITS]);
      merged_data[2*WORD_BITS-1:WORD_BITS] = merged_data[2*WORD_BITS-1:WORD_BITS]
        | ({WORD_BITS{upper_even[quad]}} & bank_data[(4*quad + 1)*WORD_BITS +: WORD_BITS])
        | ({WORD_BITS{upper_odd[quad]}}  & bank_data[(4*quad + 3)*WORD_BITS +: WORD_BITS]);
    end
  end

endmodule
