-- Pair stream: the beats of both sub-streams against the matcher's state
--
-- Model A of the model check of the pair buffer's ordering rules (the specification, section Model check
-- of the ordering rules). The matcher follows the tables of the interface specification, section Pair
-- stream: order step, fate of an accepted beat, and the range update at the end of a cycle. One rule
-- firing is one clock cycle, with at most one beat of each sub-stream.
--
-- The environment sends beats that keep the contract (the next beat of each sub-stream, within the
-- lead) or any other beats, and asserts the core reset at any time. Ghost state records which pair's
-- half each SRAM slot holds, and where the contract stands.
--
-- A beat that the current state does not expect is an error: each beat must meet at most one row of the
-- order step (none is the row that restarts), one region, and for an accepted beat a row of the fate
-- table. While the environment keeps the contract, a beat that meets a row with a flag, or a lost or
-- extra completion, is an error as well.
--
-- The text between the BEGIN and END SHARED markers is the same in pair_pipeline.m, and make model checks
-- that it is.

-- BEGIN SHARED DEFINITIONS
const
  -- Scaled sizes, full size in brackets. The specification, section Model check of the ordering rules,
  -- gives the scaling. make model-pb1024 and its variants set other values in the lines up to RANGES.
  LEAD: 3;          -- (512) lead in pairs, and the number of SRAM addresses
  SEQS: 24;         -- (4096) seq circle, 8 x LEAD
  HALF_CIRCLE: 12;  -- (2048) bound of the test "a is later than b", SEQS / 2
  WINDOW: 6;        -- (1024) DONE window and expiry window, 2 x LEAD
  START_WINDOW: 6;  -- (1024) start range length, 2 x LEAD
  SPAN: 2;          -- (511) widest range and longest index-0 skip, LEAD - 1
  GHOST_WINDOW: 6;  -- (1024) how far behind its frontier the ghost keeps a word, 2 x LEAD
  BEYOND_RESTART: 0; -- (none) 1 if a beat WINDOW to SEQS - WINDOW - 1 past Y restarts (BEYOND)
  RANGES: 2;        -- (4) live skipped ranges per sub-stream
  CELL: 0;          -- sub-stream C
  ESTIMATE: 1;      -- sub-stream E

type
  seq_t: 0..SEQS-1;
  addr_t: 0..LEAD-1;
  side_t: 0..1;
  bit_t: 0..1;
  count_t: 0..RANGES;
  entry_t: 0..RANGES-1;
  wide_t: -4*SEQS..4*SEQS;
  code_t: 0..2*SEQS;
  kind_t: enum {NO_BEAT, ACCEPT0, ACCEPT1, DROPPED, RESTARTED};
  region_t: enum {DONE, AHEAD, FAR, BEYOND};

  -- order state of one sub-stream
  -- f is undefined while not started, poison while half is 0, and lo and hi at and above count.
  stream_t: record
    started: boolean;
    f: seq_t;
    half: bit_t;
    poison: bit_t;
    count: count_t;
    start: boolean;     -- entry 0 is the start range
    lo: array[entry_t] of seq_t;
    hi: array[entry_t] of seq_t;
  end;
  matcher_t: array[side_t] of stream_t;

  -- one beat; index, seq and tag are undefined when there is no beat
  beat_t: record
    valid: boolean;
    index: bit_t;
    seq: seq_t;
    tag: boolean;       -- a cell beat with a channel tag of 12 to 15
  end;
  beats_t: array[side_t] of beat_t;

  -- what one cycle decides
  outcome_t: record
    restart: boolean;
    tag: boolean;
    order: array[side_t] of boolean;
    overrun: boolean;
    skipped: array[side_t] of boolean;   -- the beat of this side completed inside the other's ranges
    write: array[side_t] of boolean;     -- the beat's half is written at its seq
    complete: array[side_t] of boolean;  -- the beat completes its pair (both in a tie)
  end;

  -- the seq whose half each SRAM slot holds, per sub-stream, index and address
  memory_t: array[side_t] of array[bit_t] of array[addr_t] of seq_t;

  -- the halves of one pair, as read from the SRAMs
  memory_slot_t: array[side_t] of array[bit_t] of seq_t;
-- END SHARED DEFINITIONS

var
  -- the matcher
  m: matcher_t;

  -- ghost: the seq whose half each SRAM slot holds
  -- Undefined when the slot was not written since the last restart or reset, or when no completion can
  -- read it any more (ForgetDead).
  mem: memory_t;

  -- ghost: a pair completed in the previous cycle
  completed_last: boolean;

  -- ghost: the contract
  -- keep is true while every beat so far kept the contract; the other fields are undefined otherwise.
  -- next_pair and next_half give each sub-stream's next beat. Pairs below dirty_below had a beat before
  -- the last reset; it is undefined when no such pair is left.
  keep: boolean;
  next_pair: array[side_t] of seq_t;
  next_half: array[side_t] of bit_t;
  dirty_below: seq_t;

