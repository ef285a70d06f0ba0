// ------------------------------------------------------------------
// bank_arbiter.sv
// Bank pair write grants by cycle parity and lane rank
// ------------------------------------------------------------------

module bank_arbiter
  import deint_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [LANES*BANKS-1:0]      head_target,
  input  logic [LANES*STAMP_BITS-1:0] frame_stamp,
  output logic [BANKS/2*LANES-1:0]    pair_grant,
  output logic [LANES-1:0]            head_accept,
  input  logic [LANES-1:0]            queue_full,

  output logic                        odd_cycle
);

  localparam int PAIRS = BANKS / 2;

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
  // above[j][i] means lane j wins a bank against lane i. A full write
  // queue wins against a queue with room, since its lane's pipeline is
  // stalled, and otherwise the stamp order of the lanes' current write
  // frames decides, ties to the lower lane. By stamps alone a lane
  // behind others running in step would wait at every bank and its
  // FIFO would fill. The rank is registered so that the grant sees
  // flops only, and a full queue counts from the previous cycle. The
  // stamps arrive late from across the die, so the sign of their 24-bit
  // difference is found in two registered steps. The first compares
  // the stamps' lower 23 bits in three slices, the second joins the
  // slices and the top bits. The rank therefore lags the stamps by two
  // cycles.
  localparam int SLICES     = 3;
  localparam int SLICE_BITS = 8;

  logic [LANES-1:0]  above      [LANES];
  logic [LANES-1:0]  above_next [LANES];
  logic [SLICES-1:0] slice_less [LANES][LANES];
  logic [SLICES-1:0] slice_same [LANES][LANES];
  logic [LANES-1:0]  top_differs [LANES];

  // Slice compares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int low = 0; low < LANES; low++) begin
        top_differs[low] <= '0;
        for (int high = 0; high < LANES; high++) begin
          slice_less[low][high] <= '0;
          slice_same[low][high] <= '0;
        end
      end
    end else begin
      for (int low = 0; low < LANES; low++) begin
        for (int high = low + 1; high < LANES; high++) begin
          logic [STAMP_BITS-1:0] high_stamp;
          logic [STAMP_BITS-1:0] low_stamp;
          high_stamp = frame_stamp[high*STAMP_BITS +: STAMP_BITS];
          low_stamp  = frame_stamp[low*STAMP_BITS +: STAMP_BITS];
          top_differs[low][high] <= high_stamp[STAMP_BITS-1] ^ low_stamp[STAMP_BITS-1];
          for (int slice = 0; slice < SLICES; slice++) begin
            logic [SLICE_BITS-1:0] high_slice;
            logic [SLICE_BITS-1:0] low_slice;
            high_slice = '0;
            low_slice  = '0;
            for (int bit_index = 0; bit_index < SLICE_BITS; bit_index++) begin
              if (slice * SLICE_BITS + bit_index < STAMP_BITS - 1) begin
                high_slice[bit_index] = high_stamp[slice * SLICE_BITS + bit_index];
                low_slice[bit_index]  = low_stamp[slice * SLICE_BITS + bit_index];
              end
            end
            slice_less[low][high][slice] <= high_slice < low_slice;
            slice_same[low][high][slice] <= high_slice == low_slice;
          end
        end
      end
    end
  end

  // The difference is negative when exactly one of the top bits
  // differs and the lower bits borrow.
  always_comb begin
    for (int low = 0; low < LANES; low++) begin
      above_next[low][low] = 1'b0;
      for (int high = low + 1; high < LANES; high++) begin
        logic borrow;
        logic negative;
        borrow = slice_less[low][high][2]
                 || (slice_same[low][high][2] && (slice_less[low][high][1]
                 || (slice_same[low][high][1] && slice_less[low][high][0])));
        negative              = top_differs[low][high] ^ borrow;
        above_next[low][high] = !negative;
        above_next[high][low] = negative;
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
        for (int other = 0; other < LANES; other++) begin
          above[lane][other] <= (queue_full[lane] && !queue_full[other])
                                || (queue_full[lane] == queue_full[other] && above_next[lane][other]);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Grants
  // ------------------------------------------------------------------
  // Pair p of quad q holds banks 4q+p (written in odd cycles) and
  // 4q+p+2 (even cycles), so one grant a cycle serves both.
  always_comb begin
    head_accept = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [LANES-1:0] request;
      int               odd_bank;
      odd_bank = BANKS_PER_QUAD * (pair / 2) + pair % 2;
      for (int lane = 0; lane < LANES; lane++) begin
        request[lane] = parity ? head_target[lane*BANKS + odd_bank] : head_target[lane*BANKS + odd_bank + 2];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        logic win;
        win = request[lane];
        for (int other = 0; other < LANES; other++) begin
          if (other != lane && request[other] && above[other][lane]) begin
            win = 1'b0;
          end
        end
        pair_grant[pair*LANES + lane] = win;
        head_accept[lane] = head_accept[lane] | win;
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

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_check
    logic [LANES-1:0] granted;

    assign granted = pair_grant[pair*LANES +: LANES];

    assert property (@(posedge clk) !checking || (granted & (granted - 1'b1)) == '0)
      else $error("bank pair %0d granted to more than one lane", pair);
  end

endmodule
