-- SIZE
const
  ENTRIES : 2;
  SLOTS   : 4;
  ROWS    : 8;              -- two per slot
  QUEUE   : 2;              -- core-to-memory queue, 4 in the design
  PIPE    : 2;              -- accepted beats on their way to the queue write
  NUMBERS : 8;              -- request numbers modulo 2 * SLOTS

-- DESIGN CHOICES
-- The values below are the design. make counterexamples flips one at a time
-- and expects the property that the engineering note names to fail.
const
  ALLOCATION_BOUND  : true;     -- completion stops at the first slot not yet allocated
  HIT_AFTER_ISSUE   : true;     -- a return hits only an entry whose request the fabric took
  RESET_RETURN_PIPE : true;     -- rst_mem_n drops the beats between tag lookup and queue write
  RESET_REQUEST_REG : true;     -- rst_mem_n drops the fabric request register
  RESET_CORE_SIDE   : true;     -- the core side drops read pointer, credits and queue pointer
  FABRIC_DROPS      : true;     -- the fabric endpoint drops every request and beat in fab_rst_n
  LATE_DUPLICATES   : false;    -- the fabric may repeat a beat after its request completed

type
  entry_t   : 0..ENTRIES-1;
  slot_t    : 0..SLOTS-1;
  row_t     : 0..ROWS-1;
  beat_t    : 0..1;
  number_t  : 0..NUMBERS-1;     -- also the slot pointer with its lap bit
  pointer_t : 0..2*ROWS-1;      -- row pointer with its lap bit
  request_t : 0..NUMBERS;       -- request number, or STALE for one issued before a reset
  data_t    : 0..2*NUMBERS;     -- request number and beat, or GARBAGE
  kind_t    : enum { GOOD, FREE_TAG, DUPLICATE, LATE };

  write_r : record
    slot : slot_t;
    beat : beat_t;
    data : data_t;
  end;

  entry_r : record
    valid    : boolean;
    issued   : boolean;
    slot     : slot_t;
    request  : request_t;
    received : array [beat_t] of boolean;
  end;

  outstanding_r : record
    valid   : boolean;
    request : request_t;
    sent    : array [beat_t] of boolean;
  end;

const
  STALE   : NUMBERS;
  GARBAGE : 2*NUMBERS;

var
  -- SCHEDULER AND CORE SIDE
  next_number  : number_t;
  credits      : 0..SLOTS;
  queue        : array [0..QUEUE-1] of request_t;
  queue_count  : 0..QUEUE;
  queue_head   : 0..QUEUE-1;
  read_pointer : pointer_t;

  -- MEMORY SIDE
  allocate : number_t;
  tracker  : array [entry_t] of entry_r;
  request  : record valid : boolean; tag : entry_t; request : request_t; end;
  pipe     : array [0..PIPE-1] of write_r;
  pipe_count : 0..PIPE;
  written  : array [row_t] of boolean;
  poison   : array [row_t] of boolean;
  complete : pointer_t;
  ram      : array [row_t] of data_t;

  -- FABRIC
  fabric : array [entry_t] of outstanding_r;
  late   : record valid : boolean; tag : entry_t; beat : beat_t; end;

  -- CHECKER STATE
  owner : array [slot_t] of boolean;

-- DATA

function make_data(r : request_t; b : beat_t) : data_t;
begin
  return (r = STALE) ? GARBAGE : r * 2 + b;
end;

-- The second beat of every other request of a slot has an uncorrectable
-- error, so each slot alternates between poisoned and clean rows.
function data_bad(d : data_t) : boolean;
begin
  return d != GARBAGE & d % 2 = 1 & (d / 2 / SLOTS) % 2 = (d / 2) % 2;
end;

function allocated(p : pointer_t) : boolean;
var
  distance : number_t;
begin
  distance := (allocate + NUMBERS - p / 2) % NUMBERS;
  return !ALLOCATION_BOUND | (distance >= 1 & distance <= SLOTS);
end;

procedure clear_entry(var e : entry_r);
begin
  e.valid := false;
  e.issued := false;
  undefine e.slot;
  undefine e.request;
  undefine e.received;
end;

procedure clear_outstanding(var o : outstanding_r);
begin
  o.valid := false;
  undefine o.request;
  undefine o.sent;
end;

procedure clear_request();
begin
  request.valid := false;
  undefine request.tag;
  undefine request.request;