-- BEGIN SHARED PROCEDURES

-- seq arithmetic

function Wrap(v: wide_t): seq_t;
begin
  return (v + 4 * SEQS) % SEQS;
end;

-- (a - b) mod SEQS
function Dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function Address(s: seq_t): addr_t;
begin
  return s % LEAD;
end;

-- the rules of the interface specification, section Pair stream

-- a is later than b
function Later(a: seq_t; b: seq_t): boolean;
begin
  return Dist(a, b) >= 1 & Dist(a, b) <= HALF_CIRCLE - 1;
end;

function InRange(lo: seq_t; hi: seq_t; s: seq_t): boolean;
begin
  return Dist(s, lo) <= Dist(hi, lo);
end;

-- region of seq s against Y, from Y's state before the cycle
function Region(y: stream_t; s: seq_t): region_t;
var
  done: boolean;
  ahead: boolean;
  beyond: boolean;
begin
  done := false;
  ahead := !y.started;
  beyond := false;
  if y.started then
    done := Dist(y.f, s) >= 1 & Dist(y.f, s) <= WINDOW;
    ahead := Dist(s, y.f) <= LEAD - 1;
    beyond := BEYOND_RESTART = 1 & Dist(s, y.f) >= WINDOW & Dist(s, y.f) <= SEQS - WINDOW - 1;
  endif;
  assert !(done & ahead) "a beat lies in regions DONE and AHEAD at once";
  assert !(beyond & (done | ahead)) "a beat lies in region BEYOND and in DONE or AHEAD";
  if done then
    return DONE;
  elsif ahead then
    return AHEAD;
  elsif beyond then
    return BEYOND;
  else
    return FAR;
  endif;
end;

-- s lies in one of Y's ranges
function Skipped(y: stream_t; s: seq_t): boolean;
begin
  for e: entry_t do
    if e < y.count then
      if InRange(y.lo[e], y.hi[e], s) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- add the range [lo, hi] to a started sub-stream
-- A range whose lo is the last range's hi + 1 extends it, except the start range. An added or extended
-- range wider than SPAN numbers restarts, and so does a new range while RANGES ranges are live. The
-- count is still the one at the start of the cycle, because a beat adds at most one range.
procedure AddRange(var st: stream_t; lo: seq_t; hi: seq_t; var restart: boolean);
var
  last: entry_t;
begin
  if st.count > 0 then
    last := st.count - 1;
    if !(last = 0 & st.start) & lo = Wrap(st.hi[last] + 1) then
      if Dist(hi, st.lo[last]) + 1 > SPAN then
        restart := true;
      else
        st.hi[last] := hi;
      endif;
      return;
    endif;
  endif;
  if Dist(hi, lo) + 1 > SPAN then
    restart := true;
  elsif st.count = RANGES then
    restart := true;
  else
    st.lo[st.count] := lo;
    st.hi[st.count] := hi;
    st.count := st.count + 1;
  endif;
end;

-- order step of one beat, with the table's rows written out one by one
procedure OrderStep(b: beat_t; var st: stream_t; var kind: kind_t; var order: boolean; var restart: boolean);
var
  s: seq_t;
  d: seq_t;
  f: seq_t;
  rows: 0..8;
  h0_in: boolean;
  h0_skip0: boolean;
  h0_skip1: boolean;
  h1_in: boolean;
  h1_index0: boolean;
  h1_skip1: boolean;
