-- ------------------------------------------------------------------
-- store_messages.m
-- Frame store page and release messages
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

const
  LANES         : 2;
  PAGES         : 3;
  FRAME_PAGES   : 2;
  QUEUE_DEPTH   : 1;
  OPEN_MAX      : 2;
  FRAME_IDS     : 4;
  START_DEPTH   : 3;
  TABLE_DEPTH   : 3;
  RELEASE_DEPTH : 2;

  MARGIN        : 1;
  AGE_MAX       : 2;

-- ------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------

type
  lane_t  : 0..LANES-1;
  page_t  : scalarset(PAGES);
  fpage_t : 0..FRAME_PAGES-1;
  frame_id_t : scalarset(FRAME_IDS);
  age_t   : 0..AGE_MAX;
  qslot_t : 0..QUEUE_DEPTH-1;
  sslot_t : 0..START_DEPTH-1;
  tslot_t : 0..TABLE_DEPTH-1;
  rslot_t : 0..RELEASE_DEPTH-1;

  page_list_t : array [fpage_t] of page_t;

  tag_t : record
    lane  : lane_t;
    id   : frame_id_t;
    fpage : fpage_t;
  end;

  queue_entry_t : record
    valid   : boolean;
    current : boolean;
    page    : page_t;
    tag     : tag_t;
  end;

  -- open counts the lane's frames whose terminal the port has not yet taken
  port_t : record
    open       : 0..OPEN_MAX;
    ids        : array [0..OPEN_MAX-1] of frame_id_t;
    sent       : array [fpage_t] of boolean;
    mapped     : array [fpage_t] of boolean;
    table      : page_list_t;
    waiting    : boolean;
    linked     : boolean;
    queue      : array [qslot_t] of queue_entry_t;
  end;

  grant_t : record
    valid : boolean;
    empty : boolean;
    page  : page_t;
  end;

  link_message_t : record
    valid       : boolean;
    source_page : page_t;
    target_page : page_t;
  end;

  -- frm_start on its way to the reorderer
  start_t : record
    id : frame_id_t;
    age : age_t;
  end;

  start_channel_t : record
    count   : 0..START_DEPTH;
    entries : array [sslot_t] of start_t;
  end;

  -- pages[0] is the first page kept by the reorderer, the rest is ghost state
  frame_t : record
    id      : frame_id_t;
    age      : age_t;
    finished : boolean;
    passed   : boolean;
    pages    : page_list_t;
  end;

  frame_table_t : record
    count   : 0..TABLE_DEPTH;
    entries : array [tslot_t] of frame_t;
  end;

  release_entry_t : record
    lane  : lane_t;
    id   : frame_id_t;
    pages : page_list_t;
  end;

  reader_t : record
    busy  : boolean;
    lane  : lane_t;
    id   : frame_id_t;
    pages : page_list_t;
    fpage : fpage_t;
    page  : page_t;
  end;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  port          : array [lane_t] of port_t;

  allocate      : array [lane_t] of boolean;
  grant         : array [lane_t] of grant_t;
  link_message  : array [lane_t] of link_message_t;

  free          : array [page_t] of boolean;
  link          : array [page_t] of page_t;
  memory        : array [page_t] of tag_t;

  -- allocator's record of granted pages, page_lane only while open
  page_open     : array [page_t] of boolean;
  page_lane     : array [page_t] of lane_t;
  returning     : array [lane_t] of boolean;

  starts        : array [lane_t] of start_channel_t;
  frames        : array [lane_t] of frame_table_t;
  release_count : 0..RELEASE_DEPTH;
  release       : array [rslot_t] of release_entry_t;
  reader        : reader_t;

-- ------------------------------------------------------------------
-- Stamp order
-- ------------------------------------------------------------------

-- Stamps are kept as ages (counter less stamp), so a larger age is older.
-- Both lanes are bonded. The wrap of the counter is left to the pipeline model.
function before(aa: age_t; la: lane_t; ab: age_t; lb: lane_t): boolean;
begin
  return aa > ab | (aa = ab & la < lb);
end;

-- ------------------------------------------------------------------
-- Channels
-- ------------------------------------------------------------------

