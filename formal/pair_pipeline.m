-- Pair buffer pipeline: pb_match and pb_store cycle by cycle
--
-- Model B of the model check of the pair buffer's ordering rules (the specification, section Model check
-- of the ordering rules). One rule firing is one clock cycle k+1 with the beats in the input registers,
-- and the edge k+2 that ends it. It holds:
--
-- * pb_match as the RTL computes it, signal by signal, with its registers: started, frontier, half,
--   poison, the range count, the start range flag and the range table. The register copies that the RTL
--   keeps for fanout (started_range, the expiry valids) always load the same values and are one here.
-- * The SRAM ports of pb_store: the write and the read issued at edge k+2, the read data at the macro
--   outputs until edge k+3, and the capture flops loaded at edge k+3.
-- * The completion register of cmb_datapath (read_seq and the own-half selects, loaded at edge k+2 on a
--   completion), the assembly of the pair in cycle k+3 from the capture flops and the completing beat's
--   own half, and the stored seq check.
--
-- The pipeline has no stall. Its only bypass is the completing beat's own half, which the specification
-- states. The combiner from edge k+4 on is a fixed delay that takes one pair every two cycles, and is
-- left out: a completion while the completion register still holds the pair before is an error.
--
-- Each cycle the specification's tables (the same text as in pair_beats.m) decide the same beats from
-- the same state, and the two must agree in every output and every register.
--
-- The text between the BEGIN and END SHARED markers is the same in pair_beats.m, and make model checks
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
  -- the registers of pb_match: started, frontier (f), half, poison, range_count (count), start_kept
  -- (start), range_low (lo) and range_high (hi)
  m: matcher_t;

  -- ghost: the seq whose half each SRAM slot holds
  -- Undefined when the slot was not written since the last restart or reset, or when no completion can
  -- read it any more (ForgetDead).
  mem: memory_t;

  -- pb_store and cmb_datapath
  -- read_valid is the read issued at edge k+2, sram_out the ghost of the read data at the macro outputs
  -- (the index-1 halves that the own half replaces are left undefined), capture_valid and captured the
  -- capture flops of edge k+3, read_seq and own the completion register. Data registers are undefined
  -- while no valid bit covers them.
  read_valid: boolean;
  sram_out: memory_slot_t;
  capture_valid: boolean;
  captured: memory_slot_t;
  read_seq: seq_t;
  own: array[side_t] of boolean;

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

-- pb_match as the RTL computes it
-- Signals carry the RTL's names. A signal that the RTL computes but uses only under a mask is left
-- undefined where the mask is off (local variables start undefined), so that a use outside the mask
-- would stop the check; the model computes skipped and the slide values only under their masks. The bit
-- tests of the RTL are written as the comparisons that they make, at the scaled sizes. The second column
-- gives them with the 1024-pair patch applied (make model-pb1024):
--   512 pairs                  1024 pairs                    model
--   lead[11:10] = 2'b11        lead[11] & (lead[10:9] != 0)  lead >= SEQS - WINDOW
--   lead[11:9] = 0             lead[11:10] = 0               lead < LEAD
--   none                       lead[11:9] = 3 or 4           lead >= WINDOW & lead < SEQS - WINDOW
--   distance <= 511, <= 510    distance <= 1023, <= 1022     distance <= SPAN, <= SPAN - 1
--   extended_span >= 511, 512  extended_span >= 1023, 1024   extended_span >= SPAN, >= SPAN + 1
--   range_count[2]             range_count[2]                count = RANGES
--   slide_step[11]             slide_step[11]                slide_step >= HALF_CIRCLE
--   seq - 512, seq - 1535      seq - 1024, seq - 2559        seq - LEAD, seq - (LEAD + START_WINDOW - 1)
--   a difference < 1024        a difference < 1536           a difference < WINDOW
-- The start range's low end, seq[5:0] with seq[11:6] - 16 (1024 pairs: - 24), is seq - START_WINDOW.
-- passed, passed_new and passed_slide each test the high end that the entry has after the add and the
-- slide, so the model tests entry_high once.
procedure RtlCycle(var mt: matcher_t; b: beats_t; var o: outcome_t);
var
  distance: array[side_t] of seq_t;
  in_order: array[side_t] of boolean;
  near_first: array[side_t] of boolean;
  near_second: array[side_t] of boolean;
  accept_second: array[side_t] of boolean;
  order_error: array[side_t] of boolean;
  order_range: array[side_t] of boolean;
  order_restart: array[side_t] of boolean;
  frontier_next: array[side_t] of seq_t;
  lead: array[side_t] of seq_t;
  region_done: array[side_t] of boolean;
  region_ahead: array[side_t] of boolean;
  region_far: array[side_t] of boolean;
  region_beyond: array[side_t] of boolean;
  beyond_restart: array[side_t] of boolean;
  skipped: array[side_t] of boolean;
  drop_pair: array[side_t] of boolean;
  tie: array[side_t] of boolean;
  complete: array[side_t] of boolean;
  write_half: array[side_t] of boolean;
  overrun_event: array[side_t] of boolean;
  skipped_event: array[side_t] of boolean;
  poison_next: array[side_t] of bit_t;
  range_add: array[side_t] of boolean;
  new_low: array[side_t] of seq_t;
  new_high: array[side_t] of seq_t;
  range_last: array[side_t] of entry_t;
  extend: array[side_t] of boolean;
  too_wide: array[side_t] of boolean;
  range_restart: array[side_t] of boolean;
  slide_high: array[side_t] of seq_t;
  slide_low: array[side_t] of seq_t;
  slide_step: seq_t;
  slide: array[side_t] of boolean;
  entry_write: array[side_t] of array[entry_t] of boolean;
  entry_live: array[side_t] of array[entry_t] of boolean;
  entry_keep: array[side_t] of array[entry_t] of boolean;
  entry_low: array[side_t] of array[entry_t] of seq_t;
  entry_high: array[side_t] of array[entry_t] of seq_t;
  passed: boolean;
  started_next: array[side_t] of boolean;
  frontier_after: array[side_t] of seq_t;
  kept_count: count_t;
  restart: boolean;
  y: side_t;
  valid: boolean;
  started: boolean;
  index: bit_t;
  seq: seq_t;