begin
  s := b.seq;
  if !st.started then
    -- rows "not started": the start range, never extended, exempt from the width rule
    st.started := true;
    st.count := 1;
    st.start := true;
    st.lo[0] := Wrap(s - START_WINDOW);
    if b.index = 0 then
      st.hi[0] := Wrap(s - 1);
      st.f := s;
      st.half := 1;
      kind := ACCEPT0;
    else
      st.hi[0] := s;
      st.f := Wrap(s + 1);
      st.half := 0;
      kind := DROPPED;
    endif;
    return;
  endif;

  f := st.f;
  d := Dist(s, f);
  h0_in := st.half = 0 & b.index = 0 & d = 0;
  h0_skip0 := st.half = 0 & b.index = 0 & d >= 1 & d <= SPAN;
  h0_skip1 := st.half = 0 & b.index = 1 & d <= SPAN - 1;
  h1_in := st.half = 1 & b.index = 1 & d = 0;
  h1_index0 := st.half = 1 & b.index = 0 & d <= SPAN;
  h1_skip1 := st.half = 1 & b.index = 1 & d >= 1 & d <= SPAN - 1;
  rows := 0;
  if h0_in then rows := rows + 1; endif;
  if h0_skip0 then rows := rows + 1; endif;
  if h0_skip1 then rows := rows + 1; endif;
  if h1_in then rows := rows + 1; endif;
  if h1_index0 then rows := rows + 1; endif;
  if h1_skip1 then rows := rows + 1; endif;
  assert rows <= 1 "two rows of the order step apply to one beat";

  if h0_in then
    st.half := 1;
    kind := ACCEPT0;
  elsif h0_skip0 then
    AddRange(st, f, Wrap(s - 1), restart);
    st.f := s;
    st.half := 1;
    order := true;
    kind := ACCEPT0;
  elsif h0_skip1 then
    AddRange(st, f, s, restart);
    st.f := Wrap(s + 1);
    st.half := 0;
    order := true;
    kind := DROPPED;
  elsif h1_in then
    st.f := Wrap(f + 1);
    st.half := 0;
    kind := ACCEPT1;
  elsif h1_index0 then
    if d >= 1 then
      AddRange(st, f, Wrap(s - 1), restart);
    endif;
    st.f := s;
    st.half := 1;
    order := true;
    kind := ACCEPT0;
  elsif h1_skip1 then
    AddRange(st, f, s, restart);
    st.f := Wrap(s + 1);
    st.half := 0;
    order := true;
    kind := DROPPED;
  else
    -- row "started, any other d"
    restart := true;
    kind := RESTARTED;
  endif;
end;

procedure ClearStream(var st: stream_t);
begin
  st.started := false;
  undefine st.f;
  st.half := 0;
  undefine st.poison;
  st.count := 0;
  st.start := false;
  undefine st.lo;
  undefine st.hi;
end;

-- one cycle of the matcher: order step, fate, then slide and expiry
procedure SpecCycle(var mt: matcher_t; b: beats_t; var o: outcome_t);
var
  pre: matcher_t;
  kind: array[side_t] of kind_t;
  beyond: array[side_t] of boolean;
  live: array[side_t] of boolean;
  tie: boolean;
  y: side_t;
  s: seq_t;
  r: region_t;
  high: seq_t;
  kept: count_t;
begin
  pre := mt;
  o.restart := false;
  o.tag := false;
  o.overrun := false;
  for x: side_t do
    o.order[x] := false;
    o.skipped[x] := false;
    o.write[x] := false;
    o.complete[x] := false;
    kind[x] := NO_BEAT;
  endfor;

  -- order step of each sub-stream
  for x: side_t do
    if b[x].valid then
      OrderStep(b[x], mt[x], kind[x], o.order[x], o.restart);
    endif;
  endfor;

  -- restart on any beat in region BEYOND, which never reaches the fate table
  for x: side_t do
    beyond[x] := false;
    if b[x].valid then
      beyond[x] := Region(pre[1 - x], b[x].seq) = BEYOND;
    endif;
    if beyond[x] then
      o.restart := true;
    endif;
  endfor;

  -- the index-1 beats that the poison and tag row does not drop
  for x: side_t do
    live[x] := false;
    if kind[x] = ACCEPT1 then
      live[x] := pre[x].poison = 0 & !b[x].tag;
    endif;
  endfor;
  tie := live[CELL] & live[ESTIMATE] & b[CELL].seq = b[ESTIMATE].seq;

  -- fate of each accepted beat, rows in order of precedence
  for x: side_t do
    y := 1 - x;
    if (kind[x] = ACCEPT0 | kind[x] = ACCEPT1) & !beyond[x] then
      s := b[x].seq;
      r := Region(pre[y], s);
      if kind[x] = ACCEPT0 then
        if b[x].tag then
          o.tag := true;
          mt[x].poison := 1;
        elsif r = FAR then
          o.overrun := true;
          mt[x].poison := 1;
        else
          o.write[x] := true;
          mt[x].poison := 0;
        endif;
      else
        if pre[x].poison = 1 | b[x].tag then
          if b[x].tag then
            o.tag := true;
          endif;
          AddRange(mt[x], s, s, o.restart);
        elsif tie then
          o.complete[x] := true;
        elsif r = DONE & Skipped(pre[y], s) then
          o.skipped[x] := true;
        elsif r = DONE then
          o.complete[x] := true;
        elsif r = AHEAD then
          o.write[x] := true;
        elsif r = FAR then
          o.overrun := true;
          AddRange(mt[x], s, s, o.restart);
        else
          error "no row of the fate table applies";
        endif;
      endif;
    endif;
  endfor;

  -- a restart drops every beat of the cycle and is the only flag
  if o.restart then
    for x: side_t do
      ClearStream(mt[x]);
      o.order[x] := false;
      o.skipped[x] := false;
      o.write[x] := false;
      o.complete[x] := false;
    endfor;
    o.tag := false;
    o.overrun := false;
    return;
  endif;

  -- slide the start range while the other sub-stream has not started
  for x: side_t do
    y := 1 - x;
    if !pre[y].started & mt[x].count > 0 & mt[x].start then
      high := Wrap(mt[x].f - LEAD - 1 + mt[x].half);
      if Later(high, mt[x].hi[0]) then
        mt[x].hi[0] := high;
        mt[x].lo[0] := Wrap(high - (START_WINDOW - 1));
      endif;
    endif;
  endfor;

  -- expire the ranges that the other sub-stream has passed by at most WINDOW numbers
  for x: side_t do
    y := 1 - x;
    if mt[y].started then
      kept := 0;
      for e: entry_t do
        if e < mt[x].count then
          if Dist(mt[y].f, Wrap(mt[x].hi[e] + 1)) >= WINDOW then
            mt[x].lo[kept] := mt[x].lo[e];
            mt[x].hi[kept] := mt[x].hi[e];
            kept := kept + 1;
          elsif e = 0 then
            mt[x].start := false;
          endif;
        endif;
      endfor;
      mt[x].count := kept;
    endif;
  endfor;

  -- forget what no rule reads
  for x: side_t do
    for e: entry_t do
      if e >= mt[x].count then
        undefine mt[x].lo[e];
        undefine mt[x].hi[e];
      endif;
    endfor;
    if mt[x].half = 0 then
      undefine mt[x].poison;
    endif;
  endfor;
