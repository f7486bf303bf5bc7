-- Tile cache: lookup, last-use stamps, fills, prefetch and reallocation.
-- The core advances in whole clock cycles (rule "cycle"), the fill source
-- and the wires between them move on their own.

const
  SETS: 2;
  TAGS: 2;
  QUEUE_DEPTH: 2;                         -- cells between lookup and data read
  NUMBERS: QUEUE_DEPTH;                   -- cells are numbered by queue slot
  REQUEST_DEPTH: 2;                       -- allocated fills, sent or not
  BEATS: 2;                               -- beats per block, one word each
  WRITE_DEPTH: 1;                         -- write buffer words
  SKID_DEPTH: 1;                          -- response skid buffer

type
  set_t: 0..SETS-1;
  tag_t: 0..TAGS-1;
  beat_t: 0..BEATS-1;
  frame_t: 0..1;
  count_t: 0..QUEUE_DEPTH;
  number_t: 0..NUMBERS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  request_index_t: 0..REQUEST_DEPTH-1;
  port_t: enum { NO_PORT, DEMAND, PREFETCH };

  -- a port per set: the footprint's blocks and the block-column prefetch
  cell_t: record
    port: array [set_t] of port_t;
    tag: array [set_t] of tag_t;
    sof: boolean;
    frame: frame_t;
    number: number_t;                     -- given at the queue push
    need: array [beat_t] of boolean;      -- words it reads of its demand block
  end;

  data_t: record                          -- what a word of a set holds
    tag: tag_t;
    frame: frame_t;
  end;

  request_t: record
    set: set_t;
    tag: tag_t;
    frame: frame_t;
  end;

  beat_msg_t: record
    block: request_t;
    beat: beat_t;
    stale: boolean;                       -- sent before the last core reset
  end;

  word_t: record
    set: set_t;
    beat: beat_t;
    data: data_t;
  end;

  line_t: record
    valid: boolean;
    tag: tag_t;
    pending: boolean;
    live: boolean;                        -- a queued cell uses the block
    stamp: number_t;                      -- the last such cell
  end;

var
  -- TAGS AND STAMPS
  line: array [set_t] of line_t;
  push_number: number_t;
  seq: frame_t;
  flushed: boolean;                       -- the waiting sof cell has invalidated

  -- SOURCE AND LOOKUP INPUT
  source_frame: frame_t;
  source_started: boolean;
  lookup_valid: boolean;
  lookup: cell_t;

  -- CELL QUEUE AND DATA READ
  queue_count: 0..QUEUE_DEPTH;
  queue: array [queue_index_t] of cell_t;
  read_valid: boolean;
  read: cell_t;

  -- FILL REQUESTS, IN ORDER
  request_count: 0..REQUEST_DEPTH;
  request_sent: 0..REQUEST_DEPTH;
  request: array [request_index_t] of request_t;

  -- FILL RECEIVE
  skid_count: 0..SKID_DEPTH;
  skid: array [0..SKID_DEPTH-1] of beat_msg_t;
  receive_beat: beat_t;
  write_count: 0..WRITE_DEPTH;
  write_buffer: array [0..WRITE_DEPTH-1] of word_t;
  finish_count: 0..REQUEST_DEPTH;
  finish: array [request_index_t] of set_t;

  -- BANKS
  written: array [set_t] of array [beat_t] of boolean;
  memory: array [set_t] of array [beat_t] of data_t;

  -- FILL SOURCE AND WIRE
  source_count: 0..REQUEST_DEPTH;
  source_queue: array [request_index_t] of request_t;
  source_beat: beat_t;
  wire_valid: boolean;
  wire: beat_msg_t;


-- HELPERS

function has_demand(c: cell_t): boolean;
begin
  return exists s: set_t do c.port[s] = DEMAND endexists;
end;

function busy(s: set_t): boolean;
begin
  return line[s].valid & (line[s].live | line[s].pending);
