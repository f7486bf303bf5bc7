-- Projection read-modify-write pipeline of one direction, cycle by cycle.

-- SIZES
-- The field window has SLOTS columns of one word each (two cells), spread
-- over BANKS single-port banks. LIMIT is the horizontal projection limit,
-- WIDTH the strip width in columns. The window gate SLOTS - LIMIT is the
-- scaled form of "source column s waits for the clears of column s-40".
const
  SLOTS: 4;
  BANKS: 2;
  WORDS: 2;                     -- words per bank
  LIMIT: 1;
  WIDTH: 2;
  STREAM: 4;                    -- column stream modulo, a multiple of SLOTS and WIDTH
  GATE: 3;                      -- SLOTS - LIMIT
  CLEAR_DEPTH: 2;               -- clear entries per bank write buffer
  READ_DEPTH: 2;                -- readout prefetch words
  VALUES: 3;                    -- candidate values, 1 for the liveness run

type
  stream_t: 0..STREAM-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  addr_t: 0..WORDS-1;
  row_t: 0..1;
  cost_t: 0..1;
  vec_t: 0..1;
  count_t: 0..2;

  -- A word is reduced to one cell. The second cell adds no case, because a
  -- candidate that loses the compare already rewrites its word unchanged.
  word_t: record
    valid: boolean;
    cost: cost_t;
    vec: vec_t;
  end;

  -- one stage of the loop
  stage_t: record
    valid: boolean;             -- stage holds a beat
    live: boolean;              -- beat carries a candidate
    col_end: boolean;           -- last beat of its source column
    bank: bank_t;
    addr: addr_t;
    cost: cost_t;
    vec: vec_t;
    did_read: boolean;          -- read the bank at issue
    cleared: boolean;           -- cancelled a pending clear at issue
    fwd_m: boolean;             -- take the word from M
    fwd_m2: boolean;            -- take the word from M2
    rdata: word_t;
    word: word_t;               -- result, in M and M2
  end;

  clear_t: record
    valid: boolean;
    addr: addr_t;
  end;

var
  -- DESIGN STATE
  sram: array [bank_t] of array [addr_t] of word_t;
  queue: stage_t;               -- candidate queue, one entry at this size
  a: stage_t;                   -- address and bank select
  b: stage_t;                   -- SRAM read
  c: stage_t;                   -- read register, compare and select
  m: stage_t;                   -- write-back
  m2: stage_t;                  -- last write-back, kept for forwarding
  clears: array [bank_t] of array [0..CLEAR_DEPTH-1] of clear_t;
  in_column: stream_t;          -- ingest position
  in_row: row_t;
  done: stream_t;               -- source columns written back
  out_column: stream_t;         -- readout position, also columns cleared
  read_pipe: array [0..1] of boolean;
  prefetch: count_t;

  -- REFERENCE
  -- The field after every accepted beat, applied in beat order by the
  -- sequential rule.
  field: array [slot_t] of word_t;
  popped: boolean;

-- HELPERS
function slot_bank(s: slot_t): bank_t;
begin
  return s % BANKS;
end;

function slot_addr(s: slot_t): addr_t;
begin
  return s / BANKS;
end;

function same_word(x: stage_t; y: stage_t): boolean;
begin
  return x.valid & x.live & y.valid & y.live & x.bank = y.bank & x.addr = y.addr;
end;

function word_equal(x: word_t; y: word_t): boolean;
begin
  if x.valid != y.valid then
    return false;
  end;
  if !x.valid then
    return true;
  end;
  return x.cost = y.cost & x.vec = y.vec;
end;

procedure empty_word(var w: word_t);
begin
  w.valid := false;
  undefine w.cost;
  undefine w.vec;
end;

procedure idle(var x: stage_t);
begin
  undefine x;
  x.valid := false;
end;

-- lower cost wins, the stored entry wins a tie
procedure merge(var w: word_t; cost: cost_t; vec: vec_t);
begin
  if !w.valid | cost < w.cost then
    w.valid := true;
    w.cost := cost;
    w.vec := vec;
  end;
end;

function ahead(x: stream_t; y: stream_t): stream_t;
begin
  return (x + STREAM - y) % STREAM;
end;

function pending_clear(bk: bank_t; ad: addr_t): boolean;
begin
  for i: 0..CLEAR_DEPTH-1 do
    if clears[bk][i].valid & clears[bk][i].addr = ad then
      return true;
    end;
  end;
  return false;
end;