end;

-- ghost state: SRAM slots

procedure ClearMemory();
begin
  undefine mem;
end;

-- forget the words that no completion can read any more
-- X's own index 0 of the half pair that X holds stays. Any other word of X at q is read only by Y's
-- completion of q, while Y has not passed q, with q in the DONE window of X and outside X's ranges.
-- A word that fails one of these is dead. Frontiers move only forward between restarts, so a read of a
-- forgotten word, which the checks report, could only follow a lap of the seq circle. Forgetting
-- therefore hides no fault. The window test keeps every word up to GHOST_WINDOW behind X, 2 x LEAD at
-- every size, even where the DONE window is narrower, so that the check of a dropped pair still sees a
-- pair that a too narrow window would drop.
procedure ForgetDead();
var
  q: seq_t;
  dead: boolean;
  y: side_t;
begin
  for x: side_t do
    y := 1 - x;
    for i: bit_t do
      for a: addr_t do
        if !isundefined(mem[x][i][a]) then
          q := mem[x][i][a];
          if !(i = 0 & m[x].f = q & m[x].half = 1) then
            dead := Dist(m[x].f, q) > GHOST_WINDOW | Skipped(m[x], q);
            if m[y].started then
              if Dist(m[y].f, q) >= 1 & Dist(m[y].f, q) < HALF_CIRCLE then
                dead := true;
              endif;
            endif;
            if dead then
              undefine mem[x][i][a];
            endif;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
end;

-- slot value v holds the half of pair s, written since the last restart
function HoldsPair(v: seq_t; s: seq_t): boolean;
begin
  if isundefined(v) then
    return false;
  endif;
  return v = s;
end;

-- turn the matcher and the SRAM slots by -r
procedure TurnMatcher(r: seq_t);
var
  old: memory_t;
  q: seq_t;
begin
  for x: side_t do
    if m[x].started then
      m[x].f := Dist(m[x].f, r);
      for e: entry_t do
        if e < m[x].count then
          m[x].lo[e] := Dist(m[x].lo[e], r);
          m[x].hi[e] := Dist(m[x].hi[e], r);
        endif;
      endfor;
    endif;
  endfor;
  old := mem;
  undefine mem;
  for x: side_t do
    for i: bit_t do
      for a: addr_t do
        if !isundefined(old[x][i][a]) then
          q := Dist(old[x][i][a], r);
          mem[x][i][Address(q)] := q;
        endif;
      endfor;
    endfor;
  endfor;
  if keep then
    for x: side_t do
      next_pair[x] := Dist(next_pair[x], r);
    endfor;
    if !isundefined(dirty_below) then
      dirty_below := Dist(dirty_below, r);
    endif;
  endif;
end;