end;

function hit(s: set_t; t: tag_t): boolean;
begin
  return line[s].valid & line[s].tag = t;
end;

function references(s: set_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].port[s] = DEMAND then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- the queued cell that last used the set
function last_user(s: set_t): number_t;
var n: number_t;
begin
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].port[s] = DEMAND then
        n := queue[i].number;
      end;
    end;
  end;
  return n;
end;

function ports(c: cell_t): 0..SETS;
var n: 0..SETS;
begin
  n := 0;
  for s: set_t do
    if c.port[s] != NO_PORT then
      n := n + 1;
    end;
  end;
  return n;
end;

function offered(k: 1..16): cell_t;
var c: cell_t;
var s: set_t;
begin
  if k <= 12 then
    s := (k - 1) / 6;
    c.port[s] := DEMAND;
    c.tag[s] := ((k - 1) / 3) % 2;
    c.port[1 - s] := NO_PORT;
    if (k - 1) % 3 > 0 then
      c.port[1 - s] := PREFETCH;
      c.tag[1 - s] := (k - 1) % 3 - 1;
    end;
  else
    s := (k - 13) / 2;
    c.port[s] := PREFETCH;
    c.tag[s] := (k - 13) % 2;
    c.port[1 - s] := NO_PORT;
  end;
  return c;
end;

-- Undefined fields keep unused slots from splitting states.
procedure tidy_cell(var c: cell_t);
begin
  for s: set_t do
    if c.port[s] = NO_PORT then
      undefine c.tag[s];
    end;
  end;
  if !has_demand(c) then
    undefine c.need;
  end;
end;

-- Numbers are only compared for equality, so they are counted from the
-- oldest cell in flight, which merges states that differ by a rotation.
procedure renumber();
var base: number_t;
begin
  if queue_count > 0 then
    base := queue[0].number;
  else
    base := push_number;
  end;
  for i: queue_index_t do
    if i < queue_count then
      queue[i].number := (queue[i].number + NUMBERS - base) % NUMBERS;
    end;
  end;
  for s: set_t do
    if line[s].live then
      line[s].stamp := (line[s].stamp + NUMBERS - base) % NUMBERS;
    end;
  end;
  push_number := (push_number + NUMBERS - base) % NUMBERS;
end;

procedure tidy();
begin
  for i: queue_index_t do
    if i >= queue_count then
      undefine queue[i];
    else
      undefine queue[i].sof;
    end;
  end;
  for i: request_index_t do
    if i >= request_count then
      undefine request[i];
    end;
    if i >= finish_count then
      undefine finish[i];
    end;
    if i >= source_count then
      undefine source_queue[i];
    end;
  end;
  for i: 0..SKID_DEPTH-1 do
    if i >= skid_count then
      undefine skid[i];
    end;
  end;
  for i: 0..WRITE_DEPTH-1 do
    if i >= write_count then
      undefine write_buffer[i];
    end;
  end;
  if !read_valid then
    undefine read;
  else
    undefine read.sof;
    undefine read.number;
  end;
  if !lookup_valid then
    undefine lookup;
  end;
  if !wire_valid then
    undefine wire;
  end;
  for s: set_t do
    if !line[s].valid then
      undefine line[s].tag;
    end;
    if !line[s].live then
      undefine line[s].stamp;
    end;
    for b: beat_t do
      if !written[s][b] then
        undefine memory[s][b];
      end;
    end;
  end;
  renumber();
end;


-- CORE CYCLE
-- Every decision reads the state at the start of the cycle. Updates are
-- applied afterwards, as registers would take them at the clock edge.

-- Offered cells: kind 0 is none, kinds 1 to 12 demand one block and may
-- prefetch on the other set, kinds 13 to 16 are prefetch only (strip start).
-- A demand cell reads the words of its block that need_mask names.
ruleset kind: 0..16;
        offer_sof: boolean;
        out_credit: boolean;
        need_mask: 1..3 do
