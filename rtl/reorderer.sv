// ------------------------------------------------------------------
// reorderer.sv
// Frame records, group pass order and release queue
// ------------------------------------------------------------------

module reorderer
  import deint_pkg::*;
(
  input  logic                        clk,
  // Also the assertions' disable, which Verilator counts as a
  // synchronous use of the asynchronous reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic                        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // configuration and stamps
  input  logic [LANES-1:0]            cfg_enable,
  input  logic [LANES*2-1:0]          cfg_group,
  input  logic [LANES*STAMP_BITS-1:0] start_stamp,
  input  logic [LANES*STAMP_BITS-1:0] lane_frontier,

  // lane frame starts
  input  logic [LANES-1:0]            frm_start,
  input  logic [LANES*8-1:0]          frm_pls,

  // write ports
  input  logic [LANES-1:0]            finish_valid,
  input  logic [LANES*PAGE_BITS-1:0]  finish_page,
  output logic [LANES-1:0]            finish_taken,
  input  logic [LANES-1:0]            remove_valid,
  output logic [LANES*STAMP_BITS-1:0] frame_stamp,

  // reader
  output logic                        release_valid,
  output logic [PAGE_BITS-1:0]        release_page,
  output logic [7:0]                  release_pls,
  output logic [1:0]                  release_lane,
  input  logic                        reader_take
);

  localparam int RECORDS    = 3;
  localparam int ENTRIES    = 20;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int GROUPS     = 4;

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------
  // Frontiers, configuration and the reader's take come from far across
  // the die and feed deep logic here, so they are registered first. The
  // stamp unit sends each frontier one cycle ahead, so the registered
  // one is the lane's frontier itself. The reader is busy with the
  // frame it took for hundreds of cycles, so popping it one cycle late
  // never offers it twice.
  logic [LANES-1:0]            lane_enable;
  logic [LANES*2-1:0]          lane_group;
  logic [LANES*STAMP_BITS-1:0] frontier;
  logic                        release_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable  <= '0;
      lane_group   <= '0;
      frontier     <= '0;
      release_take <= 1'b0;
    end else begin
      lane_enable  <= cfg_enable;
      lane_group   <= cfg_group;
      frontier     <= lane_frontier;
      release_take <= reader_take;
    end
  end

  // ------------------------------------------------------------------
  // Write port reports
  // ------------------------------------------------------------------
  // Finish and remove reports cross about 3 mm from the spine, so they
  // are registered on arrival, both alike so that their order holds. The
  // registered finish stays up for a cycle or more after its insertion,
  // and finish_held masks the lane until it falls, whatever the port's
  // own delay. A port shows no new finish for hundreds of cycles after
  // the last.
  logic [LANES-1:0]           finish_seen;
  logic [LANES*PAGE_BITS-1:0] finish_seen_page;
  logic [LANES-1:0]           remove_seen;
  logic [LANES-1:0]           finish_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_seen <= '0;
      remove_seen <= '0;
    end else begin
      finish_seen <= finish_valid;
      remove_seen <= remove_valid;
    end
  end

  always_ff @(posedge clk) begin
    finish_seen_page <= finish_page;
  end

  // ------------------------------------------------------------------
  // Start capture
  // ------------------------------------------------------------------
  // frm_start leaves the lane late in its cycle, so it is registered
  // before use. The stamp unit allows for this cycle.
  logic [LANES-1:0]   start_seen;
  logic [LANES*8-1:0] start_pls;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= '0;
    end else begin
      start_seen <= frm_start;
    end
  end

  always_ff @(posedge clk) begin
    start_pls <= frm_pls;
  end

  // ------------------------------------------------------------------
  // Open frame records, per lane in start order
  // ------------------------------------------------------------------
  // Slot 0 is the frame the write port works on. A lane starts a frame
  // only while fewer than two of its frames wait for their terminal at
  // the write port, and the write port takes no further word until a
  // taken terminal has been reported, so three records never overflow.
  logic [STAMP_BITS-1:0] record_stamp [LANES][RECORDS];
  logic [7:0]            record_pls   [LANES][RECORDS];
  logic [1:0]            record_count [LANES];
  logic [LANES-1:0]      record_leave;
  logic [1:0]            record_kept  [LANES];
  logic [LANES-1:0]      insert_take;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      record_leave[lane] = insert_take[lane] || remove_seen[lane];
      record_kept[lane]  = record_count[lane] - 2'(record_leave[lane]);
      frame_stamp[lane*STAMP_BITS +: STAMP_BITS] = record_stamp[lane][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        record_count[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        record_count[lane] <= record_kept[lane] + 2'(start_seen[lane]);
      end
    end
  end

  // A slot shifts only when the slot above holds a record, so slot 0
  // keeps the last stamp for the arbiter once the records are empty.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < RECORDS; slot++) begin
        if (start_seen[lane] && record_kept[lane] == 2'(slot)) begin
          record_stamp[lane][slot] <= start_stamp[lane*STAMP_BITS +: STAMP_BITS];
          record_pls[lane][slot]   <= start_pls[lane*8 +: 8];
        end else if (slot < RECORDS - 1 && record_leave[lane] && record_count[lane] > 2'(slot + 1)) begin
          record_stamp[lane][slot] <= record_stamp[lane][(slot + 1) % RECORDS];
          record_pls[lane][slot]   <= record_pls[lane][(slot + 1) % RECORDS];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Finished frame table
  // ------------------------------------------------------------------
  // A finished frame holds at least eight pages until the reader takes
  // it, so 160 pages never need more than 20 entries. An entry is
  // written once, when its frame finishes. entry_next links it into its
  // lane's list of frames that have not passed, and after its pass into
  // the release list.
  logic [ENTRIES-1:0]    entry_used;
  logic [STAMP_BITS-1:0] entry_stamp [ENTRIES];
  logic [7:0]            entry_pls   [ENTRIES];
  logic [PAGE_BITS-1:0]  entry_page  [ENTRIES];
  logic [1:0]            entry_lane  [ENTRIES];
  logic [ENTRY_BITS-1:0] entry_next  [ENTRIES];

  logic                  release_nonempty;
  logic [ENTRY_BITS-1:0] release_head;
  logic [ENTRY_BITS-1:0] release_tail;
  logic                  release_pop;
  logic                  release_last;

  // The free entry is chosen one cycle ahead, from the entries in use
  // and the one taken now. An entry that leaves is offered again one
  // cycle later, which the table's margin covers.
  logic                  table_free;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  insert_any;
  logic [ENTRIES-1:0]    entry_claimed;
  logic                  spare_any;
  logic [ENTRY_BITS-1:0] spare_entry;

  always_comb begin
    entry_claimed = entry_used;
    if (insert_any) begin
      entry_claimed[free_entry] = 1'b1;
    end
    spare_any   = 1'b0;
    spare_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_claimed[entry]) begin
        spare_any   = 1'b1;
        spare_entry = ENTRY_BITS'(entry);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_free <= 1'b1;
      free_entry <= '0;
    end else begin
      table_free <= spare_any;
      free_entry <= spare_entry;
    end
  end

  // ------------------------------------------------------------------
  // Insertion, one finished frame per cycle
  // ------------------------------------------------------------------
  // Lowest lane first. finish_taken leaves from a register in the cycle
  // after the insertion.
  logic [1:0]            insert_lane;
  logic [STAMP_BITS-1:0] insert_stamp;

  always_comb begin
    insert_take = '0;
    insert_any  = 1'b0;
    insert_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (finish_seen[lane] && !finish_held[lane] && table_free) begin
        insert_take       = '0;
        insert_take[lane] = 1'b1;
        insert_any        = 1'b1;
        insert_lane       = 2'(lane);
      end
    end
    insert_stamp = record_stamp[insert_lane][0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_taken <= '0;
      finish_held  <= '0;
    end else begin
      finish_taken <= insert_take;
      finish_held  <= insert_take | (finish_held & finish_seen);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (insert_any && free_entry == ENTRY_BITS'(entry)) begin
        entry_stamp[entry] <= insert_stamp;
        entry_pls[entry]   <= record_pls[insert_lane][0];
        entry_page[entry]  <= finish_seen_page[insert_lane*PAGE_BITS +: PAGE_BITS];
        entry_lane[entry]  <= insert_lane;
      end
    end
  end

  // ------------------------------------------------------------------
  // Representatives
  // ------------------------------------------------------------------
  // A lane's representative is the head of its list of finished frames
  // that have not passed, else its oldest record, else its frontier.
  // rep_stamp holds the list head's stamp. After a pass the next head
  // and its stamp are read from the table in the following cycle, and
  // the lane holds back its group meanwhile (resolve).
  logic [LANES-1:0]      list_valid;
  logic [ENTRY_BITS-1:0] list_head [LANES];
  logic [ENTRY_BITS-1:0] list_tail [LANES];
  logic [STAMP_BITS-1:0] rep_stamp [LANES];
  logic [STAMP_BITS-1:0] key       [LANES];

  logic                  resolve_valid;
  logic [1:0]            resolve_lane;
  logic [ENTRY_BITS-1:0] resolve_from;
  logic [LANES-1:0]      resolving;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      resolving[lane] = resolve_valid && resolve_lane == 2'(lane);
      if (list_valid[lane]) begin
        key[lane] = rep_stamp[lane];
      end else if (record_count[lane] != '0) begin
        key[lane] = record_stamp[lane][0];
      end else begin
        key[lane] = frontier[lane*STAMP_BITS +: STAMP_BITS];
      end
    end
  end

  // ------------------------------------------------------------------
  // Pass condition
  // ------------------------------------------------------------------
  // One comparator per lane pair. The condition holds for at most one
  // lane of a group, and once it holds it stays until that lane passes.
  //
  // The comparisons are registered, so they judge the keys of the
  // previous cycle. Keys only grow younger, which makes a stale key of
  // another lane hold a pass back but never allow a wrong one. A lane's
  // own key is older than its true one only in the cycle after its pass
  // and after its resolve, so the lane itself is held back then
  // (settling).
  logic [LANES-1:0] precedes [LANES];
  logic [LANES-1:0] member   [LANES];
  logic [LANES-1:0] settling;
  logic [LANES-1:0] passable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        precedes[lane] <= '0;
      end
    end else begin
      for (int low = 0; low < LANES; low++) begin
        precedes[low][low] <= 1'b1;
        for (int high = low + 1; high < LANES; high++) begin
          logic [STAMP_BITS-1:0] difference;
          difference          = key[high] - key[low];
          precedes[low][high] <= !difference[STAMP_BITS-1];
          precedes[high][low] <= difference[STAMP_BITS-1];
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
      passable[lane] = list_valid[lane] && !resolving[lane] && !settling[lane];
      for (int other = 0; other < LANES; other++) begin
        if (member[lane][other] && (resolving[other] || !precedes[lane][other])) begin
          passable[lane] = 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Pass selection, one per cycle
  // ------------------------------------------------------------------
  // Lanes of different groups pass in the order in which their
  // condition first held, ties to the lower lane. order[a][b] means
  // lane a has waited longer than lane b.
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
      settling <= '0;
      waiting  <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        waited[lane] <= '0;
      end
    end else begin
      settling <= pass | resolving;
      waiting  <= passable & ~pass;
      for (int lane = 0; lane < LANES; lane++) begin
        waited[lane] <= order[lane];
      end
    end
  end

  // ------------------------------------------------------------------
  // Lane lists of finished frames
  // ------------------------------------------------------------------
  // A lane that passes and has more frames keeps its old head for one
  // cycle, and the next head is read in the resolve cycle behind a copy
  // of the old one, so that the pass selection meets no table read. The
  // lane cannot pass while it resolves, so the old head is not used
  // meanwhile.
  logic [LANES-1:0]      head_last;
  logic [ENTRY_BITS-1:0] pass_entry;
  logic                  pass_more;
  logic [LANES-1:0]      list_empties;
  logic [ENTRY_BITS-1:0] resolve_head;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_last[lane]    = list_head[lane] == list_tail[lane];
      list_empties[lane] = !list_valid[lane] || (pass[lane] && head_last[lane]);
    end
    pass_entry   = list_head[pass_lane];
    pass_more    = pass_any && !head_last[pass_lane];
    resolve_head = entry_next[resolve_from];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid    <= '0;
      resolve_valid <= 1'b0;
      resolve_lane  <= '0;
      resolve_from  <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        list_head[lane] <= '0;
        list_tail[lane] <= '0;
      end
    end else begin
      resolve_valid <= pass_more;
      if (pass_any) begin
        resolve_lane <= pass_lane;
        resolve_from <= pass_entry;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (insert_take[lane]) begin
          list_valid[lane] <= 1'b1;
          list_tail[lane]  <= free_entry;
        end else if (pass[lane]) begin
          list_valid[lane] <= !list_empties[lane];
        end

        if (insert_take[lane] && list_empties[lane]) begin
          list_head[lane] <= free_entry;
        end else if (resolving[lane]) begin
          list_head[lane] <= resolve_head;
        end
      end
    end
  end

  // entry_next takes at most two writes a cycle, on different entries:
  // an insertion behind its lane's list tail and a pass behind the
  // release list tail. The insertion does not wait for the pass of this
  // cycle. If that pass takes the lane's tail, the tail becomes the new
  // release tail, whose link is not read before the next pass writes it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (insert_any && list_valid[insert_lane] && list_tail[insert_lane] == ENTRY_BITS'(entry)) begin
        entry_next[entry] <= free_entry;
      end else if (pass_any && release_nonempty && release_tail == ENTRY_BITS'(entry)) begin
        entry_next[entry] <= pass_entry;
      end
    end
  end

  // rep_stamp takes the inserted stamp when its list was empty, or the
  // resolved head's stamp. The two never meet on one lane.
  logic [STAMP_BITS-1:0] resolve_stamp;

  assign resolve_stamp = entry_stamp[resolve_head];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (resolving[lane]) begin
        rep_stamp[lane] <= resolve_stamp;
      end else if (insert_take[lane] && list_empties[lane]) begin
        rep_stamp[lane] <= insert_stamp;
      end
    end
  end

  // ------------------------------------------------------------------
  // Release list
  // ------------------------------------------------------------------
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

  // Group order: each pass is checked against the last pass of its
  // group. A last pass older than 2^22 cycles is not compared, because
  // the modulo order no longer holds for it.
  //
  // The order is fixed only between frames stamped after the last
  // STAMP or SKEW write and the last change of a lane's group or enable.
  // Such a change is seen as a frontier that does not step by one, or as
  // a new LANE_CTRL value. It marks every frame held as unordered and
  // clears the last passes, and frames recorded in the next few cycles
  // are unordered too, because the write reaches the stamps and the
  // frontiers in different cycles. The pass of an unordered frame clears
  // its group's last pass, because the later frames of its lane, ordered
  // or not, could leave only behind it.
  localparam int SETTLE = 6;

  logic [LANES*STAMP_BITS-1:0] frontier_before;
  logic [LANES-1:0]            enable_before;
  logic [LANES*2-1:0]          group_before;
  logic                        order_change;
  logic [2:0]                  settle_count;
  logic                        record_unordered [LANES][RECORDS];
  logic [ENTRIES-1:0]          entry_unordered;

  always_ff @(posedge clk) begin
    frontier_before <= frontier;
    enable_before   <= lane_enable;
    group_before    <= lane_group;
  end

  always_comb begin
    order_change = lane_enable != enable_before || lane_group != group_before;
    for (int lane = 0; lane < LANES; lane++) begin
      if (frontier[lane*STAMP_BITS +: STAMP_BITS] != frontier_before[lane*STAMP_BITS +: STAMP_BITS] + 1'b1) begin
        order_change = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 3'(SETTLE);
    end else if (order_change) begin
      settle_count <= 3'(SETTLE);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < RECORDS; slot++) begin
        if (start_seen[lane] && record_kept[lane] == 2'(slot)) begin
          record_unordered[lane][slot] <= order_change || settle_count != '0;
        end else if (slot < RECORDS - 1 && record_leave[lane] && record_count[lane] > 2'(slot + 1)) begin
          record_unordered[lane][slot] <= order_change || record_unordered[lane][(slot + 1) % RECORDS];
        end else if (order_change) begin
          record_unordered[lane][slot] <= 1'b1;
        end
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (insert_any && free_entry == ENTRY_BITS'(entry)) begin
        entry_unordered[entry] <= order_change || record_unordered[insert_lane][0];
      end else if (order_change) begin
        entry_unordered[entry] <= 1'b1;
      end
    end
  end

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
                           && !order_change && !entry_unordered[list_head[lane]]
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
    end else if (order_change) begin
      for (int group = 0; group < GROUPS; group++) begin
        last_valid[group] <= 1'b0;
      end
    end else if (pass_any && lane_enable[pass_lane] && entry_unordered[pass_entry]) begin
      last_valid[lane_group[pass_lane*2 +: 2]] <= 1'b0;
    end else if (pass_any && lane_enable[pass_lane]) begin
      last_valid[lane_group[pass_lane*2 +: 2]] <= 1'b1;
      last_stamp[lane_group[pass_lane*2 +: 2]] <= rep_stamp[pass_lane];
      last_lane[lane_group[pass_lane*2 +: 2]]  <= pass_lane;
    end
  end

  assert property (@(posedge clk) !checking || out_of_order == '0)
    else $error("frames of one group leave out of (stamp, lane) order");

  assert property (@(posedge clk) !checking || ((pass & (pass - 1'b1)) == '0 && (passable == '0 || pass != '0)))
    else $error("pass selection is not one of the passable lanes");


  assert property (@(posedge clk) !checking || (finish_seen & ~finish_held) == '0 || table_free)
    else $error("frame table full");

  assert property (@(posedge clk) !checking || !(reader_take && release_take))
    else $error("reader takes a frame in the cycle its previous take is popped");

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) !checking || !record_leave[lane] || record_count[lane] != '0)
      else $error("lane %0d ends a frame that has no record", lane);

    assert property (@(posedge clk) !checking || !(finish_valid[lane] && remove_valid[lane]))
      else $error("lane %0d finishes and removes a frame in one cycle", lane);

    assert property (@(posedge clk) !checking || !start_seen[lane] || record_kept[lane] != 2'(RECORDS))
      else $error("lane %0d starts a frame with every record in use", lane);
  end

endmodule
