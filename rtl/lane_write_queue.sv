// ------------------------------------------------------------------
// lane_write_queue.sv
// Per-column word queues and registered lane write port
// ------------------------------------------------------------------

module lane_write_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   word_valid,
  input  logic [3:0]   word_last,
  input  logic [47:0]  word_index,
  input  logic [255:0] word_data,
  input  logic         frame_start,
  input  logic         frame_abort,
  input  logic         sof_waiting,
  output logic         advance,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [11:0]  wr_index,
  output logic [63:0]  wr_data,
  output logic         wr_last,
  output logic         wr_abort,
  output logic         idle
);

  // ------------------------------------------------------------------
  // Frame tags
  // ------------------------------------------------------------------
  // Entries carry a one-bit tag of their frame, so at most two frames are
  // held at once: the one being read and the one being written. write_tag
  // names the last frame started and resets to 1, so the first frame gets
  // tag 0, the reset value of read_tag.
  logic       write_tag;
  logic       read_tag;
  logic [1:0] open_frames;
  logic [1:0] abort_pending;
  logic       terminal;

  // ------------------------------------------------------------------
  // Column queues, two entries each
  // ------------------------------------------------------------------
  logic [63:0] entry_data  [4][2];
  logic [11:0] entry_index [4][2];
  logic        entry_last  [4][2];
  logic        entry_tag   [4][2];
  logic        head [4];
  logic [1:0]  count [4];

  logic        take;
  logic [3:0]  head_ready;
  logic [3:0]  pick;
  logic        pick_abort;
  logic [63:0] pick_data;
  logic [11:0] pick_index;
  logic        pick_last;

  assign take = !wr_valid | wr_ready;

  // Lowest column first, so a frame's last word leaves after its other words
  always_comb begin
    pick_data  = '0;
    pick_index = '0;
    pick_last  = 1'b0;
    for (int c = 0; c < 4; c++) begin
      head_ready[c] = (count[c] != 2'd0) && (entry_tag[c][head[c]] == read_tag);
    end
    pick[0] = take && head_ready[0];
    pick[1] = take && head_ready[1] && (head_ready[0] == 1'b0);
    pick[2] = take && head_ready[2] && (head_ready[1:0] == 2'd0);
    pick[3] = take && head_ready[3] && (head_ready[2:0] == 3'd0);
    for (int c = 0; c < 4; c++) begin
      if (pick[c]) begin
        pick_data  = entry_data[c][head[c]];
        pick_index = entry_index[c][head[c]];
        pick_last  = entry_last[c][head[c]];
      end
    end
    pick_abort = take && (head_ready == 4'd0) && abort_pending[read_tag];
  end

  assign terminal = ((pick != 4'd0) && pick_last) || pick_abort;

  // An abort drops the written frame's entries, which sit behind the others
  logic       first [4];
  logic [1:0] remaining [4];
  logic [1:0] kept [4];
  logic       free_slot [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      first[c]     = head[c] ^ pick[c];
      remaining[c] = count[c] - {1'b0, pick[c]};
      kept[c]      = remaining[c];
      if (frame_abort) begin
        if (remaining[c] != 2'd0 && entry_tag[c][first[c]] == write_tag) begin
          kept[c] = 2'd0;
        end else if (remaining[c] == 2'd2 && entry_tag[c][!first[c]] == write_tag) begin
          kept[c] = 2'd1;
        end
      end
      free_slot[c] = first[c] ^ (remaining[c] == 2'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        head[c]  <= 1'b0;
        count[c] <= 2'd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        head[c]  <= first[c];
        count[c] <= kept[c] + {1'b0, word_valid[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (word_valid[c]) begin
        entry_data[c][free_slot[c]]  <= word_data[64*c +: 64];
        entry_index[c][free_slot[c]] <= word_index[12*c +: 12];
        entry_last[c][free_slot[c]]  <= word_last[c];
        entry_tag[c][free_slot[c]]   <= write_tag;
      end
    end
  end

  // ------------------------------------------------------------------
  // Frame bookkeeping
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_tag     <= 1'b1;
      read_tag      <= 1'b0;
      open_frames   <= 2'd0;
      abort_pending <= 2'd0;
    end else begin
      if (frame_start) begin
        write_tag <= !write_tag;
      end
      if (terminal) begin
        read_tag <= !read_tag;
      end
      open_frames <= open_frames + {1'b0, frame_start} - {1'b0, terminal};
      for (int t = 0; t < 2; t++) begin
        if (frame_abort && write_tag == 1'(t)) begin
          abort_pending[t] <= 1'b1;
        end else if (pick_abort && read_tag == 1'(t)) begin
          abort_pending[t] <= 1'b0;
        end
      end
    end
  end

  // Room for one word in every column, and a free tag for a new frame
  always_comb begin
    advance = !(sof_waiting && open_frames == 2'd2);
    for (int c = 0; c < 4; c++) begin
      if (count[c] == 2'd2) begin
        advance = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Write port register
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_abort <= 1'b0;
      wr_last  <= 1'b0;
      wr_index <= '0;
      wr_data  <= '0;
    end else if (take) begin
      wr_valid <= (pick != 4'd0) || pick_abort;
      wr_abort <= pick_abort;
      wr_last  <= (pick != 4'd0) && pick_last;
      if (pick != 4'd0) begin
        wr_index <= pick_index;
        wr_data  <= pick_data;
      end
    end
  end

  assign idle = !wr_valid && (abort_pending == 2'd0) &&
                (count[0] == 2'd0) && (count[1] == 2'd0) && (count[2] == 2'd0) && (count[3] == 2'd0);

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  for (genvar c = 0; c < 4; c++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !word_valid[c] || (count[c] != 2'd2))
      else $error("column %0d queue pushed while full", c);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !((word_valid != 4'd0) || frame_abort || frame_start) || advance)
    else $error("write queue took an entry without room");

  assert property (@(posedge clk) disable iff (!rst_n) !frame_abort || (open_frames != 2'd0))
    else $error("abort with no open frame");

  assert property (@(posedge clk) disable iff (!rst_n) !frame_start || (open_frames != 2'd2))
    else $error("frame started with both tags in use");

  assert property (@(posedge clk) disable iff (!rst_n) !(frame_abort && (word_valid != 4'd0)))
    else $error("words pushed in the cycle of an abort");

endmodule