begin
  for x: side_t do
    y := 1 - x;
    valid := b[x].valid;
    started := mt[x].started;
    if valid then
      index := b[x].index;
      seq := b[x].seq;
    else
      undefine index;
      undefine seq;
    endif;

    -- measure the beat against the frontier
    if valid & started then
      distance[x] := Dist(seq, mt[x].f);
      in_order[x] := distance[x] = 0;
      near_first[x] := distance[x] <= SPAN;
      near_second[x] := distance[x] <= SPAN - 1;
    endif;

    -- take the order step
    accept_second[x] := valid & index = 1 & mt[x].half = 1 & in_order[x];
    order_restart[x] := false;
    if valid & started then
      if index = 1 then
        order_error[x] := !(mt[x].half = 1 & in_order[x]);
        order_range[x] := !(mt[x].half = 1 & in_order[x]);
        order_restart[x] := order_range[x] & !near_second[x];
      else
        order_error[x] := mt[x].half = 1 | !in_order[x];
        order_range[x] := !in_order[x];
        order_restart[x] := !near_first[x];
      endif;
    endif;
    if valid then
      frontier_next[x] := Wrap(seq + index);
    endif;

    -- place the beat against the other sub-stream
    if valid then
      if mt[y].started then
        lead[x] := Dist(seq, mt[y].f);
        region_done[x] := lead[x] >= SEQS - WINDOW;
        region_ahead[x] := lead[x] < LEAD;
        region_beyond[x] := BEYOND_RESTART = 1 & lead[x] >= WINDOW & lead[x] < SEQS - WINDOW;
      else
        region_done[x] := false;
        region_ahead[x] := true;
        region_beyond[x] := false;
      endif;
      region_far[x] := !region_done[x] & !region_ahead[x];
    endif;

    -- restart on a beat beyond the overrun region
    beyond_restart[x] := false;
    if valid then
      beyond_restart[x] := region_beyond[x];
    endif;

    -- look the beat up in the other sub-stream's skipped ranges, read only under accept_second
    -- poison is read only with half set, so drop_pair only for an accepted index 1
    if accept_second[x] then
      skipped[x] := false;
      for r: entry_t do
        if r < mt[y].count then
          if Dist(seq, mt[y].lo[r]) <= Dist(mt[y].hi[r], mt[y].lo[r]) then
            skipped[x] := true;
          endif;
        endif;
      endfor;
      drop_pair[x] := mt[x].poison = 1 | b[x].tag;
    endif;
  endfor;

  for x: side_t do
    y := 1 - x;
    -- tie, read only under accept_second[x] & !drop_pair[x]
    if accept_second[x] then
      if !drop_pair[x] then
        tie[x] := accept_second[y];
        if tie[x] then
          tie[x] := !drop_pair[y] & mt[x].f = mt[y].f;
        endif;
      endif;
    endif;
    if b[x].valid then
      if b[x].tag | region_far[x] then
        poison_next[x] := 1;
      else
        poison_next[x] := 0;
      endif;
    endif;

    -- form the range that this beat adds
    range_add[x] := false;
    if b[x].valid then
      if !mt[x].started then
        range_add[x] := true;
      elsif order_range[x] then
        range_add[x] := true;
      elsif accept_second[x] then
        range_add[x] := drop_pair[x] | region_far[x];
      endif;
    endif;
    if range_add[x] then
      if mt[x].started then
        new_low[x] := mt[x].f;
      else
        new_low[x] := Wrap(b[x].seq - START_WINDOW);
      endif;
      new_high[x] := Wrap(frontier_next[x] - 1);
    endif;

    -- extend the last range or append a new one; the start range is never extended
    extend[x] := false;
    if mt[x].count != 0 then
      range_last[x] := mt[x].count - 1;
      if !(range_last[x] = 0 & mt[x].start) then
        extend[x] := mt[x].f = Wrap(mt[x].hi[range_last[x]] + 1);
      endif;
    endif;
    if range_add[x] & extend[x] then
      if b[x].index = 1 then
        too_wide[x] := Dist(b[x].seq, mt[x].lo[range_last[x]]) >= SPAN;
      else
        too_wide[x] := Dist(b[x].seq, mt[x].lo[range_last[x]]) >= SPAN + 1;
      endif;
    endif;
    range_restart[x] := false;
    if range_add[x] then
      if extend[x] then
        range_restart[x] := too_wide[x];
      else
        range_restart[x] := mt[x].count = RANGES;
      endif;
    endif;

    -- slide the start range while the other sub-stream has not started
    slide[x] := false;
    if b[x].valid & !mt[y].started & mt[x].start then
      slide_high[x] := Wrap(b[x].seq - LEAD);
      slide_low[x] := Wrap(b[x].seq - (LEAD + START_WINDOW - 1));
      slide_step := Dist(slide_high[x], mt[x].hi[0]);
      slide[x] := slide_step != 0 & slide_step < HALF_CIRCLE;
    endif;

    -- the entries after the add and the slide
    for r: entry_t do
      entry_write[x][r] := false;
      if range_add[x] then
        if extend[x] then
          entry_write[x][r] := range_last[x] = r;
        else
          entry_write[x][r] := mt[x].count = r;
        endif;
      endif;
      entry_live[x][r] := r < mt[x].count | entry_write[x][r];
      if entry_live[x][r] then
        if r = 0 & slide[x] then
          entry_low[x][r] := slide_low[x];
          entry_high[x][r] := slide_high[x];
        else
          if entry_write[x][r] & !extend[x] then
            entry_low[x][r] := new_low[x];
          else
            entry_low[x][r] := mt[x].lo[r];
          endif;
          if entry_write[x][r] then
            entry_high[x][r] := new_high[x];
          else
            entry_high[x][r] := mt[x].hi[r];
          endif;
        endif;
      endif;
    endfor;

    started_next[x] := mt[x].started | b[x].valid;
    if b[x].valid then
      frontier_after[x] := frontier_next[x];
    elsif mt[x].started then
      frontier_after[x] := mt[x].f;
    endif;
  endfor;

  restart := order_restart[CELL] | order_restart[ESTIMATE] | range_restart[CELL] | range_restart[ESTIMATE]
             | beyond_restart[CELL] | beyond_restart[ESTIMATE];

  -- drop the ranges that the other sub-stream passes in this cycle
  -- passed_new, passed_slide and passed all test the entry's high end after the cycle.
  for x: side_t do
    y := 1 - x;
    for r: entry_t do
      entry_keep[x][r] := entry_live[x][r];
      if entry_keep[x][r] & started_next[y] then
        passed := Dist(frontier_after[y], Wrap(entry_high[x][r] + 1)) < WINDOW;
        entry_keep[x][r] := !passed;
      endif;
    endfor;
  endfor;

  -- apply the completion rules
  for x: side_t do
    y := 1 - x;
    complete[x] := false;
    write_half[x] := false;
    overrun_event[x] := false;
    skipped_event[x] := false;
    if b[x].valid then
      if b[x].index = 1 then
        if accept_second[x] then
          if !drop_pair[x] then
            complete[x] := (tie[x] | region_done[x] & !skipped[x]) & !restart;
            write_half[x] := !tie[x] & region_ahead[x] & !restart;
            overrun_event[x] := region_far[x];
            skipped_event[x] := region_done[x] & skipped[x];
          endif;
        endif;
      else
        write_half[x] := !b[x].tag & !region_far[x] & !restart;
        overrun_event[x] := !b[x].tag & region_far[x];
      endif;
    endif;
  endfor;

  -- report the events; a restart hides every other event of its cycle
  o.restart := restart;
  o.tag := b[CELL].valid & !restart;
  if o.tag then
    o.tag := b[CELL].tag & (b[CELL].index = 0 | accept_second[CELL]);
  endif;
  o.overrun := (overrun_event[CELL] | overrun_event[ESTIMATE]) & !restart;
  for x: side_t do
    o.order[x] := b[x].valid & mt[x].started & !restart;
    if o.order[x] then
      o.order[x] := order_error[x];
    endif;
    o.skipped[x] := skipped_event[x] & !restart;
    o.write[x] := write_half[x];
    o.complete[x] := complete[x];
  endfor;

  -- update the registers
  for x: side_t do
    if restart then
      mt[x].started := false;
      undefine mt[x].f;
      mt[x].half := 0;
      undefine mt[x].poison;
      mt[x].count := 0;
      mt[x].start := false;
      undefine mt[x].lo;
      undefine mt[x].hi;
    else
      -- close the gaps that the dropped ranges leave
      kept_count := 0;
      for r: entry_t do
        if entry_keep[x][r] then
          mt[x].lo[kept_count] := entry_low[x][r];
          mt[x].hi[kept_count] := entry_high[x][r];
          kept_count := kept_count + 1;
        endif;
      endfor;
      for r: entry_t do
        if r >= kept_count then
          undefine mt[x].lo[r];
          undefine mt[x].hi[r];
        endif;
      endfor;
      mt[x].start := (mt[x].started & mt[x].start | !mt[x].started & b[x].valid) & entry_keep[x][0];
      mt[x].count := kept_count;
      if b[x].valid then
        mt[x].started := true;
        mt[x].f := frontier_next[x];
        mt[x].half := 1 - b[x].index;
        if b[x].index = 0 then
          mt[x].poison := poison_next[x];
        endif;
      endif;
      if mt[x].half = 0 then
        undefine mt[x].poison;
      endif;
    endif;
  endfor;
