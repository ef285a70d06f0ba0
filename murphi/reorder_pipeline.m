-- ------------------------------------------------------------------
-- reorder_pipeline.m
-- Reorderer pipeline, cycle by cycle
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

const
  LANES         : 3;
  STAMPS        : 32;
  HALF          : 16;
  MARGIN        : 3;
  SKEW_MAX      : 1;
  FRAME_MAX     : 6;
  OPEN_MAX      : 2;
  HOLD_MAX      : 2;
  TABLE_DEPTH   : 2;
  RELEASE_DEPTH : 3;

-- ------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------

type
  lane_t    : 0..LANES-1;
  group_t   : 0..LANES-1;
  stamp_t   : 0..STAMPS-1;
  skew_t    : 0..SKEW_MAX;
  since_t   : 1..FRAME_MAX;
  oslot_t   : 0..OPEN_MAX-1;
  tslot_t   : 0..TABLE_DEPTH-1;
  rslot_t   : 0..RELEASE_DEPTH-1;

  terminal_t : enum { TERM_NONE, TERM_FINISH, TERM_ABORT };

  -- frames of a lane from sym_sof to the terminal at the write port
  lane_side_t : record
    count : 0..OPEN_MAX;
    since : array [oslot_t] of since_t;
  end;

  -- reorderer input register
  input_t : record
    start       : boolean;
    start_stamp : stamp_t;
    terminal    : terminal_t;
  end;

  entry_t : record
    stamp    : stamp_t;
    finished : boolean;
    passed   : boolean;
  end;

  table_t : record
    count   : 0..TABLE_DEPTH;
    entries : array [tslot_t] of entry_t;
  end;

  -- select stage register, one per group. The frame is named by its stamp,
  -- since the table can shift under it before the apply stage.
  candidate_t : record
    valid : boolean;
    lane  : lane_t;
    stamp : stamp_t;
  end;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  enabled       : array [lane_t] of boolean;
  group         : array [lane_t] of group_t;
  skew          : array [lane_t] of skew_t;
  counter       : stamp_t;

  lane_side     : array [lane_t] of lane_side_t;
  input         : array [lane_t] of input_t;
  table         : array [lane_t] of table_t;
  candidate     : array [group_t] of candidate_t;
  release_count : 0..RELEASE_DEPTH;
  release       : array [rslot_t] of lane_t;

-- ------------------------------------------------------------------
-- Stamp order
-- ------------------------------------------------------------------

function sub(a: stamp_t; b: 0..STAMPS-1): stamp_t;
begin
  return (a + STAMPS - b) % STAMPS;
end;

function older(a: stamp_t; b: stamp_t): boolean;
begin
  return sub(a, b) >= HALF;
end;

function before(sa: stamp_t; la: lane_t; sb: stamp_t; lb: lane_t): boolean;
begin
  return older(sa, sb) | (sa = sb & la < lb);
end;

function age(s: stamp_t): 0..STAMPS-1;
begin
  return sub(counter, s);
end;

function bonded(a: lane_t; b: lane_t): boolean;
begin
  return a != b & enabled[a] & enabled[b] & group[a] = group[b];
end;

function frontier(l: lane_t): stamp_t;
begin
  return sub(counter, MARGIN + skew[l]);
end;

-- ------------------------------------------------------------------
-- Tables
-- ------------------------------------------------------------------

-- First entry that has not passed, TABLE_DEPTH if none
function oldest_waiting(l: lane_t): 0..TABLE_DEPTH;
var r: 0..TABLE_DEPTH;
begin
  r := TABLE_DEPTH;
  for i: tslot_t do
    if r = TABLE_DEPTH & i < table[l].count & !table[l].entries[i].passed then
      r := i;
    end;
  end;
  return r;
end;

function oldest_open(l: lane_t): 0..TABLE_DEPTH;
var r: 0..TABLE_DEPTH;
begin
  r := TABLE_DEPTH;
  for i: tslot_t do
    if r = TABLE_DEPTH & i < table[l].count & !table[l].entries[i].finished then
      r := i;
    end;
  end;
  return r;
end;

-- Oldest frame that is not yet releasable, passed or not, else the frontier.
-- A releasable frame is at the head and goes to the release queue in this
-- cycle, so it is never compared again.
function representative(l: lane_t): stamp_t;
var i: 0..TABLE_DEPTH;
begin
  i := 0;
  if table[l].count > 0 & table[l].entries[0].passed & table[l].entries[0].finished then
    i := 1;
  end;
  if i >= table[l].count then
    return frontier(l);
  end;
  return table[l].entries[i].stamp;
end;

procedure remove_entry(l: lane_t; slot: tslot_t);
begin
  for i: tslot_t do
    if i >= slot & i + 1 < table[l].count then
      table[l].entries[i] := table[l].entries[i + 1];
    end;
  end;
  table[l].count := table[l].count - 1;
  undefine table[l].entries[table[l].count];
end;

function released_frames(l: lane_t): 0..RELEASE_DEPTH;
var n: 0..RELEASE_DEPTH;
begin
  n := 0;
  for r: rslot_t do
    if r < release_count & release[r] = l then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Only lane 2 holds two frames at a time, and only lane 1 has frames longer