procedure pop_start(l: lane_t);
begin
  for i: sslot_t do
    if i < START_DEPTH - 1 then
      starts[l].entries[i] := starts[l].entries[i + 1];
    end;
  end;
  starts[l].count := starts[l].count - 1;
  undefine starts[l].entries[START_DEPTH - 1];
end;

-- The frame at the port has been seen by the reorderer. A terminal never
-- overtakes its own frm_start (2 cycles against at least 8 through the lane).
function start_seen(l: lane_t): boolean;
begin
  return starts[l].count < port[l].open;
end;

-- page_alloc takes the reader's free in the cycle it is sent, so it is not held in flight
procedure send_free(p: page_t);
begin
  assert !free[p] "free of a free page";
  free[p] := true;
  undefine link[p];
  undefine memory[p];
end;

-- ------------------------------------------------------------------
-- Reorderer tables
-- ------------------------------------------------------------------

procedure remove_frame(l: lane_t; slot: tslot_t);
begin
  for i: tslot_t do
    if i >= slot & i < TABLE_DEPTH - 1 then
      frames[l].entries[i] := frames[l].entries[i + 1];
    end;
  end;
  frames[l].count := frames[l].count - 1;
  undefine frames[l].entries[TABLE_DEPTH - 1];
end;

-- First unfinished frame of a lane, TABLE_DEPTH if none
function oldest_open(l: lane_t): 0..TABLE_DEPTH;
var r: 0..TABLE_DEPTH;
begin
  r := TABLE_DEPTH;
  for i: tslot_t do
    if r = TABLE_DEPTH & i < frames[l].count & !frames[l].entries[i].finished then
      r := i;
    end;
  end;
  return r;
end;

-- First frame of a lane that has not passed, TABLE_DEPTH if none
function oldest_waiting(l: lane_t): 0..TABLE_DEPTH;
var r: 0..TABLE_DEPTH;
begin
  r := TABLE_DEPTH;
  for i: tslot_t do
    if r = TABLE_DEPTH & i < frames[l].count & !frames[l].entries[i].passed then
      r := i;
    end;
  end;
  return r;
end;

-- Representative age of lane b: its oldest frame not yet in the release
-- queue, passed or not, else the frontier. A passed frame that is still open
-- holds back the later frames of its group.
function representative(b: lane_t): age_t;
begin
  if frames[b].count = 0 then
    return MARGIN;
  end;
  return frames[b].entries[0].age;
end;

-- ------------------------------------------------------------------
-- Reorderer decisions
-- ------------------------------------------------------------------

function can_pass(l: lane_t): boolean;
var i: 0..TABLE_DEPTH;
begin
  i := oldest_waiting(l);
  if i = TABLE_DEPTH then
    return false;
  end;
  return forall b: lane_t do
    l = b | before(frames[l].entries[i].age, l, representative(b), b) end;
end;

function can_enter(l: lane_t): boolean;
begin
  return frames[l].count > 0 & frames[l].entries[0].passed & frames[l].entries[0].finished;
end;

procedure enter_release(l: lane_t);
var x: frame_t;
begin
  x := frames[l].entries[0];

  -- group order by (stamp, lane) against every frame still to come
  for b: lane_t do
    if l != b then
      assert before(x.age, l, 0, b) "released ahead of a frame not yet started";
      for i: tslot_t do
        if i < frames[b].count then
          assert before(x.age, l, frames[b].entries[i].age, b) "released ahead of an older frame";
        end;
      end;
      for i: sslot_t do
        if i < starts[b].count then
          assert before(x.age, l, starts[b].entries[i].age, b) "released ahead of an unseen frame";
        end;
      end;
    end;
  end;

  assert release_count < RELEASE_DEPTH "release queue overflow";
  release[release_count].lane := l;
  release[release_count].id := x.id;
  release[release_count].pages := x.pages;
  release_count := release_count + 1;
  remove_frame(l, 0);
end;

-- The reorderer runs to a fixed point after every change of its inputs.
-- Passing is monotone, so the order of its steps does not matter here.
procedure settle();
var changed: boolean;
begin
  changed := true;
  while changed do
    changed := false;
    for l: lane_t do
      if can_pass(l) then
        frames[l].entries[oldest_waiting(l)].passed := true;
        changed := true;
      end;
    end;
    for l: lane_t do
      if can_enter(l) then
        enter_release(l);
        changed := true;
      end;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Page ownership