rule "cycle"
  (offer_sof -> (kind >= 1 & kind <= 12)) &
  ((kind >= 1 & kind <= 12) | need_mask = 3) &
  (need_mask = 1 | BEATS = 2)
==>
var
  do_flush: boolean;
  do_commit: boolean;
  stall: boolean;
  allocate: array [set_t] of boolean;
  reference: array [set_t] of boolean;
  release: array [set_t] of boolean;
  do_pop: boolean;
  popped: cell_t;
  do_receive: boolean;
  do_drop: boolean;
  do_drain: boolean;
  do_finish: boolean;
  finish_set: set_t;
  head: beat_msg_t;
  word: word_t;
  n: 0..REQUEST_DEPTH;
  new_cell: cell_t;
begin
  -- LOOKUP
  do_flush := false;
  do_commit := false;
  for s: set_t do
    allocate[s] := false;
    reference[s] := false;
    release[s] := false;
  end;
  if lookup_valid then
    if lookup.sof & !flushed then
      -- a frame starts once the previous one has read its blocks
      if queue_count = 0 & !read_valid & request_count = 0 &
         !(exists s: set_t do line[s].pending endexists) then
        do_flush := true;
      end;
    else
      stall := false;
      if has_demand(lookup) & queue_count = QUEUE_DEPTH then
        stall := true;
      end;
      if request_count + ports(lookup) > REQUEST_DEPTH then
        stall := true;
      end;
      for s: set_t do
        if lookup.port[s] = DEMAND then
          if hit(s, lookup.tag[s]) then
            reference[s] := true;
          elsif !busy(s) then
            allocate[s] := true;
            reference[s] := true;
          else
            stall := true;
          end;
        elsif lookup.port[s] = PREFETCH then
          if !hit(s, lookup.tag[s]) & !busy(s) then
            allocate[s] := true;
          end;
        end;
      end;
      do_commit := !stall;
      if !do_commit then
        for s: set_t do
          allocate[s] := false;
          reference[s] := false;
        end;
      end;
    end;
  end;

  -- QUEUE HEAD
  -- A cell may read a block that is still pending once the words it needs
  -- are in the banks, the one drained in this cycle included.
  do_drain := write_count > 0 & !read_valid;
  do_pop := false;
  if queue_count > 0 & out_credit then
    do_pop := !(exists s: set_t do
                  queue[0].port[s] = DEMAND & line[s].pending &
                  (exists b: beat_t do
                     queue[0].need[b] & !written[s][b] &
                     !(do_drain & write_buffer[0].set = s & write_buffer[0].beat = b)
                   endexists)
                endexists);
  end;
  -- A leaving cell frees a set unless a later cell has stamped it since.
  if do_pop then
    popped := queue[0];
    for s: set_t do
      release[s] := popped.port[s] = DEMAND & line[s].live &
                    line[s].stamp = popped.number;
    end;
  end;

  -- DATA READ
  -- The read comes before any write of the same cycle, as the macro
  -- returns the old word.
  if read_valid then
    for s: set_t do
      if read.port[s] = DEMAND then
        for b: beat_t do
          if read.need[b] then
            assert written[s][b] "data: cell reads a word never filled";
            assert memory[s][b].tag = read.tag[s] & memory[s][b].frame = read.frame
              "data: cell reads another block";
          end;
        end;
      end;
    end;
  end;

  -- FILL RECEIVE
  do_receive := false;
  do_drop := false;
  if skid_count > 0 then
    head := skid[0];
    if request_sent = 0 then
      do_drop := true;
    elsif write_count < WRITE_DEPTH then
      do_receive := true;
    end;
  end;
  if do_drop then
    assert head.stale "message: fill beat with no request outstanding";
  end;
  if do_receive then
    assert !head.stale "message: stale beat taken as a response";
    assert head.block = request[0] & head.beat = receive_beat
      "order: beat does not belong to the oldest request";
    word.set := request[0].set;
    word.beat := receive_beat;
    word.data.tag := head.block.tag;
    word.data.frame := head.block.frame;
  end;

  -- WRITE DRAIN AND FILL COMPLETION
  -- A data read takes the banks for its cycle, see the queue head.
  do_finish := false;
  if finish_count > 0 then
    finish_set := finish[0];
    do_finish := !(exists i: 0..WRITE_DEPTH-1 do
                     i < write_count & write_buffer[i].set = finish_set
                   endexists);
  end;

  -- CLOCK EDGE
  if do_drain then
    written[write_buffer[0].set][write_buffer[0].beat] := true;
    memory[write_buffer[0].set][write_buffer[0].beat] := write_buffer[0].data;
    for i := 0 to WRITE_DEPTH-1 do
      if i + 1 < write_count then
        write_buffer[i] := write_buffer[i+1];
      end;
    end;
    write_count := write_count - 1;
  end;

  if do_finish then
    line[finish_set].pending := false;
    for i := 0 to REQUEST_DEPTH-1 do
      if i + 1 < finish_count then
        finish[i] := finish[i+1];
      end;
    end;
    finish_count := finish_count - 1;
  end;

  if do_drop | do_receive then
    for i := 0 to SKID_DEPTH-1 do
      if i + 1 < skid_count then
        skid[i] := skid[i+1];
      end;
    end;
    skid_count := skid_count - 1;
  end;

  if do_receive then
    write_buffer[write_count] := word;
    write_count := write_count + 1;
    if receive_beat = BEATS-1 then
      finish[finish_count] := request[0].set;
      finish_count := finish_count + 1;
      for i := 0 to REQUEST_DEPTH-1 do
        if i + 1 < request_count then
          request[i] := request[i+1];
        end;
      end;
      request_count := request_count - 1;
      request_sent := request_sent - 1;
      receive_beat := 0;
    else
      receive_beat := receive_beat + 1;
    end;
  end;

  if read_valid then
    read_valid := false;
  end;
  if do_pop then
    read_valid := true;
    read := popped;
    for i := 0 to QUEUE_DEPTH-1 do
      if i + 1 < queue_count then
        queue[i] := queue[i+1];
      end;
    end;
    queue_count := queue_count - 1;
  end;

  if do_flush then
    for s: set_t do
      line[s].valid := false;
    end;
    seq := lookup.frame;
    flushed := true;
  end;

  for s: set_t do
    if allocate[s] then
      assert !busy(s) "ownership: set reallocated while referenced";
      line[s].valid := true;
      line[s].tag := lookup.tag[s];
      line[s].pending := true;
      for b: beat_t do
        written[s][b] := false;
      end;
      n := request_count;
      request[n].set := s;
      request[n].tag := lookup.tag[s];
      request[n].frame := seq;
      request_count := request_count + 1;
    end;
    if reference[s] then
      line[s].live := true;
      line[s].stamp := push_number;
    elsif release[s] then
      line[s].live := false;
    end;
  end;

  if do_commit then
    if has_demand(lookup) then
      queue[queue_count] := lookup;
      queue[queue_count].number := push_number;
      queue_count := queue_count + 1;
      push_number := (push_number + 1) % NUMBERS;
    end;
    if lookup.sof then
      flushed := false;
    end;
    lookup_valid := false;
  end;

  -- SOURCE
  -- The first cell after a reset and each new frame carry sof.
  if !lookup_valid & kind > 0 & (source_started | offer_sof) then
    new_cell := offered(kind);
    new_cell.sof := offer_sof;
    for b: beat_t do
      new_cell.need[b] := (b = 0 & need_mask != 2) | (b = 1 & need_mask != 1);
    end;
    if offer_sof & source_started then
      source_frame := 1 - source_frame;
    end;
    source_started := true;
    new_cell.frame := source_frame;
    tidy_cell(new_cell);
    lookup := new_cell;
    lookup_valid := true;
  end;

  tidy();