end;

procedure clear_late();
begin
  late.valid := false;
  undefine late.tag;
  undefine late.beat;
end;

procedure pipe_pop();
begin
  for p : 0..PIPE-2 do
    pipe[p] := pipe[p + 1];
  end;
  undefine pipe[PIPE-1];
  pipe_count := pipe_count - 1;
end;

-- Lane state that rst_mem_n clears on the memory side and the core side drops.
procedure lane_reset();
begin
  if RESET_CORE_SIDE then
    credits := SLOTS;
    read_pointer := 0;
    queue_count := 0;
    queue_head := 0;
    undefine queue;
  endif;
  next_number := 0;
  allocate := 0;
  complete := 0;
  for e : entry_t do
    clear_entry(tracker[e]);
  end;
  for r : row_t do
    written[r] := false;
    poison[r] := false;
  end;
  for s : slot_t do
    owner[s] := false;
  end;
  undefine ram;
end;

startstate
begin
  undefine queue;
  credits := SLOTS;
  read_pointer := 0;
  queue_count := 0;
  queue_head := 0;
  clear_request();
  undefine pipe;
  pipe_count := 0;
  for e : entry_t do
    clear_outstanding(fabric[e]);
  end;
  clear_late();
  lane_reset();
end;

-- SCHEDULER TO CORE SIDE

rule "core side takes a request descriptor"
  credits > 0 & queue_count < QUEUE
==>
begin
  queue[(queue_head + queue_count) % QUEUE] := next_number;
  queue_count := queue_count + 1;
  credits := credits - 1;
  next_number := (next_number + 1) % NUMBERS;
end;

-- CORE SIDE TO MEMORY SIDE

ruleset e : entry_t do
  rule "memory side pops a descriptor into an entry and a slot"
    queue_count > 0 & !request.valid & !tracker[e].valid &
    (forall f : entry_t do f < e -> tracker[f].valid end)
  ==>
  var
    slot : slot_t;
  begin
    slot := allocate % SLOTS;
    if isundefined(queue[queue_head]) then
      error "order: a descriptor was popped that the core side never pushed";
    endif;
    if owner[slot] then
      error "ownership: a slot was allocated while owned";
    endif;
    owner[slot] := true;
    tracker[e].valid := true;
    tracker[e].issued := false;
    tracker[e].slot := slot;
    tracker[e].request := queue[queue_head];
    tracker[e].received[0] := false;
    tracker[e].received[1] := false;
    written[2 * slot] := false;
    written[2 * slot + 1] := false;
    poison[2 * slot] := false;
    poison[2 * slot + 1] := false;
    request.valid := true;
    request.tag := e;
    request.request := queue[queue_head];
    undefine queue[queue_head];
    queue_head := (queue_head + 1) % QUEUE;
    queue_count := queue_count - 1;
    allocate := (allocate + 1) % NUMBERS;
  end;
end;

-- MEMORY SIDE TO FABRIC

rule "fabric takes the request"
  request.valid
==>
begin
  if fabric[request.tag].valid then
    error "ownership: the fabric got a request on a tag that is outstanding";
  endif;
  fabric[request.tag].valid := true;
  fabric[request.tag].request := request.request;
  fabric[request.tag].sent[0] := false;
  fabric[request.tag].sent[1] := false;
  if tracker[request.tag].valid then
    tracker[request.tag].issued := true;
  endif;
  clear_request();
end;

-- FABRIC TO MEMORY SIDE
-- The return port has no buffer: the lane looks the tag up as the fabric
-- presents the beat. The fabric reorders beats before the port.