-- ------------------------------------------------------------------

function list_holds(pages: page_list_t; first: fpage_t; p: page_t): 0..FRAME_PAGES;
var n: 0..FRAME_PAGES;
begin
  n := 0;
  for f: fpage_t do
    if f >= first & pages[f] = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function holders(p: page_t): 0..20;
var n: 0..20;
begin
  n := 0;
  if free[p] then n := n + 1; end;
  for l: lane_t do
    if grant[l].valid & !grant[l].empty & grant[l].page = p then n := n + 1; end;
    for f: fpage_t do
      if port[l].mapped[f] & port[l].table[f] = p then n := n + 1; end;
    end;
    for i: tslot_t do
      if i < frames[l].count & frames[l].entries[i].finished then
        n := n + list_holds(frames[l].entries[i].pages, 0, p);
      end;
    end;
  end;
  for r: rslot_t do
    if r < release_count then
      n := n + list_holds(release[r].pages, 0, p);
    end;
  end;
  if reader.busy then
    n := n + list_holds(reader.pages, reader.fpage, p);
  end;
  if page_open[p] then
    if returning[page_lane[p]] then n := n + 1; end;
  end;
  return n;
end;

function mapped_by(l: lane_t; p: page_t): boolean;
begin
  return exists f: fpage_t do port[l].mapped[f] & port[l].table[f] = p end;
end;

function granted_to(l: lane_t; p: page_t): boolean;
begin
  return grant[l].valid & !grant[l].empty & grant[l].page = p;
end;

-- Frame (l, s) owns page p, open at its write port or finished
function owned_by(p: page_t; l: lane_t; s: frame_id_t): boolean;
begin
  if port[l].open > 0 & port[l].ids[0] = s &
     (exists f: fpage_t do port[l].mapped[f] & port[l].table[f] = p end) then
    return true;
  end;
  for i: tslot_t do
    if i < frames[l].count & frames[l].entries[i].finished &
       frames[l].entries[i].id = s & list_holds(frames[l].entries[i].pages, 0, p) > 0 then
      return true;
    end;
  end;
  for r: rslot_t do
    if r < release_count & release[r].lane = l & release[r].id = s &
       list_holds(release[r].pages, 0, p) > 0 then
      return true;
    end;
  end;
  if reader.busy & reader.lane = l & reader.id = s &
     list_holds(reader.pages, reader.fpage, p) > 0 then
    return true;
  end;
  return false;
end;

-- Only lane 0 starts a second frame before the first has ended, to keep the
-- state count within the run time.
function open_limit(l: lane_t): 0..OPEN_MAX;
begin
  if l = 0 then
    return OPEN_MAX;
  end;
  return 1;
end;

-- Frame identities are ghost state that tells the frames of a lane apart
function id_in_use(l: lane_t; id: frame_id_t): boolean;
begin
  return (exists k: 0..OPEN_MAX-1 do k < port[l].open & port[l].ids[k] = id end) |
         (exists i: tslot_t do i < frames[l].count & frames[l].entries[i].id = id end) |
         (exists r: rslot_t do r < release_count & release[r].lane = l & release[r].id = id end) |
         (reader.busy & reader.lane = l & reader.id = id);
end;

-- ------------------------------------------------------------------
-- Write port procedures
-- ------------------------------------------------------------------

function queue_space(l: lane_t): boolean;
begin
  return exists q: qslot_t do !port[l].queue[q].valid end;
end;

function queued_for(p: page_t): boolean;
begin
  return exists l: lane_t do exists q: qslot_t do
    port[l].queue[q].valid & port[l].queue[q].page = p end end;
end;

procedure clear_entry(var entry: queue_entry_t);
begin
  entry.valid := false;
  undefine entry.current;
  undefine entry.page;
  undefine entry.tag;
end;

-- The port has taken the frame's terminal, so the lane may start another frame.
procedure end_frame(l: lane_t);
begin
  port[l].open := port[l].open - 1;
  for k: 0..OPEN_MAX-1 do
    if k < port[l].open then
      port[l].ids[k] := port[l].ids[k + 1];
    else
      undefine port[l].ids[k];
    end;
  end;
  for f: fpage_t do
    port[l].sent[f] := false;
    port[l].mapped[f] := false;
  end;
  undefine port[l].table;
  port[l].linked := false;