end;
end;


-- FILL SOURCE
-- Requests are answered in order, each with BEATS beats and nothing between.

-- A beat left on the wire by the reset is dropped before the source takes
-- the first new request. Without this assumption it is taken as that
-- response.
rule "source takes a request"
  request_sent < request_count & source_count < REQUEST_DEPTH &
  !(wire_valid & wire.stale) &
  !(exists i: 0..SKID_DEPTH-1 do i < skid_count & skid[i].stale endexists)
==>
begin
  source_queue[source_count] := request[request_sent];
  source_count := source_count + 1;
  request_sent := request_sent + 1;
  if source_count = 1 then
    source_beat := 0;
  end;
  tidy();
end;

rule "source sends a beat"
  source_count > 0 & !wire_valid
==>
begin
  wire.block := source_queue[0];
  wire.beat := source_beat;
  wire.stale := false;
  wire_valid := true;
  if source_beat = BEATS-1 then
    for i := 0 to REQUEST_DEPTH-1 do
      if i + 1 < source_count then
        source_queue[i] := source_queue[i+1];
      end;
    end;
    source_count := source_count - 1;
    source_beat := 0;
  else
    source_beat := source_beat + 1;
  end;
  tidy();
end;

rule "wire delivers a beat"
  wire_valid & skid_count < SKID_DEPTH