-- the sub-streams as swapped, for the mirror image of a state: the rules treat C and E alike when no
-- beat carries a bad tag
procedure SwapMatcher();
var
  st: stream_t;
  side: array[bit_t] of array[addr_t] of seq_t;
  q: seq_t;
  h: bit_t;
begin
  st := m[CELL];
  m[CELL] := m[ESTIMATE];
  m[ESTIMATE] := st;
  side := mem[CELL];
  mem[CELL] := mem[ESTIMATE];
  mem[ESTIMATE] := side;
  if keep then
    q := next_pair[CELL];
    next_pair[CELL] := next_pair[ESTIMATE];
    next_pair[ESTIMATE] := q;
    h := next_half[CELL];
    next_half[CELL] := next_half[ESTIMATE];
    next_half[ESTIMATE] := h;
  endif;
end;

-- The orientation of a state: true when its mirror image, turned so that the cells' frontier is 0, is
-- the one to store. The sub-stream that has started, or the one from which the other's frontier is
-- nearer ahead, becomes C; ties go by half, count and the start flag. A tie on all of them keeps the
-- state as it is, which only stores a state twice.
function Mirror(): boolean;
var
  ahead: seq_t;
  behind: seq_t;
begin
  if m[CELL].started != m[ESTIMATE].started then
    return m[ESTIMATE].started;
  endif;
  if m[CELL].started then
    ahead := Dist(m[ESTIMATE].f, m[CELL].f);
    behind := Dist(m[CELL].f, m[ESTIMATE].f);
  elsif keep then
    ahead := Dist(next_pair[ESTIMATE], next_pair[CELL]);
    behind := Dist(next_pair[CELL], next_pair[ESTIMATE]);
  else
    ahead := 0;
    behind := 0;
  endif;
  if ahead != behind then
    return behind < ahead;
  endif;
  if m[CELL].half != m[ESTIMATE].half then
    return m[ESTIMATE].half < m[CELL].half;
  endif;
  if m[CELL].count != m[ESTIMATE].count then
    return m[ESTIMATE].count < m[CELL].count;
  endif;
  if m[CELL].start != m[ESTIMATE].start then
    return m[CELL].start;
  endif;
  return false;
end;

-- ghost state: the contract

-- the later of two numbers that lie less than half the circle apart
function LaterOf(a: seq_t; b: seq_t): seq_t;
begin
  if Dist(a, b) < HALF_CIRCLE then
    return a;
  else
    return b;
  endif;
end;

-- the contract's next beat of sub-stream x may be sent: its pair is at most LEAD - 1 past the other
-- sub-stream's next pair, as the state stands before the cycle
function MaySend(x: side_t): boolean;
var
  lead: seq_t;
begin
  lead := Dist(next_pair[x], next_pair[1 - x]);
  return lead <= LEAD - 1 | lead >= SEQS - LEAD;
end;

procedure ForgetContract();
begin
  keep := false;
  undefine next_pair;
  undefine next_half;
  undefine dirty_below;
end;

-- forget dirty_below once no pair with a beat before the last reset is left
procedure UpdateDirty();
begin
  if !isundefined(dirty_below) then
    if Dist(next_pair[CELL], dirty_below) < HALF_CIRCLE & Dist(next_pair[ESTIMATE], dirty_below) < HALF_CIRCLE then
      undefine dirty_below;
    endif;
  endif;
end;

-- after a reset, the pairs below the later of the two next pairs had a beat before it
procedure ResetContract();
begin
  if keep then
    dirty_below := LaterOf(Wrap(next_pair[CELL] + next_half[CELL]), Wrap(next_pair[ESTIMATE] + next_half[ESTIMATE]));
    UpdateDirty();
  endif;
end;

-- The checks of a cycle whose beats kept the contract: the pair that the beats complete, and only that
-- pair, completes, with no flag. After a reset, a pair that had a beat before the reset does not
-- complete and may be flagged SKIPPED. Then the contract moves on.
procedure CheckContract(b: beats_t; o: outcome_t);
var
  expected: boolean;
  clean: boolean;
  completing: boolean;
  p: seq_t;
  y: side_t;