end;

-- The allocator closes the pages of a finished frame before the lane's next
-- frame takes its first word, so the close is taken in the step of the finish.
procedure close_pages(l: lane_t);
begin
  for p: page_t do
    if page_open[p] then
      if page_lane[p] = l then
        assert mapped_by(l, p) "close of a page outside the finished frame";
        page_open[p] := false;
        undefine page_lane[p];
      end;
    end;
  end;
end;

-- Invalidate the frame's queued words, clear the page table and send the
-- return of all its pages. Words of the frame being written are marked
-- current, because a short frame tag can alias a finished frame whose words
-- are still queued.
procedure end_frame_early(l: lane_t);
var i: 0..TABLE_DEPTH;
begin
  for q: qslot_t do
    if port[l].queue[q].valid & port[l].queue[q].current then
      assert port[l].queue[q].tag.id = port[l].ids[0] "current word of another frame";
      clear_entry(port[l].queue[q]);
    end;
  end;
  for f: fpage_t do
    port[l].mapped[f] := false;
  end;
  undefine port[l].table;
  port[l].linked := false;
  returning[l] := true;

  -- remove from the reorderer at once
  i := oldest_open(l);
  assert i < TABLE_DEPTH "abort without an open frame";
  assert frames[l].entries[i].id = port[l].ids[0] "abort of an unexpected frame";
  remove_frame(l, i);
  settle();
end;

-- ------------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------------

startstate "reset"
begin
  for l: lane_t do
    port[l].open := 0;
    undefine port[l].ids;
    for f: fpage_t do
      port[l].sent[f] := false;
      port[l].mapped[f] := false;
    end;
    undefine port[l].table;
    port[l].waiting := false;
    port[l].linked := false;
    for q: qslot_t do
      clear_entry(port[l].queue[q]);
    end;
    allocate[l] := false;
    grant[l].valid := false;
    undefine grant[l].empty;
    undefine grant[l].page;
    link_message[l].valid := false;
    undefine link_message[l].source_page;
    undefine link_message[l].target_page;
    starts[l].count := 0;
    undefine starts[l].entries;
    frames[l].count := 0;
    undefine frames[l].entries;
  end;
  for p: page_t do
    free[p] := true;
    page_open[p] := false;
  end;
  undefine page_lane;
  for l: lane_t do
    returning[l] := false;
  end;
  undefine link;
  undefine memory;
  release_count := 0;
  undefine release;
  reader.busy := false;
  undefine reader.lane;
  undefine reader.id;
  undefine reader.pages;
  undefine reader.fpage;
  undefine reader.page;
end;

-- ------------------------------------------------------------------
-- Cycle counter
-- ------------------------------------------------------------------

-- The counter moves on only while every unseen start is younger than the
-- margin and every frame in the tables is younger than AGE_MAX. This stands
-- for the latency of frm_start and for the carrier rate bound.
rule "counter tick"
  forall l: lane_t do
    (forall i: sslot_t do
       i >= starts[l].count | starts[l].entries[i].age < MARGIN end) &
    (forall i: tslot_t do
       i >= frames[l].count | frames[l].entries[i].age < AGE_MAX end)
  end
==>
begin
  for l: lane_t do
    for i: sslot_t do
      if i < starts[l].count then
        starts[l].entries[i].age := starts[l].entries[i].age + 1;
      end;
    end;
    for i: tslot_t do
      if i < frames[l].count then
        frames[l].entries[i].age := frames[l].entries[i].age + 1;
      end;
    end;
  end;
  settle();
end;

-- ------------------------------------------------------------------
-- Lanes and write ports
-- ------------------------------------------------------------------