end;

-- the two matchers agree in an output and a register
function SameStream(a: stream_t; b: stream_t): boolean;
begin
  if a.started != b.started | a.half != b.half | a.count != b.count | a.start != b.start then
    return false;
  endif;
  if a.started then
    if a.f != b.f then
      return false;
    endif;
  endif;
  if a.half = 1 then
    if a.poison != b.poison then
      return false;
    endif;
  endif;
  for e: entry_t do
    if e < a.count then
      if a.lo[e] != b.lo[e] | a.hi[e] != b.hi[e] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function SameOutcome(a: outcome_t; b: outcome_t): boolean;
begin
  if a.restart != b.restart | a.tag != b.tag | a.overrun != b.overrun then
    return false;
  endif;
  for x: side_t do
    if a.order[x] != b.order[x] | a.skipped[x] != b.skipped[x] | a.write[x] != b.write[x] | a.complete[x] != b.complete[x] then
      return false;
    endif;
  endfor;
  return true;
end;

-- turn every seq by -r, so that states that differ only by a turn of the seq circle are stored once
procedure Turn(r: seq_t);
begin
  TurnMatcher(r);
  if read_valid | capture_valid then
    read_seq := Dist(read_seq, r);
  endif;
  for x: side_t do
    for i: bit_t do
      if !isundefined(sram_out[x][i]) then
        sram_out[x][i] := Dist(sram_out[x][i], r);
      endif;
      if !isundefined(captured[x][i]) then
        captured[x][i] := Dist(captured[x][i], r);
      endif;
    endfor;
  endfor;