begin
  expected := false;
  for x: side_t do
    y := 1 - x;
    if b[x].valid & b[x].index = 1 then
      -- the other sub-stream sent its index 1 before this cycle, or sends it now
      if (Dist(next_pair[y], b[x].seq) >= 1 & Dist(next_pair[y], b[x].seq) < HALF_CIRCLE)
         | (b[y].valid & b[y].index = 1 & b[y].seq = b[x].seq) then
        expected := true;
        p := b[x].seq;
      endif;
    endif;
  endfor;
  clean := true;
  if expected & !isundefined(dirty_below) then
    clean := Dist(p, dirty_below) < HALF_CIRCLE;
  endif;
  completing := o.complete[CELL] | o.complete[ESTIMATE];
  if expected & clean then
    assert completing "a pair of a stream that keeps the contract is lost";
    for x: side_t do
      if o.complete[x] then
        assert b[x].seq = p "a stream that keeps the contract completes another pair";
      endif;
    endfor;
  else
    assert !completing "a pair completes before its later beat, or with a beat from before a reset";
  endif;
  assert !o.restart "RESTART on a stream that keeps the contract";
  assert !o.order[CELL] & !o.order[ESTIMATE] "an order flag on a stream that keeps the contract";
  assert !o.overrun "OVERRUN on a stream that keeps the contract";
  assert !o.tag "TAG on a stream that keeps the contract";
  for x: side_t do
    if o.skipped[x] then
      assert !isundefined(dirty_below) "SKIPPED on a stream that keeps the contract, with no reset";
      assert Dist(b[x].seq, dirty_below) >= HALF_CIRCLE "SKIPPED for a pair sent wholly after a reset";
    endif;
  endfor;

  -- move the contract on
  for x: side_t do
    if b[x].valid then
      if b[x].index = 0 then
        next_half[x] := 1;
      else
        next_pair[x] := Wrap(next_pair[x] + 1);
        next_half[x] := 0;
      endif;
    endif;
  endfor;
  UpdateDirty();
end;

-- the environment's beats

function NoBeat(): beat_t;
var
  b: beat_t;
begin
  b.valid := false;
  undefine b.index;
  undefine b.seq;
  undefine b.tag;
  return b;
end;

-- the contract's next beat of sub-stream x
function Next(x: side_t): beat_t;
var
  b: beat_t;
begin
  b.valid := true;
  b.index := next_half[x];
  b.seq := next_pair[x];
  b.tag := false;
  return b;
end;

-- Beats outside the contract, encoded as small numbers, code 0 no beat
-- A started sub-stream's beat is given by its distance d from the frontier, up to the last distance that
-- the order step does not restart: SPAN for index 0 and SPAN - 1 for index 1. Every cycle that restarts
-- leaves the same state whatever its beats, so one rule with one beat that restarts stands for all. A
-- sub-stream that has not started may start at any seq. No beat carries a bad channel tag.
--   started:      1 + d for index 0, then SPAN + 2 + d for index 1
--   not started:  1 + seq for index 0, then SEQS + 1 + seq for index 1
const
  NEAR: 2 * SPAN + 1;
  ANY: 2 * SEQS;

function Decode(x: side_t; k: code_t): beat_t;
var
  b: beat_t;
  n: code_t;
begin
  if k = 0 then
    return NoBeat();
  endif;
  b.valid := true;
  b.tag := false;
  n := k - 1;
  if m[x].started then
    if n <= SPAN then
      b.index := 0;
      b.seq := Wrap(m[x].f + n);
    else
      b.index := 1;
      b.seq := Wrap(m[x].f + n - (SPAN + 1));
    endif;
  else
    b.index := n / SEQS;
    b.seq := n % SEQS;
  endif;
  return b;
end;
-- END SHARED PROCEDURES

-- Store one state for all that differ only by a turn of the seq circle or by swapping C and E: choose
-- the orientation, then turn every seq so that the cells' frontier is 0.
procedure Normalise();
begin
  if Mirror() then
    SwapMatcher();
  endif;
  if m[CELL].started then
    TurnMatcher(m[CELL].f);
  elsif m[ESTIMATE].started then
    TurnMatcher(m[ESTIMATE].f);
  elsif keep then
    TurnMatcher(next_pair[CELL]);
  endif;
end;

procedure PowerUp();
begin
  for x: side_t do
    ClearStream(m[x]);
  endfor;
  ClearMemory();
  completed_last := false;
end;

-- Reachability probes: make model-reach sets PROBE to n, and expects the assertion "probe n" to fail,
-- which shows that the case is reached. With PROBE = 0 they are off.
const
  PROBE: 0;