-- than 4 cycles, to keep the state count within the run time.
function hold_limit(l: lane_t): 0..HOLD_MAX;
begin
  if l = 2 then
    return HOLD_MAX;
  end;
  return 1;
end;

function frame_limit(l: lane_t): since_t;
begin
  if l = 1 then
    return FRAME_MAX;
  end;
  return 4;
end;

-- Frames of a lane between sym_sof and the reader, for the store bound
function held(l: lane_t): 0..10;
var n: 0..10;
begin
  n := table[l].count + released_frames(l);
  for k: oslot_t do
    if k < lane_side[l].count & lane_side[l].since[k] <= 2 then
      n := n + 1;
    end;
  end;
  if input[l].start then
    n := n + 1;
  end;
  return n;
end;

-- A terminal comes at least one cycle after the frame's frm_start, and by
-- the lane's frame limit at the latest.
function lane_allowed(l: lane_t; start: boolean; terminal: terminal_t): boolean;
begin
  if terminal = TERM_NONE then
    if lane_side[l].count > 0 & lane_side[l].since[0] >= frame_limit(l) then
      return false;
    end;
  elsif lane_side[l].count = 0 | lane_side[l].since[0] < 3 then
    return false;
  end;
  if start then
    return enabled[l] & lane_side[l].count < OPEN_MAX & held(l) < hold_limit(l);
  end;
  return true;
end;

-- ------------------------------------------------------------------
-- Order checks
-- ------------------------------------------------------------------

-- (s, a) is before every frame of lane b that is not yet in the release
-- queue, in the table, in the input register, in the lane, or still to come
function ahead_of_lane(s: stamp_t; a: lane_t; b: lane_t; passed_only: boolean;
                       skip_head: boolean): boolean;
begin
  for i: tslot_t do
    if i < table[b].count & !(passed_only & table[b].entries[i].passed) & !(skip_head & i = 0) then
      if !before(s, a, table[b].entries[i].stamp, b) then
        return false;
      end;
    end;
  end;
  if input[b].start & !before(s, a, input[b].start_stamp, b) then
    return false;
  end;
  for k: oslot_t do
    if k < lane_side[b].count & lane_side[b].since[k] <= 2 then
      if !before(s, a, sub(counter, lane_side[b].since[k] + skew[b]), b) then
        return false;
      end;
    end;
  end;
  return before(s, a, sub(counter, skew[b]), b);
end;

-- ------------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------------

-- Configurations: all three lanes bonded with SKEW 0 or with SKEW[0] = 1,
-- and lanes 0 and 2 bonded with lane 1 disabled. A common SKEW on every lane
-- only shifts time.
ruleset configuration: 0..2 do
startstate "reset"
begin
  enabled[0] := true;
  enabled[1] := configuration != 2;
  enabled[2] := true;
  group[0] := 0;
  group[1] := 0;
  group[2] := 0;
  skew[0] := configuration = 1 ? 1 : 0;
  skew[1] := 0;
  skew[2] := 0;
  counter := 0;
  for l: lane_t do
    lane_side[l].count := 0;
    undefine lane_side[l].since;
    input[l].start := false;
    undefine input[l].start_stamp;
    input[l].terminal := TERM_NONE;
    table[l].count := 0;
    undefine table[l].entries;
  end;
  for g: group_t do
    candidate[g].valid := false;
    undefine candidate[g].lane;
    undefine candidate[g].stamp;
  end;
  release_count := 0;
  undefine release;
end;
end;

-- ------------------------------------------------------------------
-- Clock cycle
-- ------------------------------------------------------------------

-- Inputs of one cycle: a sym_sof on each lane and the write port's terminal
-- for the lane's oldest open frame. The reader takes the queue head in every
-- cycle (dec_ready high).
ruleset sof0: boolean; sof1: boolean; sof2: boolean;
        term0: terminal_t; term1: terminal_t; term2: terminal_t do
rule "cycle"
  lane_allowed(0, sof0, term0) & lane_allowed(1, sof1, term1) & lane_allowed(2, sof2, term2)