ruleset kind : kind_t; tag : entry_t; beat : beat_t do
  rule "fabric returns a beat"
    pipe_count < PIPE &
    (kind = GOOD -> fabric[tag].valid & !fabric[tag].sent[beat]) &
    (kind = FREE_TAG -> !fabric[tag].valid) &
    (kind = DUPLICATE -> fabric[tag].valid & fabric[tag].sent[beat] & !fabric[tag].sent[1 - beat]) &
    (kind = LATE -> late.valid & late.tag = tag & late.beat = beat)
  ==>
  var
    data : data_t;
  begin
    -- fabric side
    if kind = GOOD then
      data := make_data(fabric[tag].request, beat);
      fabric[tag].sent[beat] := true;
      if fabric[tag].sent[1 - beat] then
        if LATE_DUPLICATES & !late.valid then
          late.valid := true;
          late.tag := tag;
          late.beat := beat;
        endif;
        clear_outstanding(fabric[tag]);
      endif;
    else
      data := GARBAGE;
      if kind = LATE then
        clear_late();
      endif;
    endif;

    -- lane side: hit, or dropped and counted
    if tracker[tag].valid & !tracker[tag].received[beat] & (tracker[tag].issued | !HIT_AFTER_ISSUE) then
      pipe[pipe_count].slot := tracker[tag].slot;
      pipe[pipe_count].beat := beat;
      pipe[pipe_count].data := data;
      pipe_count := pipe_count + 1;
      tracker[tag].received[beat] := true;
      if tracker[tag].received[1 - beat] then
        clear_entry(tracker[tag]);
      endif;
    endif;
  end;
end;

-- ROW WRITE AND COMPLETION

rule "memory side writes a row"
  pipe_count > 0
==>
var
  row : row_t;
begin
  row := 2 * pipe[0].slot + pipe[0].beat;
  if !owner[pipe[0].slot] then
    error "ownership: a row write arrived for a slot with no owner";
  endif;
  if written[row] then
    error "data: a second write arrived for a written row";
  endif;
  ram[row] := pipe[0].data;
  written[row] := true;
  poison[row] := data_bad(pipe[0].data);
  pipe_pop();
end;

rule "completion pointer passes a written row"
  written[complete % ROWS] & allocated(complete)
==>
begin
  complete := (complete + 1) % (2*ROWS);
end;

-- READ SIDE

rule "read side reads a row"
  read_pointer != complete
==>
var
  row  : row_t;
  slot : slot_t;
begin
  row := read_pointer % ROWS;
  slot := row / 2;
  if isundefined(ram[row]) then
    error "data: a row was read that holds no live data";
  endif;
  if ram[row] != make_data(read_pointer / 2, row % 2) then
    error "data: a row was read with another request's beat";
  endif;
  if poison[row] != data_bad(ram[row]) then
    error "data: the poison bit does not match the row";
  endif;
  read_pointer := (read_pointer + 1) % (2*ROWS);
  if row % 2 = 1 then
    if credits = SLOTS | !owner[slot] then
      error "ownership: a slot was freed that no request owns";
    endif;
    credits := credits + 1;
    owner[slot] := false;
    undefine ram[row - 1];
    undefine ram[row];
  endif;
end;

-- MEMORY-SIDE RESET
-- The lane's memory side, the core side's matching state and the fabric
-- endpoint are reset together. What a reset leaves in flight belongs to no
-- request after it.

rule "memory-side reset"
  true
==>
begin
  lane_reset();

  if RESET_REQUEST_REG then
    clear_request();
  elsif request.valid then
    request.request := STALE;
  endif;

  if RESET_RETURN_PIPE then
    undefine pipe;
    pipe_count := 0;
  else
    for p : 0..PIPE-1 do
      if p < pipe_count then
        pipe[p].data := GARBAGE;
      endif;
    end;
  endif;

  for q : 0..QUEUE-1 do
    if !isundefined(queue[q]) then
      queue[q] := STALE;
    endif;
  end;

  if FABRIC_DROPS then
    clear_late();
  else
    for e : entry_t do
      for b : beat_t do
        if fabric[e].valid & !late.valid then
          if !fabric[e].sent[b] then
            late.valid := true;
            late.tag := e;
            late.beat := b;
          endif;
        endif;
      end;
    end;
  endif;
  for e : entry_t do
    clear_outstanding(fabric[e]);
  end;
end;

-- PROPERTIES

invariant "ownership: the tracker and the fabric agree on the owner of a tag"
  forall e : entry_t do
    tracker[e].valid & tracker[e].issued & fabric[e].valid -> tracker[e].request = fabric[e].request
  end;

invariant "ownership: one entry per slot"
  forall e : entry_t do forall f : entry_t do
    e != f & tracker[e].valid & tracker[f].valid -> tracker[e].slot != tracker[f].slot
  end end;

invariant "order: the completion pointer stays within one queue of the read pointer"
  (complete + 2*ROWS - read_pointer) % (2*ROWS) <= ROWS;

liveness "deadlock: every credit can come back"
  credits = SLOTS;