procedure Probes(pre: matcher_t; b: beats_t; o: outcome_t; contract: boolean);
begin
  for x: side_t do
    -- 1: a tie completes a pair
    assert !(PROBE = 1 & o.complete[CELL] & o.complete[ESTIMATE]) "probe 1";
    -- 2: a completion is dropped as SKIPPED
    assert !(PROBE = 2 & o.skipped[x]) "probe 2";
    -- 3: a beat overruns
    assert !(PROBE = 3 & o.overrun) "probe 3";
    -- 4: a restart while a sub-stream holds RANGES live ranges
    assert !(PROBE = 4 & o.restart & pre[x].count = RANGES) "probe 4";
    -- 5: two live ranges of one sub-stream, neither the start range
    assert !(PROBE = 5 & m[x].count = 2 & !m[x].start) "probe 5";
    -- 6: the start range slides
    if PROBE = 6 & !o.restart & pre[x].start & m[x].start then
      assert m[x].hi[0] = pre[x].hi[0] "probe 6";
    endif;
    -- 7: a range expires while another stays
    assert !(PROBE = 7 & !o.restart & pre[x].count = 2 & m[x].count = 1) "probe 7";
    -- 8: a stream that keeps the contract sends a beat at the full lead in the cycle that completes the
    -- other sub-stream's oldest pair
    assert !(PROBE = 8 & keep & contract & b[x].valid & b[1 - x].valid & o.complete[1 - x]
             & Dist(b[x].seq, b[1 - x].seq) = LEAD - 1) "probe 8";
    -- 9: a stream that keeps the contract sees SKIPPED after a reset
    assert !(PROBE = 9 & keep & contract & o.skipped[x]) "probe 9";
    -- 10: a completion dropped inside a start range that has slid
    assert !(PROBE = 10 & o.skipped[x] & pre[1 - x].start
             & Dist(pre[1 - x].hi[0], pre[1 - x].lo[0]) = START_WINDOW - 1
             & Dist(pre[1 - x].f, pre[1 - x].hi[0]) = LEAD + 1 - pre[1 - x].half) "probe 10";
    -- 11: a beat in region BEYOND at a distance that the order step accepts (BEYOND_RESTART = 1 only)
    if PROBE = 11 & b[x].valid & pre[x].started then
      assert !(Region(pre[1 - x], b[x].seq) = BEYOND & Dist(b[x].seq, pre[x].f) <= SPAN - b[x].index) "probe 11";
    endif;
  endfor;
end;

-- one clock cycle with the given beats; contract says that they are the contract's next beats
procedure Cycle(b: beats_t; contract: boolean);
var
  o: outcome_t;
  s: seq_t;
  a: addr_t;
  completing: boolean;
  pre: matcher_t;
begin
  pre := m;
  SpecCycle(m, b, o);
  if PROBE != 0 then
    Probes(pre, b, o, contract);
  endif;

  -- a completion uses both halves of its own seq, each written since the last restart
  completing := o.complete[CELL] | o.complete[ESTIMATE];
  if completing then
    if o.complete[CELL] then
      s := b[CELL].seq;
    else
      s := b[ESTIMATE].seq;
    endif;
    a := Address(s);
    assert !(o.complete[CELL] & o.complete[ESTIMATE]) | b[CELL].seq = b[ESTIMATE].seq "a tie of two seqs";
    assert HoldsPair(mem[CELL][0][a], s) "a completion uses a cell 0 of another pair, or one not written since the restart";
    assert HoldsPair(mem[ESTIMATE][0][a], s) "a completion uses a carrier 0 of another pair, or one not written since the restart";
    assert o.complete[CELL] | HoldsPair(mem[CELL][1][a], s) "a completion uses a cell 1 of another pair, or one not written since the restart";
    assert o.complete[ESTIMATE] | HoldsPair(mem[ESTIMATE][1][a], s) "a completion uses a carrier 1 of another pair, or one not written since the restart";

    -- completions are at least two cycles apart, so each pair has cmb_ to itself for two cycles
    assert !completed_last "completions in consecutive cycles";

    -- no address is written and read on one edge
    for x: side_t do
      if o.write[x] then
        assert Address(b[x].seq) != a "an SRAM address written and read on one edge";
      endif;
    endfor;
  endif;
  completed_last := completing;

  -- no pair is dropped whose other three halves are all in the SRAMs: the index 1 that the order step
  -- accepts, with no poison or bad tag, completes then
  if !o.restart then
    for x: side_t do
      if b[x].valid & b[x].index = 1 & pre[x].half = 1 then
        s := b[x].seq;
        a := Address(s);
        if s = pre[x].f & pre[x].poison = 0 & !b[x].tag
           & HoldsPair(mem[x][0][a], s) & HoldsPair(mem[1 - x][0][a], s) & HoldsPair(mem[1 - x][1][a], s) then
          assert o.complete[x] "a pair whose halves are all stored is dropped";
        endif;
      endif;
    endfor;
  endif;

  if keep & contract then
    CheckContract(b, o);
  else
    ForgetContract();
  endif;

  -- the SRAM slots: a restart drops the cycle's beats and makes every word stale
  if o.restart then
    ClearMemory();
  else
    for x: side_t do
      if o.write[x] then
        mem[x][b[x].index][Address(b[x].seq)] := b[x].seq;
      endif;
    endfor;
    ForgetDead();
  endif;

  Normalise();