ruleset l: lane_t do

  ruleset id: frame_id_t do
  rule "lane start of frame"
    port[l].open < open_limit(l) & !id_in_use(l, id)
  ==>
  begin
    assert starts[l].count < START_DEPTH "start channel overflow";
    port[l].ids[port[l].open] := id;
    starts[l].entries[starts[l].count].id := id;
    starts[l].entries[starts[l].count].age := 0;
    starts[l].count := starts[l].count + 1;
    port[l].open := port[l].open + 1;
  end;
  end;

  ruleset f: fpage_t do

    -- A return acts two cycles after its frame ends, before the lane's next
    -- word is held, so the port waits for it here.
    rule "port asks for a page"
      port[l].open > 0 & !port[l].waiting & !returning[l] &
      !port[l].sent[f] & !port[l].mapped[f]
    ==>
    begin
      assert !allocate[l] "second allocate in flight";
      allocate[l] := true;
      port[l].waiting := true;
    end;

    rule "port queues word"
      port[l].open > 0 & !port[l].waiting &
      !port[l].sent[f] & port[l].mapped[f] & queue_space(l) &
      (exists g: fpage_t do g != f & !port[l].sent[g] end |
       (start_seen(l) & !link_message[l].valid))
    ==>
    var placed: boolean;
    var last: boolean;
    var i: 0..TABLE_DEPTH;
    begin
      port[l].sent[f] := true;
      last := forall g: fpage_t do port[l].sent[g] end;
      placed := false;
      for q: qslot_t do
        if !placed & !port[l].queue[q].valid then
          port[l].queue[q].valid := true;
          port[l].queue[q].current := !last;
          port[l].queue[q].page := port[l].table[f];
          port[l].queue[q].tag.lane := l;
          port[l].queue[q].tag.id := port[l].ids[0];
          port[l].queue[q].tag.fpage := f;
          placed := true;
        end;
      end;

      -- finish once the last word is queued and the link is in the table
      if last then
        for q: qslot_t do
          if port[l].queue[q].valid then
            port[l].queue[q].current := false;
          end;
        end;
        i := oldest_open(l);
        assert i < TABLE_DEPTH "finish without an open frame";
        assert frames[l].entries[i].id = port[l].ids[0] "finish of an unexpected frame";
        frames[l].entries[i].finished := true;
        frames[l].entries[i].pages := port[l].table;
        close_pages(l);
        end_frame(l);
        settle();
      end;
    end;

  end;

  rule "port takes grant"
    grant[l].valid & start_seen(l) & !link_message[l].valid
  ==>
  var f: fpage_t;
  var found: boolean;
  begin
    assert port[l].waiting "grant without allocate";
    port[l].waiting := false;
    if grant[l].empty then
      end_frame_early(l);
      end_frame(l);
      cover "frame dropped for a full store" true;
    else
      found := false;
      for g: fpage_t do
        if !found & !port[l].sent[g] & !port[l].mapped[g] then
          f := g;
          found := true;
        end;
      end;
      assert found "grant for no waiting word";
      port[l].mapped[f] := true;
      port[l].table[f] := grant[l].page;
      if !port[l].linked & (forall g: fpage_t do port[l].mapped[g] end) then
        link_message[l].valid := true;
        link_message[l].source_page := port[l].table[0];
        link_message[l].target_page := port[l].table[1];
        port[l].linked := true;
      end;
    end;
    grant[l].valid := false;
    undefine grant[l].empty;
    undefine grant[l].page;
  end;

  rule "port takes abort"
    port[l].open > 0 & !port[l].waiting & !returning[l] &
    start_seen(l) & !link_message[l].valid
  ==>
  begin
    end_frame_early(l);
    end_frame(l);
  end;

  ruleset q: qslot_t do
    rule "bank write"
      port[l].queue[q].valid
    ==>
    var p: page_t;
    begin
      p := port[l].queue[q].page;
      assert owned_by(p, l, port[l].queue[q].tag.id) "write into a page its frame does not own";
      memory[p] := port[l].queue[q].tag;
      clear_entry(port[l].queue[q]);
    end;
  end;

end;

-- ------------------------------------------------------------------
-- Page allocator
-- ------------------------------------------------------------------

