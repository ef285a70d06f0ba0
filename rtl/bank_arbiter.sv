// ------------------------------------------------------------------
// bank_arbiter.sv
// Bank write grants by cycle parity and lane rank
// ------------------------------------------------------------------

module bank_arbiter
  import deint_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [LANES*BANKS-1:0]      head_target,
  input  logic [LANES*STAMP_BITS-1:0] frame_stamp,
  output logic [BANKS*LANES-1:0]      bank_grant,
  output logic [LANES-1:0]            head_accept,

  output logic                        odd_cycle
);

  // ------------------------------------------------------------------
  // Cycle parity
  // ------------------------------------------------------------------
  // Banks k=0,1 are written in odd cycles and k=2,3 in even cycles,
  // the reader takes the other parity.
  logic parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  assign odd_cycle = parity;

  // ------------------------------------------------------------------
  // Lane rank
  // ------------------------------------------------------------------
  // above[j][i] means lane j wins a bank against lane i. It is the
  // stamp order of the lanes' current write frames, ties to the lower
  // lane, and is registered so that the grant sees flops only.
  logic [LANES-1:0] above      [LANES];
  logic [LANES-1:0] above_next [LANES];

  always_comb begin
    for (int low = 0; low < LANES; low++) begin
      above_next[low][low] = 1'b0;
      for (int high = 0; high < LANES; high++) begin
        if (high > low) begin
          logic [STAMP_BITS-1:0] difference;
          difference            = frame_stamp[high*STAMP_BITS +: STAMP_BITS]
                                - frame_stamp[low*STAMP_BITS +: STAMP_BITS];
          above_next[low][high] = !difference[STAMP_BITS-1];
          above_next[high][low] = difference[STAMP_BITS-1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        above[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        above[lane] <= above_next[lane];
      end
    end
  end

  // ------------------------------------------------------------------
  // Grants
  // ------------------------------------------------------------------
  logic [BANKS-1:0] writable;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      writable[bank] = (bank % BANKS_PER_QUAD < 2) ? parity : !parity;
    end
  end

  always_comb begin
    head_accept = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic win;
        win = writable[bank] && head_target[lane*BANKS + bank];
        for (int other = 0; other < LANES; other++) begin
          if (other != lane && head_target[other*BANKS + bank] && above[other][lane]) begin
            win = 1'b0;
          end
        end
        bank_grant[bank*LANES + lane] = win;
        head_accept[lane] = head_accept[lane] | win;
      end
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    logic [LANES-1:0] granted;

    assign granted = bank_grant[bank*LANES +: LANES];

    assert property (@(posedge clk) !rst_n || (granted & (granted - 1'b1)) == '0)
      else $error("bank %0d granted to more than one lane", bank);
  end

endmodule