end;

-- the core reset clears the matcher and every pipeline; the SRAMs keep their words, which are now stale,
-- and the estimator goes on with the contract
procedure CoreReset();
begin
  PowerUp();
  ResetContract();
  Normalise();
end;

-- BEGIN SHARED RULES

-- start states: both sub-streams about to send, within the lead, right after a reset
-- lead is the estimates' next pair minus the cells', plus LEAD. A sub-stream at the far end of the lead
-- has not sent the index 0 of its next pair.
ruleset lead: 0..2*LEAD; cell_half: bit_t; estimate_half: bit_t do
  startstate "contract"
    PowerUp();
    keep := true;
    next_pair[CELL] := 0;
    next_pair[ESTIMATE] := Wrap(lead - LEAD);
    next_half[CELL] := cell_half;
    next_half[ESTIMATE] := estimate_half;
    if lead = 0 then
      next_half[CELL] := 0;
    endif;
    if lead = 2 * LEAD then
      next_half[ESTIMATE] := 0;
    endif;
    ResetContract();
    Normalise();
  endstartstate;
endruleset;

-- beats that keep the contract: none, either sub-stream's next beat, or both

rule "contract: no beat"
  keep
==>
var
  b: beats_t;
begin
  b[CELL] := NoBeat();
  b[ESTIMATE] := NoBeat();
  Cycle(b, true);
endrule;

ruleset x: side_t do
  rule "contract: one sub-stream"
    keep & MaySend(x)
  ==>
  var
    b: beats_t;
  begin
    b[x] := Next(x);
    b[1 - x] := NoBeat();
    Cycle(b, true);
  endrule;
endruleset;

rule "contract: both sub-streams"
  keep & MaySend(CELL) & MaySend(ESTIMATE)
==>
var
  b: beats_t;
begin
  b[CELL] := Next(CELL);
  b[ESTIMATE] := Next(ESTIMATE);
  Cycle(b, true);
endrule;

rule "core reset"
  true
==>
begin
  CoreReset();
endrule;

-- beats outside the contract, by which sub-streams have started
-- Outside the contract, the core reset leaves the same state as a beat that restarts.

ruleset x: side_t do
  rule "a beat that restarts"
    keep & m[x].started
  ==>
  var
    b: beats_t;
  begin
    b[x] := NoBeat();
    b[x].valid := true;
    b[x].index := 0;
    b[x].seq := Wrap(m[x].f + LEAD);
    b[x].tag := false;
    b[1 - x] := NoBeat();
    Cycle(b, false);
  endrule;
endruleset;

procedure AnyBeats(cell: code_t; estimate: code_t);
var
  b: beats_t;
begin
  b[CELL] := Decode(CELL, cell);
  b[ESTIMATE] := Decode(ESTIMATE, estimate);
  Cycle(b, false);
end;

ruleset cell: 0..NEAR; estimate: 0..NEAR do
  rule "any beats, both started"
    m[CELL].started & m[ESTIMATE].started & (cell != 0 | estimate != 0)
  ==>
  begin
    AnyBeats(cell, estimate);
  endrule;
endruleset;

ruleset cell: 0..ANY; estimate: 0..NEAR do
  rule "any beats, cells not started"
    !m[CELL].started & m[ESTIMATE].started & (cell != 0 | estimate != 0)
  ==>
  begin
    AnyBeats(cell, estimate);
  endrule;
endruleset;

ruleset cell: 0..NEAR; estimate: 0..ANY do
  rule "any beats, estimates not started"
    m[CELL].started & !m[ESTIMATE].started & (cell != 0 | estimate != 0)
  ==>
  begin
    AnyBeats(cell, estimate);
  endrule;
endruleset;

-- With neither started, a turn of the circle puts the cell beat, or else the estimate beat, at seq 0.
-- Cell 1 is index 0 at seq 0, cell 2 index 1 at seq 0.
ruleset cell: 0..2; estimate: 0..ANY do
  rule "any beats, neither started"
    !m[CELL].started & !m[ESTIMATE].started & (cell != 0 | estimate != 0)
    & (cell != 0 | estimate = 1 | estimate = SEQS + 1)
  ==>
  begin
    if cell = 2 then
      AnyBeats(SEQS + 1, estimate);
    else
      AnyBeats(cell, estimate);
    endif;
  endrule;
endruleset;
-- END SHARED RULES