ruleset l: lane_t do

  ruleset p: page_t do
    rule "allocator grants"
      allocate[l] & !grant[l].valid & free[p]
    ==>
    begin
      free[p] := false;
      page_open[p] := true;
      page_lane[p] := l;
      grant[l].valid := true;
      grant[l].empty := false;
      grant[l].page := p;
      allocate[l] := false;
    end;
  end;

  -- A return on its way counts as free pages
  rule "allocator has no page"
    allocate[l] & !grant[l].valid &
    (forall p: page_t do !free[p] end) & (forall m: lane_t do !returning[m] end)
  ==>
  begin
    grant[l].valid := true;
    grant[l].empty := true;
    allocate[l] := false;
  end;

  rule "allocator takes return"
    returning[l]
  ==>
  begin
    for p: page_t do
      if page_open[p] then
        if page_lane[p] = l then
          assert !mapped_by(l, p) & !granted_to(l, p) "return of a page of the lane's next frame";
          page_open[p] := false;
          undefine page_lane[p];
          send_free(p);
        end;
      end;
    end;
    returning[l] := false;
  end;

  rule "allocator writes link"
    link_message[l].valid
  ==>
  begin
    assert !free[link_message[l].source_page] "link written into a free page";
    link[link_message[l].source_page] := link_message[l].target_page;
    link_message[l].valid := false;
    undefine link_message[l].source_page;
    undefine link_message[l].target_page;
  end;

end;


-- ------------------------------------------------------------------
-- Reorderer
-- ------------------------------------------------------------------

ruleset l: lane_t do

  rule "reorderer takes start"
    starts[l].count > 0
  ==>
  var i: 0..TABLE_DEPTH;
  begin
    assert frames[l].count < TABLE_DEPTH "frame table overflow";
    i := frames[l].count;
    frames[l].entries[i].id := starts[l].entries[0].id;
    frames[l].entries[i].age := starts[l].entries[0].age;
    frames[l].entries[i].finished := false;
    frames[l].entries[i].passed := false;
    undefine frames[l].entries[i].pages;
    frames[l].count := frames[l].count + 1;
    pop_start(l);
    settle();
  end;

end;

-- ------------------------------------------------------------------
-- Reader
-- ------------------------------------------------------------------

-- The reader takes a frame from the release queue and reads its first page in
-- one step. A read of a page waits for its queued words, which stands for the
-- bound of 32 cycles on a queued word against 126 cycles to the first column
-- tail.
function reader_page(): page_t;
begin
  if reader.busy then
    return reader.page;
  end;
  return release[0].pages[0];
end;

rule "reader reads page"
  (reader.busy | release_count > 0) & !queued_for(reader_page())
==>
var p: page_t;
var w: tag_t;
begin
  if !reader.busy then
    reader.busy := true;
    reader.lane := release[0].lane;
    reader.id := release[0].id;
    reader.pages := release[0].pages;
    reader.fpage := 0;
    reader.page := release[0].pages[0];
    for r: rslot_t do
      if r < RELEASE_DEPTH - 1 then
        release[r] := release[r + 1];
      end;
    end;
    release_count := release_count - 1;
    undefine release[RELEASE_DEPTH - 1];
  end;

  p := reader.page;
  w.lane := reader.lane;
  w.id := reader.id;
  w.fpage := reader.fpage;
  assert p = reader.pages[reader.fpage] "reader left its frame";
  assert !isundefined(memory[p].id) "read of a word never written";
  assert memory[p] = w "read returned another frame's word";

  -- take the link before the page is returned
  if reader.fpage < FRAME_PAGES - 1 then
    assert !isundefined(link[p]) "link not written";
    assert link[p] = reader.pages[reader.fpage + 1] "link points outside the frame";
    reader.page := link[p];
    reader.fpage := reader.fpage + 1;
    send_free(p);
  else
    send_free(p);
    reader.busy := false;
    undefine reader.lane;
    undefine reader.id;
    undefine reader.pages;
    undefine reader.fpage;
    undefine reader.page;
  end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "every page has exactly one holder"
  forall p: page_t do holders(p) = 1 end;

invariant "a page is open exactly while its lane's open frame or return holds it"
  forall p: page_t do
    (page_open[p] ->
       (returning[page_lane[p]] | mapped_by(page_lane[p], p) | granted_to(page_lane[p], p))) &
    (forall l: lane_t do (mapped_by(l, p) | granted_to(l, p)) -> (page_open[p] & page_lane[p] = l) end)
  end;

liveness "store drains"
  (forall p: page_t do free[p] end) & release_count = 0 & !reader.busy &
  (forall l: lane_t do frames[l].count = 0 & starts[l].count = 0 & !returning[l] end);

cover "frame waits while another is read"
  reader.busy & release_count = 1;

cover "passed frame waits open"
  exists l: lane_t do frames[l].count > 0 & frames[l].entries[0].passed &
    !frames[l].entries[0].finished end;
