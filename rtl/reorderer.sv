// ------------------------------------------------------------------
// reorderer.sv
// Frame descriptors, group pass order and release list
// ------------------------------------------------------------------

module reorderer
  import deint_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // configuration and stamps
  input  logic [LANES-1:0]            lane_enable,
  input  logic [LANES*2-1:0]          lane_group,
  input  logic [LANES*STAMP_BITS-1:0] start_stamp,
  input  logic [LANES*STAMP_BITS-1:0] frontier,

  // lane frame starts
  input  logic [LANES-1:0]            frm_start,
  input  logic [LANES*8-1:0]          frm_pls,

  // write ports
  input  logic [LANES-1:0]            finish_valid,
  input  logic [LANES*PAGE_BITS-1:0]  finish_page,
  input  logic [LANES-1:0]            remove_valid,
  output logic [LANES-1:0]            frame_refused,
  output logic [LANES*STAMP_BITS-1:0] frame_stamp,
  output logic [LANES-1:0]            refuse_event,

  // reader
  output logic                        release_valid,
  output logic [PAGE_BITS-1:0]        release_page,
  output logic [7:0]                  release_pls,
  output logic [1:0]                  release_lane,
  input  logic                        release_take
);

  localparam int ENTRIES     = 20;
  localparam int ENTRY_BITS  = $clog2(ENTRIES);
  localparam int REFUSE_BITS = 6;
  localparam int GROUPS      = 4;

  typedef enum logic [1:0] {
    REP_FRONTIER,
    REP_BLOCK,
    REP_PASSABLE,
    REP_PENDING
  } rep_kind_t;

  // ------------------------------------------------------------------
  // Open frame records, per lane in start order
  // ------------------------------------------------------------------
  // A record lives from frm_start until the write port reports the
  // frame's end. Its head is the frame the write port works on. The lane
  // keeps at most two frames open until the write port has taken their
  // terminals, and the write port reports at most two taken terminals
  // late, so four records never overflow. A start that still finds them
  // full, or follows a refused frame, is refused, so that the write port
  // meets refused frames in start order.
  localparam int RECORDS = 4;

  logic [STAMP_BITS-1:0]  record_stamp  [LANES][RECORDS];
  logic [7:0]             record_pls    [LANES][RECORDS];
  logic [1:0]             record_read   [LANES];
  logic [2:0]             record_count  [LANES];
  logic [REFUSE_BITS-1:0] refused_count [LANES];

  logic [LANES-1:0]       start_seen;
  logic [LANES*8-1:0]     start_pls;

  logic [LANES-1:0]       has_open;
  logic [LANES-1:0]       record_leave;
  logic [LANES-1:0]       start_accept;
  logic [STAMP_BITS-1:0]  head_stamp  [LANES];
  logic [7:0]             head_pls    [LANES];
  logic [STAMP_BITS-1:0]  second_stamp [LANES];

  // frm_start leaves the lane late in its cycle, so it is registered
  // before use. The stamp unit allows for this cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= '0;
      start_pls  <= '0;
    end else begin
      start_seen <= frm_start;
      start_pls  <= frm_pls;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] remaining;
      has_open[lane]      = record_count[lane] != '0;
      head_stamp[lane]    = record_stamp[lane][record_read[lane]];
      head_pls[lane]      = record_pls[lane][record_read[lane]];
      second_stamp[lane]  = record_stamp[lane][record_read[lane] + 1'b1];
      record_leave[lane]  = has_open[lane] && (finish_valid[lane] || remove_valid[lane]);
      remaining           = record_count[lane] - 3'(record_leave[lane]);
      start_accept[lane]  = start_seen[lane] && refused_count[lane] == '0 && remaining != 3'(RECORDS);
      refuse_event[lane]  = start_seen[lane] && !start_accept[lane];
      frame_refused[lane] = !has_open[lane] && refused_count[lane] != '0;
      frame_stamp[lane*STAMP_BITS +: STAMP_BITS] = head_stamp[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        record_read[lane]   <= '0;
        record_count[lane]  <= '0;
        refused_count[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (record_leave[lane]) begin
          record_read[lane] <= record_read[lane] + 1'b1;
        end
        record_count[lane] <= record_count[lane] - 3'(record_leave[lane]) + 3'(start_accept[lane]);
        if (refuse_event[lane]) begin
          refused_count[lane] <= refused_count[lane] + 1'b1;
        end else if (remove_valid[lane] && !has_open[lane]) begin
          refused_count[lane] <= refused_count[lane] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (start_accept[lane]) begin
        record_stamp[lane][record_read[lane] + 2'(record_count[lane])] <= start_stamp[lane*STAMP_BITS +: STAMP_BITS];
        record_pls[lane][record_read[lane] + 2'(record_count[lane])]   <= start_pls[lane*8 +: 8];
      end
    end
  end

  // ------------------------------------------------------------------
  // Finished frame table
  // ------------------------------------------------------------------
  // Every frame in the table holds at least eight pages, so the 160
  // pages never need more than 20 entries. entry_next links an entry
  // into its lane's list of unpassed frames, and after it has passed,
  // into the release list.
  logic [ENTRIES-1:0]    entry_used;
  logic [STAMP_BITS-1:0] entry_stamp [ENTRIES];
  logic [7:0]            entry_pls   [ENTRIES];
  logic [PAGE_BITS-1:0]  entry_page  [ENTRIES];
  logic [1:0]            entry_lane  [ENTRIES];
  logic [ENTRY_BITS-1:0] entry_next  [ENTRIES];

  logic                  table_free;
  logic [ENTRY_BITS-1:0] free_entry;

  always_comb begin
    table_free = 1'b0;
    free_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_used[entry]) begin
        table_free = 1'b1;
        free_entry = ENTRY_BITS'(entry);
      end
    end
  end

  // ------------------------------------------------------------------
  // Table insertion, one finished frame per cycle
  // ------------------------------------------------------------------
  // A finish is inserted in its own cycle unless a lower lane takes the
  // insertion port. It then waits in the lane's pending register, which
  // is older than every record of the lane.
  logic [LANES-1:0]      pending_valid;
  logic [STAMP_BITS-1:0] pending_stamp [LANES];
  logic [7:0]            pending_pls   [LANES];
  logic [PAGE_BITS-1:0]  pending_page  [LANES];

  logic [LANES-1:0]      insert_ready;
  logic [LANES-1:0]      insert;
  logic                  insert_any;
  logic [1:0]            insert_lane;
  logic [STAMP_BITS-1:0] insert_stamp;
  logic [7:0]            insert_pls;
  logic [PAGE_BITS-1:0]  insert_page;

  assign insert_ready = pending_valid | (finish_valid & has_open);

  always_comb begin
    insert      = '0;
    insert_any  = 1'b0;
    insert_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (insert_ready[lane] && table_free) begin
        insert       = '0;
        insert[lane] = 1'b1;
        insert_any   = 1'b1;
        insert_lane  = 2'(lane);
      end
    end
    if (pending_valid[insert_lane]) begin
      insert_stamp = pending_stamp[insert_lane];
      insert_pls   = pending_pls[insert_lane];
      insert_page  = pending_page[insert_lane];
    end else begin
      insert_stamp = head_stamp[insert_lane];
      insert_pls   = head_pls[insert_lane];
      insert_page  = finish_page[insert_lane*PAGE_BITS +: PAGE_BITS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= (pending_valid | (finish_valid & has_open)) & ~insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (finish_valid[lane] && !insert[lane]) begin
        pending_stamp[lane] <= head_stamp[lane];
        pending_pls[lane]   <= head_pls[lane];
        pending_page[lane]  <= finish_page[lane*PAGE_BITS +: PAGE_BITS];
      end
    end
  end

  // Representative candidates after this cycle's record updates
  logic [LANES-1:0]      next_open_valid;
  logic [STAMP_BITS-1:0] next_open_stamp [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (finish_valid[lane] && has_open[lane] && !insert[lane]) begin
        next_open_valid[lane] = 1'b1;
        next_open_stamp[lane] = head_stamp[lane];
      end else if (pending_valid[lane] && !insert[lane]) begin
        next_open_valid[lane] = 1'b1;
        next_open_stamp[lane] = pending_stamp[lane];
      end else if (record_leave[lane]) begin
        next_open_valid[lane] = record_count[lane] > 3'd1 || start_accept[lane];
        next_open_stamp[lane] = record_count[lane] > 3'd1 ? second_stamp[lane]
                                                         : start_stamp[lane*STAMP_BITS +: STAMP_BITS];
      end else begin
        next_open_valid[lane] = has_open[lane] || start_accept[lane];
        next_open_stamp[lane] = has_open[lane] ? head_stamp[lane]
                                               : start_stamp[lane*STAMP_BITS +: STAMP_BITS];
      end
    end
  end

  // ------------------------------------------------------------------
  // Representatives
  // ------------------------------------------------------------------
  // A lane's representative is the head of its unpassed table list
  // (PASSABLE), else its oldest open record (BLOCK), else the lane
  // frontier. PENDING follows a pass while the new head's stamp is read
  // from the table, and holds back the lane's group meanwhile.
  rep_kind_t             rep_kind  [LANES];
  logic [STAMP_BITS-1:0] rep_stamp [LANES];
  logic [STAMP_BITS-1:0] key       [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      key[lane] = rep_kind[lane] == REP_FRONTIER ? frontier[lane*STAMP_BITS +: STAMP_BITS] : rep_stamp[lane];
    end
  end

  // ------------------------------------------------------------------
  // Pass condition
  // ------------------------------------------------------------------
  // One comparator per lane pair. The condition holds for at most one
  // lane of a group, and once it holds it stays until that lane passes.
  logic [LANES-1:0] precedes [LANES];
  logic [LANES-1:0] member   [LANES];
  logic [LANES-1:0] passable;

  always_comb begin
    for (int low = 0; low < LANES; low++) begin
      precedes[low][low] = 1'b1;
      for (int high = 0; high < LANES; high++) begin
        if (high > low) begin
          logic [STAMP_BITS-1:0] difference;
          difference          = key[high] - key[low];
          precedes[low][high] = !difference[STAMP_BITS-1];
          precedes[high][low] = difference[STAMP_BITS-1];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        member[lane][other] = lane != other && lane_enable[lane] && lane_enable[other]
                              && lane_group[lane*2 +: 2] == lane_group[other*2 +: 2];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      passable[lane] = rep_kind[lane] == REP_PASSABLE;
      for (int other = 0; other < LANES; other++) begin
        if (member[lane][other] && (rep_kind[other] == REP_PENDING || !precedes[lane][other])) begin
          passable[lane] = 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Pass selection, one per cycle
  // ------------------------------------------------------------------
  // Frames of different groups pass one per cycle in the order in which
  // their condition first held, ties to the lower lane. order[a][b]
  // means lane a has been passable longer than lane b. waiting and
  // waited keep that order for the lanes still passable.
  logic [LANES-1:0] waiting;
  logic [LANES-1:0] waited [LANES];
  logic [LANES-1:0] order  [LANES];
  logic [LANES-1:0] pass;
  logic             pass_any;
  logic [1:0]       pass_lane;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (waiting[lane] && waiting[other]) begin
          order[lane][other] = waited[lane][other];
        end else if (waiting[lane] || waiting[other]) begin
          order[lane][other] = waiting[lane];
        end else begin
          order[lane][other] = lane < other;
        end
      end
    end
  end

  always_comb begin
    pass      = '0;
    pass_any  = 1'b0;
    pass_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic first;
      first = passable[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && passable[other] && !order[lane][other]) begin
          first = 1'b0;
        end
      end
      if (first) begin
        pass[lane] = 1'b1;
        pass_any   = 1'b1;
        pass_lane  = 2'(lane);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        waited[lane] <= '0;
      end
    end else begin
      waiting <= passable & ~pass;
      for (int lane = 0; lane < LANES; lane++) begin
        waited[lane] <= order[lane];
      end
    end
  end

  // ------------------------------------------------------------------
  // Unpassed table lists, per lane
  // ------------------------------------------------------------------
  logic [LANES-1:0]      list_valid;
  logic [ENTRY_BITS-1:0] list_head [LANES];
  logic [ENTRY_BITS-1:0] list_tail [LANES];
  logic [LANES-1:0]      popped_valid;
  logic [ENTRY_BITS-1:0] popped_head [LANES];
  logic [ENTRY_BITS-1:0] pass_entry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      popped_valid[lane] = list_valid[lane] && !(pass[lane] && list_head[lane] == list_tail[lane]);
      popped_head[lane]  = pass[lane] ? entry_next[list_head[lane]] : list_head[lane];
    end
    pass_entry = list_head[pass_lane];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        list_head[lane] <= '0;
        list_tail[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (insert[lane]) begin
          list_valid[lane] <= 1'b1;
          list_head[lane]  <= popped_valid[lane] ? popped_head[lane] : free_entry;
          list_tail[lane]  <= free_entry;
        end else begin
          list_valid[lane] <= popped_valid[lane];
          list_head[lane]  <= popped_head[lane];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Release list
  // ------------------------------------------------------------------
  logic                  release_nonempty;
  logic [ENTRY_BITS-1:0] release_head;
  logic [ENTRY_BITS-1:0] release_tail;
  logic                  release_pop;
  logic                  release_last;

  assign release_valid = release_nonempty;
  assign release_pop   = release_take && release_nonempty;
  assign release_last  = release_head == release_tail;
  assign release_page  = entry_page[release_head];
  assign release_pls   = entry_pls[release_head];
  assign release_lane  = entry_lane[release_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_nonempty <= 1'b0;
      release_head     <= '0;
      release_tail     <= '0;
    end else begin
      if (pass_any) begin
        release_tail <= pass_entry;
        if (!release_nonempty || (release_pop && release_last)) begin
          release_head <= pass_entry;
        end else if (release_pop) begin
          release_head <= entry_next[release_head];
        end
        release_nonempty <= 1'b1;
      end else if (release_pop) begin
        release_head     <= entry_next[release_head];
        release_nonempty <= !release_last;
      end
    end
  end

  // ------------------------------------------------------------------
  // Table write
  // ------------------------------------------------------------------
  // entry_next takes at most two writes a cycle, on different entries:
  // an insertion behind its lane's list tail, and a pass behind the
  // release list tail.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_used <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (insert_any && free_entry == ENTRY_BITS'(entry)) begin
          entry_used[entry] <= 1'b1;
        end else if (release_pop && release_head == ENTRY_BITS'(entry)) begin
          entry_used[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (insert_any && free_entry == ENTRY_BITS'(entry)) begin
        entry_stamp[entry] <= insert_stamp;
        entry_pls[entry]   <= insert_pls;
        entry_page[entry]  <= insert_page;
        entry_lane[entry]  <= insert_lane;
      end
      if (insert_any && popped_valid[insert_lane] && list_tail[insert_lane] == ENTRY_BITS'(entry)) begin
        entry_next[entry] <= free_entry;
      end else if (pass_any && release_nonempty && release_tail == ENTRY_BITS'(entry)) begin
        entry_next[entry] <= pass_entry;
      end
    end
  end

  // ------------------------------------------------------------------
  // Representative update
  // ------------------------------------------------------------------
  // The table's stamp read port serves one PENDING lane per cycle.
  logic [LANES-1:0]      resolve;
  logic [1:0]            resolve_lane;
  logic [STAMP_BITS-1:0] resolve_stamp;

  always_comb begin
    resolve      = '0;
    resolve_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (rep_kind[lane] == REP_PENDING) begin
        resolve       = '0;
        resolve[lane] = 1'b1;
        resolve_lane  = 2'(lane);
      end
    end
    resolve_stamp = entry_stamp[list_head[resolve_lane]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rep_kind[lane]  <= REP_FRONTIER;
        rep_stamp[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pass[lane] && popped_valid[lane]) begin
          rep_kind[lane] <= REP_PENDING;
        end else if (list_valid[lane] && !pass[lane]) begin
          if (resolve[lane]) begin
            rep_kind[lane]  <= REP_PASSABLE;
            rep_stamp[lane] <= resolve_stamp;
          end
        end else if (insert[lane]) begin
          rep_kind[lane]  <= REP_PASSABLE;
          rep_stamp[lane] <= insert_stamp;
        end else if (next_open_valid[lane]) begin
          rep_kind[lane]  <= REP_BLOCK;
          rep_stamp[lane] <= next_open_stamp[lane];
        end else begin
          rep_kind[lane]  <= REP_FRONTIER;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  // Group order: each pass is checked against the last pass of its
  // group. A last pass older than 2^22 cycles is not compared, because
  // the modulo order no longer holds for it.
  logic                  last_valid [GROUPS];
  logic [STAMP_BITS-1:0] last_stamp [GROUPS];
  logic [1:0]            last_lane  [GROUPS];
  logic [LANES-1:0]      out_of_order;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0]            group;
      logic [STAMP_BITS-1:0] age;
      logic [STAMP_BITS-1:0] step;
      group              = lane_group[lane*2 +: 2];
      age                = frontier[lane*STAMP_BITS +: STAMP_BITS] - last_stamp[group];
      step               = rep_stamp[lane] - last_stamp[group];
      out_of_order[lane] = pass[lane] && lane_enable[lane] && last_valid[group]
                           && age < STAMP_BITS'(1 << 22)
                           && (step[STAMP_BITS-1] || (step == '0 && 2'(lane) <= last_lane[group]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        last_valid[group] <= 1'b0;
        last_stamp[group] <= '0;
        last_lane[group]  <= '0;
      end
    end else if (pass_any && lane_enable[pass_lane]) begin
      last_valid[lane_group[pass_lane*2 +: 2]] <= 1'b1;
      last_stamp[lane_group[pass_lane*2 +: 2]] <= rep_stamp[pass_lane];
      last_lane[lane_group[pass_lane*2 +: 2]]  <= pass_lane;
    end
  end

  assert property (@(posedge clk) !rst_n || out_of_order == '0)
    else $error("frames of one group leave out of (stamp, lane) order");

  assert property (@(posedge clk) !rst_n || ((pass & (pass - 1'b1)) == '0 && (passable == '0 || pass != '0)))
    else $error("pass selection is not one of the passable lanes");

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) !rst_n || !finish_valid[lane] || (has_open[lane] && !pending_valid[lane]))
      else $error("lane %0d finishes a frame that has no open record", lane);

    assert property (@(posedge clk) !rst_n || !remove_valid[lane] || has_open[lane] || refused_count[lane] != '0)
      else $error("lane %0d removes a frame that was never started", lane);

    assert property (@(posedge clk) !rst_n || !refuse_event[lane] || refused_count[lane] != '1)
      else $error("lane %0d refused frame count overflow", lane);

    assert property (@(posedge clk) !rst_n || !insert_ready[lane] || table_free)
      else $error("frame table full");
  end

endmodule