function clear_count(bk: bank_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..CLEAR_DEPTH-1 do
    if clears[bk][i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- RESET
-- The initialization sweep has left every word empty.
startstate "after_sweep"
begin
  for bk: bank_t do
    for ad: addr_t do
      empty_word(sram[bk][ad]);
    end;
    for i: 0..CLEAR_DEPTH-1 do
      undefine clears[bk][i];
      clears[bk][i].valid := false;
    end;
  end;
  for s: slot_t do
    empty_word(field[s]);
  end;
  idle(queue);
  idle(a);
  idle(b);
  idle(c);
  idle(m);
  idle(m2);
  in_column := 0;
  in_row := 0;
  done := 0;
  out_column := 0;
  read_pipe[0] := false;
  read_pipe[1] := false;
  prefetch := 0;
  popped := false;
end;

-- ONE CLOCK CYCLE
-- The inputs are a vector beat (offered or not, dropped or a candidate with
-- its column offset, row, cost and vector) and the readout sink's ready.
-- Candidates take three values: two of equal cost for the tie rule and one
-- of higher cost. Drops come from the strip edges. The liveness run keeps
-- one value, because data never steers the pipeline.
ruleset offer: boolean; dx: -LIMIT..LIMIT;
        cost: cost_t; vec: vec_t; ready: boolean do
rule "cycle"
  (offer | (dx = 0 & cost = 0 & vec = 0)) &
  !(cost = 1 & vec = 1) &
  (VALUES > 1 | (cost = 0 & vec = 0))
==>
var
  write_back: boolean;
  issue: boolean;
  issue_read: boolean;
  cancel: boolean;
  a_free: boolean;
  out_slot: slot_t;
  out_bank: bank_t;
  out_addr: addr_t;
  need: 0..LIMIT;
  readout: boolean;
  pushed: boolean;
  found: boolean;
  accept: boolean;
  occupancy: count_t;
  target: -LIMIT..WIDTH-1+LIMIT;
  beat: stage_t;
  next_a: stage_t;
  next_b: stage_t;
  next_c: stage_t;
  next_m: stage_t;
  next_m2: stage_t;
  next_queue: stage_t;
  base: word_t;
begin
  -- write-back, unless the next candidate takes the same word
  write_back := m.valid & m.live & !(c.valid & c.live & c.fwd_m);

  -- issue from the address stage
  issue := false;
  issue_read := false;
  if a.valid then
    if !a.live then
      issue := true;
    elsif same_word(a, b) | same_word(a, c) then
      issue := true;
    elsif write_back & m.bank = a.bank then
      issue := false;
    else
      issue := true;
      issue_read := true;
    end;
  end;
  cancel := issue_read & pending_clear(a.bank, a.addr);

  -- readout of the column at out_column
  out_slot := out_column % SLOTS;
  out_bank := slot_bank(out_slot);
  out_addr := slot_addr(out_slot);
  if out_column % WIDTH = WIDTH - 1 then
    need := 0;
  else
    need := LIMIT;
  end;
  readout := ahead(done, out_column) > need &
             !(write_back & m.bank = out_bank) &
             !(a.valid & a.live & !(same_word(a, b) | same_word(a, c)) & a.bank = out_bank) &
             clear_count(out_bank) < CLEAR_DEPTH &
             prefetch + (read_pipe[0] ? 1 : 0) + (read_pipe[1] ? 1 : 0) < READ_DEPTH;

  -- ownership and data at the readout read
  if readout then
    assert !(issue_read & a.bank = out_bank) "readout and the address stage read one bank";
    assert !pending_clear(out_bank, out_addr) "readout reads a word with a pending clear";
    assert !(b.valid & b.live & b.bank = out_bank & b.addr = out_addr) "readout reads a word in flight";
    assert !(c.valid & c.live & c.bank = out_bank & c.addr = out_addr) "readout reads a word in flight";
    assert !(m.valid & m.live & m.bank = out_bank & m.addr = out_addr) "readout reads a word in flight";
    assert word_equal(sram[out_bank][out_addr], field[out_slot]) "readout word differs from the sequential field";
  end;

  -- stage C: forward the youngest copy, then compare and select
  idle(next_m);
  if c.valid then
    next_m.valid := true;
    next_m.live := c.live;
    next_m.col_end := c.col_end;
    if c.live then
      next_m.bank := c.bank;
      next_m.addr := c.addr;
      if c.fwd_m then
        assert m.valid & m.live & m.bank = c.bank & m.addr = c.addr "forwarding from M lost its word";
        base := m.word;
      elsif c.fwd_m2 then
        assert m2.valid & m2.bank = c.bank & m2.addr = c.addr "forwarding from M2 lost its word";
        base := m2.word;
      elsif c.cleared then
        empty_word(base);
      else
        assert c.did_read "candidate skipped its read with nothing to forward";
        base := c.rdata;
      end;
      merge(base, c.cost, c.vec);
      next_m.word := base;
    end;
  end;


  -- stage B: find the youngest copy in flight
  next_c := b;
  if b.valid & b.live then
    next_c.fwd_m := same_word(b, c);
    next_c.fwd_m2 := !same_word(b, c) & same_word(b, m);
    if next_c.fwd_m | next_c.fwd_m2 | next_c.cleared then
      undefine next_c.rdata;
    end;
  end;

  -- M2 keeps the word that M writes or hands on. The model drops it when
  -- no candidate will take it, to keep the state space small.
  if next_c.valid & next_c.live & next_c.fwd_m2 then
    next_m2 := m;
    undefine next_m2.rdata;
  else
    idle(next_m2);
  end;

  -- stage A: read, skip or stall
  if issue then
    next_b := a;
    next_b.did_read := issue_read;
    next_b.cleared := cancel;
    if issue_read then
      next_b.rdata := sram[a.bank][a.addr];
    end;
  else
    idle(next_b);
  end;
  a_free := !a.valid | issue;

  -- ingest
  occupancy := (queue.valid ? 1 : 0) + (a.valid ? 1 : 0);
  accept := offer & occupancy < 2 & ahead(in_column, out_column) < GATE;
  idle(beat);
  if accept then
    beat.valid := true;
    beat.col_end := in_row = 1;
    target := in_column % WIDTH + dx;
    beat.live := target >= 0 & target < WIDTH;
    if beat.live then
      beat.bank := slot_bank((in_column + STREAM + dx) % SLOTS);
      beat.addr := slot_addr((in_column + STREAM + dx) % SLOTS);
      beat.cost := cost;
      beat.vec := vec;
      beat.did_read := false;
      beat.cleared := false;
      beat.fwd_m := false;
      beat.fwd_m2 := false;
    end;
  end;

  -- candidate queue in front of the address stage
  next_a := a;
  next_queue := queue;
  if a_free then
    if queue.valid then
      next_a := queue;
      next_queue := beat;
    else
      next_a := beat;
      idle(next_queue);
    end;
  else
    if beat.valid then
      assert !queue.valid "candidate queue overflow";
      next_queue := beat;
    end;
  end;

  -- banks: clears take what is left
  for bk: bank_t do
    if clears[bk][0].valid &
       !(write_back & m.bank = bk) &
       !(a.valid & a.live & a.bank = bk) &
       !(readout & out_bank = bk) then
      empty_word(sram[bk][clears[bk][0].addr]);
      for i: 0..CLEAR_DEPTH-2 do
        clears[bk][i] := clears[bk][i+1];
      end;
      undefine clears[bk][CLEAR_DEPTH-1];
      clears[bk][CLEAR_DEPTH-1].valid := false;
    end;
  end;

  -- a read that finds a pending clear cancels it
  if cancel then
    found := false;
    for i: 0..CLEAR_DEPTH-2 do
      if clears[a.bank][i].valid & clears[a.bank][i].addr = a.addr then
        found := true;
      end;
      if found then
        clears[a.bank][i] := clears[a.bank][i+1];
      end;
    end;
    undefine clears[a.bank][CLEAR_DEPTH-1];
    clears[a.bank][CLEAR_DEPTH-1].valid := false;
  end;

  -- write-back
  if write_back then
    assert !pending_clear(m.bank, m.addr) "write-back to a word with a pending clear";
    sram[m.bank][m.addr] := m.word;
  end;
  if m.valid & m.col_end then
    done := (done + 1) % STREAM;
  end;

  -- readout pushes the clear and retires the column from the reference
  if readout then
    pushed := false;
    for i: 0..CLEAR_DEPTH-1 do
      if !pushed & !clears[out_bank][i].valid then
        clears[out_bank][i].valid := true;
        clears[out_bank][i].addr := out_addr;
        pushed := true;
      end;
    end;
    empty_word(field[out_slot]);
    out_column := (out_column + 1) % STREAM;
  end;

  -- prefetch buffer and sink
  -- Only the liveness run records the pop, to keep the data run small.
  popped := VALUES = 1 & ready & prefetch > 0;
  if ready & prefetch > 0 then
    prefetch := prefetch - 1;
  end;
  if read_pipe[1] then
    prefetch := prefetch + 1;
  end;
  read_pipe[1] := read_pipe[0];
  read_pipe[0] := readout;

  -- reference: apply the accepted beat in order
  if beat.valid & beat.live then
    merge(field[(in_column + STREAM + dx) % SLOTS], cost, vec);
  end;
  if accept then
    if in_row = 1 then
      in_column := (in_column + 1) % STREAM;
      in_row := 0;
    else
      in_row := 1;
    end;
  end;

  queue := next_queue;
  a := next_a;
  b := next_b;
  c := next_c;
  m := next_m;
  m2 := next_m2;
end;
end;

-- PROPERTIES
invariant "at most one pending clear per word"
  forall bk: bank_t do
    !(clears[bk][0].valid & clears[bk][1].valid & clears[bk][0].addr = clears[bk][1].addr)
  end;

invariant "no pending clear under a candidate in flight"
  !(b.valid & b.live & pending_clear(b.bank, b.addr)) &
  !(c.valid & c.live & pending_clear(c.bank, c.addr));

-- order: readout never passes write-back, which never passes ingest
invariant "columns in order"
  (ahead(done, out_column) + ahead(in_column, done)) = ahead(in_column, out_column);

liveness "readout keeps moving" popped | VALUES > 1;