==>
begin
  skid[skid_count] := wire;
  skid_count := skid_count + 1;
  wire_valid := false;
  tidy();
end;


-- START AFTER A CORE RESET
-- The wire may still hold a beat of a request made before the reset.

ruleset stale_beat: boolean do
startstate "core reset"
begin
  for s: set_t do
    line[s].valid := false;
    line[s].pending := false;
    line[s].live := false;
    for b: beat_t do
      written[s][b] := false;
    end;
  end;
  seq := 0;
  push_number := 0;
  flushed := false;
  source_frame := 0;
  source_started := false;
  lookup_valid := false;
  queue_count := 0;
  read_valid := false;
  request_count := 0;
  request_sent := 0;
  skid_count := 0;
  write_count := 0;
  finish_count := 0;
  source_count := 0;
  wire_valid := stale_beat;
  if stale_beat then
    wire.block.set := 0;
    wire.block.tag := 0;
    wire.block.frame := 1;
    wire.beat := BEATS - 1;
    wire.stale := true;
  end;
  receive_beat := 0;
  tidy();
end;
end;


-- OWNERSHIP
-- A queued cell or a fill in flight keeps its set's block in place.

invariant "ownership: queued cell keeps its block"
  forall i: queue_index_t do
    i < queue_count ->
      forall s: set_t do
        queue[i].port[s] = DEMAND -> (hit(s, queue[i].tag[s]) & line[s].live)
      endforall
  endforall;

invariant "ownership: fill in flight keeps its block"
  forall i: request_index_t do
    i < request_count ->
      (hit(request[i].set, request[i].tag) & line[request[i].set].pending)
  endforall;

invariant "ownership: buffered words belong to a pending block"
  forall i: 0..WRITE_DEPTH-1 do
    i < write_count -> line[write_buffer[i].set].pending
  endforall;

invariant "stamp: a set is live exactly while a queued cell uses it"
  forall s: set_t do
    line[s].live = (references(s) > 0)
  endforall;

invariant "stamp: a live set holds the number of its last user"
  forall s: set_t do
    line[s].live -> line[s].stamp = last_user(s)
  endforall;

invariant "requests are sent in allocation order"
  request_sent <= request_count;

-- DEADLOCK
-- From every state the core can drain, with the source offering nothing.
-- The proof is run at a reduced size, see model/cache.mk.
liveness "drains"
  !lookup_valid & queue_count = 0 & !read_valid & request_count = 0 &
  write_count = 0 & finish_count = 0;
