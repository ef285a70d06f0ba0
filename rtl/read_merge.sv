// ------------------------------------------------------------------
// read_merge.sv
// Two-stage AND-OR merge of captured bank words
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
  // Row stage, one per quad
  // ------------------------------------------------------------------
  logic [WORD_BITS-1:0] row_lower [QUADS];
  logic [WORD_BITS-1:0] row_upper [QUADS];

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      row_lower[quad] = ({WORD_BITS{!select_pair}} & bank_data[(4*quad + 0)*WORD_BITS +: WORD_BITS])
                      | ({WORD_BITS{select_pair}}  & bank_data[(4*quad + 2)*WORD_BITS +: WORD_BITS]);
      row_upper[quad] = ({WORD_BITS{!select_pair}} & bank_data[(4*quad + 1)*WORD_BITS +: WORD_BITS])
                      | ({WORD_BITS{select_pair}}  & bank_data[(4*quad + 3)*WORD_BITS +: WORD_BITS]);
    end
  end

  // ------------------------------------------------------------------
  // Column stage
  // ------------------------------------------------------------------
  // The upper word of a short frame's last beat lies past the frame and
  // is forced to zero here.
  always_comb begin
    merged_data = '0;
    for (int quad = 0; quad < QUADS; quad++) begin
      merged_data[WORD_BITS-1:0]           = merged_data[WORD_BITS-1:0]
                                           | ({WORD_BITS{select_quad[quad]}} & row_lower[quad]);
      merged_data[2*WORD_BITS-1:WORD_BITS] = merged_data[2*WORD_BITS-1:WORD_BITS]
                                           | ({WORD_BITS{select_quad[quad] && !mask_upper}} & row_upper[quad]);
    end
  end

endmodule