==>
var sof       : array [lane_t] of boolean;
var term      : array [lane_t] of terminal_t;
var chosen    : array [group_t] of candidate_t;
var push      : array [lane_t] of boolean;
var i         : 0..TABLE_DEPTH;
var passes    : boolean;
begin
  sof[0] := sof0;
  sof[1] := sof1;
  sof[2] := sof2;
  term[0] := term0;
  term[1] := term1;
  term[2] := term2;

  -- select stage: at most one frame per group
  for g: group_t do
    chosen[g].valid := false;
    undefine chosen[g].lane;
    undefine chosen[g].stamp;
  end;
  for a: lane_t do
    i := oldest_waiting(a);
    if i < TABLE_DEPTH & !chosen[group[a]].valid then
      passes := true;
      for b: lane_t do
        if bonded(a, b) & !before(table[a].entries[i].stamp, a, representative(b), b) then
          passes := false;
        end;
      end;
      if passes then
        chosen[group[a]].valid := true;
        chosen[group[a]].lane := a;
        chosen[group[a]].stamp := table[a].entries[i].stamp;
      end;
    end;
  end;

  -- release: head passed and finished, lanes in order. A lower lane's head
  -- that enters the queue in the same cycle goes ahead and is not compared.
  for a: lane_t do
    push[a] := table[a].count > 0 & table[a].entries[0].passed & table[a].entries[0].finished;
  end;
  for a: lane_t do
    if push[a] then
      for b: lane_t do
        if bonded(a, b) then
          assert ahead_of_lane(table[a].entries[0].stamp, a, b, false, b < a & push[b])
            "release out of (stamp, lane) order within a group";
        end;
      end;
    end;
  end;

  -- apply stage: passed flag from last cycle's selection, dropped when the
  -- frame has left the table since
  for g: group_t do
    if candidate[g].valid then
      for k: tslot_t do
        if k < table[candidate[g].lane].count &
           table[candidate[g].lane].entries[k].stamp = candidate[g].stamp then
          table[candidate[g].lane].entries[k].passed := true;
        end;
      end;
    end;
  end;

  -- release queue
  if release_count > 0 then
    for r: rslot_t do
      if r + 1 < release_count then
        release[r] := release[r + 1];
      end;
    end;
    release_count := release_count - 1;
    undefine release[release_count];
  end;
  for a: lane_t do
    if push[a] then
      assert release_count < RELEASE_DEPTH "release queue overflow";
      release[release_count] := a;
      release_count := release_count + 1;
      remove_entry(a, 0);
    end;
  end;

  -- table stage: terminal before a later start
  for l: lane_t do
    switch input[l].terminal
    case TERM_FINISH:
      i := oldest_open(l);
      assert i < TABLE_DEPTH "finish without an open frame";
      table[l].entries[i].finished := true;
    case TERM_ABORT:
      i := oldest_open(l);
      assert i < TABLE_DEPTH "abort without an open frame";
      remove_entry(l, i);
    else
    end;
    if input[l].start then
      assert table[l].count < TABLE_DEPTH "frame table overflow";
      table[l].entries[table[l].count].stamp := input[l].start_stamp;
      table[l].entries[table[l].count].finished := false;
      table[l].entries[table[l].count].passed := false;
      table[l].count := table[l].count + 1;
    end;
  end;

  -- input register: frm_start two cycles after sym_sof, stamp C - 2 - SKEW
  for l: lane_t do
    input[l].start := false;
    undefine input[l].start_stamp;
    for k: oslot_t do
      if k < lane_side[l].count & lane_side[l].since[k] = 2 then
        input[l].start := true;
        input[l].start_stamp := sub(counter, 2 + skew[l]);
      end;
    end;
    input[l].terminal := term[l];
  end;

  -- lanes
  for l: lane_t do
    if term[l] != TERM_NONE then
      for k: oslot_t do
        if k + 1 < lane_side[l].count then
          lane_side[l].since[k] := lane_side[l].since[k + 1];
        end;
      end;
      lane_side[l].count := lane_side[l].count - 1;
      undefine lane_side[l].since[lane_side[l].count];
    end;
    for k: oslot_t do
      if k < lane_side[l].count & lane_side[l].since[k] < FRAME_MAX then
        lane_side[l].since[k] := lane_side[l].since[k] + 1;
      end;
    end;
    if sof[l] then
      lane_side[l].since[lane_side[l].count] := 1;
      lane_side[l].count := lane_side[l].count + 1;
    end;
  end;

  for g: group_t do
    candidate[g] := chosen[g];
  end;
  counter := (counter + 1) % STAMPS;
end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

-- Frontiers and frames still in the lanes are younger than any table entry,
-- so this bounds every difference that the compare sees. It also stands for
-- deadlock freedom: every frame leaves the tables within HALF - 1 cycles of
-- its sym_sof, and the reader takes the queue head in every cycle.
invariant "frames leave the tables within half the stamp range"
  forall l: lane_t do forall i: tslot_t do
    i >= table[l].count | age(table[l].entries[i].stamp) < HALF end end;

-- A passed frame stays ahead of every frame of its group that has not passed
invariant "passing is kept"
  forall a: lane_t do forall i: tslot_t do
    i >= table[a].count | !table[a].entries[i].passed |
    (forall b: lane_t do
       !bonded(a, b) | ahead_of_lane(table[a].entries[i].stamp, a, b, true, false) end)
  end end;

cover "counter wrapped under an open frame"
  exists l: lane_t do table[l].count > 0 & table[l].entries[0].stamp > counter end;

-- lane 1 open frame A oldest, lane 2 finished C, lane 0 finished B newest
cover "three bonded lanes, open frame oldest"
  group[1] = 0 &
  table[0].count > 0 & table[1].count > 0 & table[2].count > 0 &
  !table[1].entries[0].finished & table[0].entries[0].finished & table[2].entries[0].finished &
  older(table[1].entries[0].stamp, table[2].entries[0].stamp) &
  older(table[2].entries[0].stamp, table[0].entries[0].stamp);

cover "passed frame waits open"
  exists l: lane_t do table[l].count > 0 & table[l].entries[0].passed &
    !table[l].entries[0].finished end;