end;

-- Store one state for all that differ only by a turn of the seq circle or by swapping C and E: choose
-- the orientation, then turn every seq so that the cells' frontier is 0.
procedure Normalise();
var
  held: boolean;
  halves: array[bit_t] of seq_t;
begin
  if Mirror() then
    SwapMatcher();
    if read_valid | capture_valid then
      held := own[CELL];
      own[CELL] := own[ESTIMATE];
      own[ESTIMATE] := held;
    endif;
    halves := sram_out[CELL];
    sram_out[CELL] := sram_out[ESTIMATE];
    sram_out[ESTIMATE] := halves;
    halves := captured[CELL];
    captured[CELL] := captured[ESTIMATE];
    captured[ESTIMATE] := halves;
  endif;
  if m[CELL].started then
    Turn(m[CELL].f);
  elsif m[ESTIMATE].started then
    Turn(m[ESTIMATE].f);
  elsif keep then
    Turn(next_pair[CELL]);
  elsif read_valid | capture_valid then
    Turn(read_seq);
  endif;
end;

-- the core reset clears every valid bit and the order state; data registers keep stale values, which
-- no valid bit marks
procedure ClearPipeline();
begin
  for x: side_t do
    ClearStream(m[x]);
  endfor;
  ClearMemory();
  read_valid := false;
  capture_valid := false;
  undefine sram_out;
  undefine captured;
  undefine read_seq;
  undefine own;
