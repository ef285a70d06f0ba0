// ------------------------------------------------------------------
// deint_ref_pkg.sv
// Reference arithmetic and frame records for the testbench
// ------------------------------------------------------------------

package deint_ref_pkg;

  // ------------------------------------------------------------------
  // Frame geometry
  // ------------------------------------------------------------------
  typedef struct {
    bit supported;
    bit dummy;
    int modcod;
    int bits;
    bit short_frame;
    bit pilots;
    int code_bits;
    int rows;
    int pilot_blocks;
    int symbols;
    int words;
    int beats;
  } shape_t;

  localparam int PILOT_PERIOD = 1476;
  localparam int PILOT_OFFSET = 1440;
  localparam int PILOT_LENGTH = 36;
  localparam int LLR_LIMIT    = 7;

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------
  // xorshift32, so that a run gives the same stimulus in every simulator
  class random_source;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % $unsigned(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Frame record
  // ------------------------------------------------------------------
  class frame_item;
    int          id;
    int          lane;
    logic [7:0]  pls;
    shape_t      shape;
    logic [17:0] seed;
    logic [7:0]  scale;
    byte         sym_i[];
    byte         sym_q[];
    logic [63:0] words[];

    // stimulus
    int send_count;
    int rate;
    int pause_at     = -1;
    int pause_cycles = 0;
    int gap_period   = 0;
    int gap_phase    = 0;
    int sent         = 0;
    int paused       = 0;
    int accumulator  = 0;
    bit gapped       = 0;

    // bookkeeping
    int group;
    int epoch;
    bit overtaken    = 0;
    int skew;
    int sof_cycle    = -1;
    int last_cycle   = -1;
    longint stamp;
    bit registered   = 0;
    bit expect_release;
    bit droppable    = 0;
    bit overflow_ok  = 0;
    bit skippable    = 0;
    bit times_out    = 0;
    bit overflows    = 0;
    bit dropped      = 0;
    bit vanished     = 0;
    bit delivered    = 0;
    bit lost         = 0;
    bit measure      = 0;
    bit computed     = 0;
    int first_valid_cycle = -1;
    int first_beat_cycle  = -1;
    int last_beat_cycle   = -1;
    bit stalled      = 0;
  endclass

  // ------------------------------------------------------------------
  // Lane program step
  // ------------------------------------------------------------------
  typedef enum int {
    STEP_FRAME,
    STEP_IDLE,
    STEP_JUNK,
    STEP_UNTIL,
    STEP_HEADER,
    STEP_STREAM
  } step_kind_t;

  class lane_step;
    step_kind_t  kind;
    frame_item   frame;
    int          cycles;
    int          done = 0;
    int          target;
    logic [7:0]  pls;
    logic [31:0] stream[];
    frame_item   stream_frames[int];
    int          rate = 1000;
    int          accumulator = 0;
    int          aborts = 0;
    int          skips = 0;
    logic [17:0] seed;
    logic [7:0]  scale;
  endclass

  // ------------------------------------------------------------------
  // Reference arithmetic
  // ------------------------------------------------------------------
  class deint_ref;

    static function shape_t shape_of(logic [7:0] pls);
      shape_t shape;
      int     slots;
      shape.modcod      = int'(pls[6:2]);
      shape.short_frame = pls[1];
      shape.pilots      = pls[0];
      shape.dummy       = !pls[7] && shape.modcod == 0;
      shape.supported   = !pls[7] && shape.modcod >= 1 && shape.modcod <= 23
                          && !(shape.short_frame && (shape.modcod == 11 || shape.modcod == 17 || shape.modcod == 23));
      shape.bits        = shape.modcod <= 11 ? 2 : shape.modcod <= 17 ? 3 : 4;
      shape.code_bits   = shape.short_frame ? 16200 : 64800;
      shape.rows        = shape.code_bits / shape.bits;
      slots             = shape.rows / 90;
      shape.pilot_blocks = shape.pilots ? (slots - 1) / 16 : 0;
      shape.symbols     = shape.rows + PILOT_LENGTH * shape.pilot_blocks;
      shape.words       = (shape.code_bits + 15) / 16;
      shape.beats       = (shape.words + 1) / 2;
      return shape;
    endfunction

    static function bit is_pilot(shape_t shape, int index);
      int block;
      block = index / PILOT_PERIOD;
      return block < shape.pilot_blocks && index % PILOT_PERIOD >= PILOT_OFFSET;
    endfunction

    static function int negate(int value);
      return value == -128 ? 127 : -value;
    endfunction

    // Constellation points (X, Y), label value v with b0 as its MSB
    static function void points(int modcod, output int count, output int x[16], output int y[16]);
      int inner;
      x = '{default: 0};
      y = '{default: 0};
      if (modcod <= 11) begin
        count = 4;
        x[0:3] = '{68, 68, -68, -68};
        y[0:3] = '{68, -68, 68, -68};
      end else if (modcod <= 17) begin
        count = 8;
        x[0:7] = '{68, 96, -96, -68, 0, 68, -68, 0};
        y[0:7] = '{68, 0, 0, -68, 96, -68, 68, -96};
      end else begin
        count = 16;
        case (modcod)
          18:      inner = 22;
          19:      inner = 24;
          20, 21:  inner = 25;
          default: inner = 26;
        endcase
        x = '{68, 68, -68, -68, 93, 93, -93, -93, 25, 25, -25, -25, inner, inner, -inner, -inner};
        y = '{68, -68, 68, -68, 25, -25, 25, -25, 93, -93, 93, -93, inner, -inner, inner, -inner};
      end
    endfunction

    static function int column_of(int modcod, int bits, int label_bit);
      if (modcod == 12)
        return bits - 1 - label_bit;
      return label_bit;
    endfunction

    // Expected LLR words of a frame from its symbols, seed and scale
    static function void expect_words(frame_item frame);
      shape_t     shape;
      bit [17:0]  x;
      bit [17:0]  y;
      int         rotation;
      int         value_i;
      int         value_q;
      int         row;
      int         count;
      int         px[16];
      int         py[16];
      int         metric[16];
      int         best_zero;
      int         best_one;
      int         distance;
      int         llr;
      int         column;
      int         position;
      byte        code[];
      bit         z0;
      bit         z1;

      shape = shape_of(frame.pls);
      frame.shape = shape;
      points(shape.modcod, count, px, py);
      code = new[shape.words * 16];
      foreach (code[k])
        code[k] = 0;

      x = frame.seed;
      y = '1;
      row = 0;
      for (int index = 0; index < shape.symbols; index++) begin
        // PL scrambling sequence
        z0 = x[0] ^ y[0];
        z1 = (x[4] ^ x[6] ^ x[15]) ^ (y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13]
                                       ^ y[14] ^ y[15]);
        rotation = {30'd0, z1, z0};
        x = {x[0] ^ x[7], x[17:1]};
        y = {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]};

        if (is_pilot(shape, index))
          continue;

        // quarter-turn derotation
        case (rotation)
          0: begin value_i = frame.sym_i[index];                 value_q = frame.sym_q[index];                 end
          1: begin value_i = frame.sym_q[index];                 value_q = negate(frame.sym_i[index]);         end
          2: begin value_i = negate(frame.sym_i[index]);         value_q = negate(frame.sym_q[index]);         end
          default: begin value_i = negate(frame.sym_q[index]);   value_q = frame.sym_i[index];                 end
        endcase

        // max-log demapper
        for (int p = 0; p < count; p++)
          metric[p] = 2 * (value_i * px[p] + value_q * py[p]) - (px[p] * px[p] + py[p] * py[p]);
        for (int b = 0; b < shape.bits; b++) begin
          best_zero = -32'sd1000000;
          best_one  = -32'sd1000000;
          for (int p = 0; p < count; p++) begin
            if (((p >> (shape.bits - 1 - b)) & 1) == 0) begin
              if (metric[p] > best_zero)
                best_zero = metric[p];
            end else begin
              if (metric[p] > best_one)
                best_one = metric[p];
            end
          end
          distance = best_zero - best_one;
          llr = (distance * int'(frame.scale)) >>> 16;
          if (llr > LLR_LIMIT)
            llr = LLR_LIMIT;
          if (llr < -LLR_LIMIT)
            llr = -LLR_LIMIT;

          // bit deinterleaver
          if (shape.bits == 2) begin
            position = 2 * row + b;
          end else begin
            column = column_of(shape.modcod, shape.bits, b);
            position = column * shape.rows + row;
          end
          code[position] = byte'(llr);
        end
        row++;
      end

      frame.words = new[shape.words];
      for (int w = 0; w < shape.words; w++) begin
        frame.words[w] = '0;
        for (int k = 0; k < 16; k++)
          frame.words[w][4 * k +: 4] = code[16 * w + k][3:0];
      end
      frame.computed = 1;
    endfunction

    // Random symbols for a frame: points near the constellation, noise and full-scale values
    static function void make_symbols(frame_item frame, random_source random);
      int count;
      int px[16];
      int py[16];
      int point;
      int noise;
      frame.shape = shape_of(frame.pls);
      points(frame.shape.modcod, count, px, py);
      frame.sym_i = new[frame.shape.symbols];
      frame.sym_q = new[frame.shape.symbols];
      noise = random.range(2, 40);
      for (int index = 0; index < frame.shape.symbols; index++) begin
        if (random.chance(20)) begin
          frame.sym_i[index] = byte'(random.next());
          frame.sym_q[index] = byte'(random.next());
        end else begin
          point = random.below(count);
          frame.sym_i[index] = byte'(clip(px[point] + random.range(-noise, noise)));
          frame.sym_q[index] = byte'(clip(py[point] + random.range(-noise, noise)));
        end
        if (random.chance(3))
          frame.sym_i[index] = -8'sd128;
        if (random.chance(3))
          frame.sym_q[index] = -8'sd128;
      end
    endfunction

    // Symbols on a grid over the whole I/Q plane, row by row. Unequal steps reach every diagonal I - Q.
    static function void make_grid(frame_item frame, int step_i, int step_q, int offset_i, int offset_q);
      int across;
      frame.shape = shape_of(frame.pls);
      frame.sym_i = new[frame.shape.symbols];
      frame.sym_q = new[frame.shape.symbols];
      across = (255 + step_i) / step_i;
      for (int index = 0; index < frame.shape.symbols; index++) begin
        frame.sym_i[index] = byte'(clip(-128 + step_i * (index % across) + offset_i));
        frame.sym_q[index] = byte'(clip(-128 + (step_q * (index / across) + offset_q) % 256));
      end
    endfunction

    static function int clip(int value);
      if (value > 127)
        return 127;
      if (value < -128)
        return -128;
      return value;
    endfunction

    // Modulo 2^24 order of time stamps
    static function bit stamp_older(longint first, longint second);
      bit [23:0] difference;
      difference = 24'(first - second);
      return difference[23];
    endfunction

    // Cycle of symbol index after the start of frame at a steady rate in symbols per 1000 cycles
    static function int symbol_offset(int index, int rate);
      if (index == 0)
        return 0;
      return (index * 1000 + rate - 1) / rate;
    endfunction

    static function string pls_name(logic [7:0] pls);
      shape_t shape;
      shape = shape_of(pls);
      return $sformatf("modcod %0d %s%s", shape.modcod, shape.short_frame ? "short" : "normal",
                       shape.pilots ? " pilots" : "");
    endfunction
  endclass

endpackage