end;

procedure PowerUp();
begin
  ClearPipeline();
end;

-- Reachability probes: make model-reach sets PROBE to n, and expects the assertion "probe n" to fail,
-- which shows that the case is reached. With PROBE = 0 they are off.
const
  PROBE: 0;

-- one clock cycle with the given beats in the input registers, and the edge that ends it; contract says
-- that they are the contract's next beats
procedure Cycle(b: beats_t; contract: boolean);
var
  o: outcome_t;
  so: outcome_t;
  sm: matcher_t;
  pair_ok: boolean;
  half: seq_t;
  reading: boolean;
  s: seq_t;
  a: addr_t;
  data: memory_slot_t;
begin
  -- cycle k+3 of an earlier completion: assemble the pair from the capture flops and the completing
  -- beat's own half, and check the stored seq
  pair_ok := false;
  if capture_valid then
    for x: side_t do
      for i: bit_t do
        if i = 1 & own[x] then
          half := read_seq;
        else
          assert !isundefined(captured[x][i]) "a completion uses a half not written since the restart, or one of a dead pair";
          half := captured[x][i];
        endif;
        assert half = read_seq "a completion uses a half of another pair";
      endfor;
    endfor;
    -- the P word's seq is the one stored with cell 0
    pair_ok := captured[CELL][0] = read_seq;
    assert pair_ok "SEQ: the stored seq differs";
    -- 1: a tie reaches the assembly
    assert !(PROBE = 1 & own[CELL] & own[ESTIMATE]) "probe 1";
    -- 2: a pair is assembled in a cycle whose beat writes the SRAMs
    assert !(PROBE = 2 & (b[CELL].valid | b[ESTIMATE].valid) & m[CELL].started & m[ESTIMATE].started) "probe 2";
  endif;

  -- cycle k+1: pb_match decides the beats, and the specification's tables decide them too
  sm := m;
  RtlCycle(m, b, o);
  SpecCycle(sm, b, so);
  assert SameOutcome(o, so) "pb_match and the specification decide a beat differently";
  for x: side_t do
    assert SameStream(m[x], sm[x]) "pb_match and the specification leave different order state";
  endfor;

  -- edge k+2: the SRAM ports
  reading := o.complete[CELL] | o.complete[ESTIMATE];
  -- probe 3: a completion two cycles after the one before, in the cycle that assembles that pair
  assert !(PROBE = 3 & reading & capture_valid) "probe 3";
  if reading then
    -- the completion register is loaded at this edge, and the pair before needs it through cycle k+3,
    -- as the combiner needs one pair every two cycles
    assert !read_valid "a completion in the cycle after a completion";
    if o.complete[CELL] then
      s := b[CELL].seq;
    else
      s := b[ESTIMATE].seq;
    endif;
    a := Address(s);
    for x: side_t do
      if o.write[x] then
        assert Address(b[x].seq) != a "an SRAM address written and read on one edge";
      endif;
      -- the read returns the words before this edge's writes; a half that the completing beat brings
      -- itself is not used, and a word that the ghost holds undefined stays undefined, so that the
      -- assembly reports its use
      for i: bit_t do
        if isundefined(mem[x][i][a]) | (i = 1 & o.complete[x]) then
          undefine data[x][i];
        else
          data[x][i] := mem[x][i][a];
        endif;
      endfor;
    endfor;
  endif;

  if keep & contract then
    CheckContract(b, o);
  else
    ForgetContract();
  endif;

  -- edge k+2 and later: the registers
  capture_valid := read_valid;
  captured := sram_out;
  read_valid := reading;
  if reading then
    sram_out := data;
    read_seq := s;
    for x: side_t do
      own[x] := o.complete[x];
    endfor;
  else
    undefine sram_out;
  endif;
  if !capture_valid then
    undefine captured;
  endif;
  if !read_valid & !capture_valid then
    undefine read_seq;
    undefine own;
  endif;

  -- the SRAM words: a restart drops the cycle's beats and makes every word stale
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

procedure CoreReset();
begin
  ClearPipeline();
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
