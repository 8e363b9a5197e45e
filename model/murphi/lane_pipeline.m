-- SIZE
const
  ENTRIES     : 2;
  SLOTS       : 4;
  ROWS        : 8;        -- two per slot
  QUEUE       : 2;        -- core-to-memory queue, 4 in the design
  NUMBERS     : 8;        -- request numbers modulo 2 * SLOTS
  RESET_EDGES : 2;        -- clk_mem edges that see the synchronized reset

-- DESIGN CHOICES
-- The values below are the design. make counterexamples flips one at a time
-- and expects the property that the engineering note names to fail.
const
  ALLOCATION_BOUND   : true;    -- completion stops at the first slot not yet allocated
  HIT_AFTER_ISSUE    : true;    -- a return hits only an entry whose request the fabric took
  RESET_RETURN_PIPE  : true;    -- rst_mem_n clears the return and syndrome registers
  RESET_REQUEST_REG  : true;    -- rst_mem_n clears the fabric request register
  RESET_CORE_SIDE    : true;    -- the core side clears read pointer, credits and queue pointer
  RESET_ROW_BITS     : true;    -- rst_mem_n clears the written and poison bits
  FABRIC_DROPS       : true;    -- the fabric endpoint drops every request and beat in fab_rst_n
  LATE_DUPLICATES    : false;   -- the fabric may repeat a beat after its request completed
  ALLOCATE_SAME_EDGE : false;   -- an entry freed on an edge can be allocated on that edge
  LOOKUP_AT_PORT     : true;    -- the tag is looked up as the beat is taken, not one edge later

type
  entry_t    : 0..ENTRIES-1;
  slot_t     : 0..SLOTS-1;
  row_t      : 0..ROWS-1;
  beat_t     : 0..1;
  number_t   : 0..NUMBERS-1;    -- also the slot pointer with its lap bit
  pointer_t  : 0..2*ROWS-1;     -- row pointer with its lap bit
  qpointer_t : 0..2*QUEUE-1;
  request_t  : 0..NUMBERS;      -- request number, or STALE for one issued before a reset
  data_t     : 0..2*NUMBERS;    -- request number and beat, or GARBAGE
  held_t     : 0..RESET_EDGES;

  -- return beat in one clk_mem cycle: 0 none, then GOOD, FREE_TAG and
  -- DUPLICATE for each tag and beat, then LATE
  choice_t   : 0..6*ENTRIES+1;
  kind_t     : enum { NO_RETURN, GOOD, FREE_TAG, DUPLICATE, LATE };

  entry_r : record
    valid    : boolean;
    issued   : boolean;
    slot     : slot_t;
    request  : request_t;
    received : array [beat_t] of boolean;
  end;

  beat_r : record
    valid : boolean;
    tag   : entry_t;
    slot  : slot_t;
    beat  : beat_t;
    data  : data_t;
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
  -- CLOCKS AND RESET
  phase      : 0..1;            -- 1: the next clk_core edge is also a clk_mem edge
  sync_reset : boolean;         -- synchronizer output
  held       : held_t;
  core_reset : boolean;         -- reset register stage on clk_core
  mem_reset  : boolean;         -- reset register stage on clk_mem

  -- SCHEDULER AND CORE SIDE
  next_number  : number_t;
  credits      : 0..SLOTS;
  queue        : array [0..QUEUE-1] of request_t;
  queue_write  : qpointer_t;
  read_pointer : pointer_t;

  -- MEMORY SIDE
  queue_read : qpointer_t;
  allocate   : number_t;
  tracker    : array [entry_t] of entry_r;
  request    : record valid : boolean; tag : entry_t; request : request_t; end;
  capture    : beat_r;          -- return register, after the lookup when it is at the port
  syndrome   : beat_r;          -- syndrome and tracker hit register
  written    : array [row_t] of boolean;
  poison     : array [row_t] of boolean;
  complete   : pointer_t;
  ram        : array [row_t] of data_t;

  -- FABRIC
  fabric : array [entry_t] of outstanding_r;
  late   : beat_r;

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

function queue_count(w : qpointer_t; r : qpointer_t) : qpointer_t;
begin
  return (w + 2*QUEUE - r) % (2*QUEUE);
end;

-- A row pointer is inside the allocated slots when its slot pointer is behind
-- the allocation pointer by 1 to SLOTS.
function allocated(p : pointer_t; a : number_t) : boolean;
var
  distance : number_t;
begin
  distance := (a + NUMBERS - p / 2) % NUMBERS;
  return !ALLOCATION_BOUND | (distance >= 1 & distance <= SLOTS);
end;

procedure clear_beat(var b : beat_r);
begin
  b.valid := false;
  undefine b.tag;
  undefine b.slot;
  undefine b.beat;
  undefine b.data;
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

procedure reset_core_side();
begin
  credits := SLOTS;
  queue_write := 0;
  read_pointer := 0;
  next_number := 0;
end;

procedure reset_mem_side();
begin
  queue_read := 0;
  allocate := 0;
  complete := 0;
  for e : entry_t do
    clear_entry(tracker[e]);
  end;
  if RESET_REQUEST_REG then
    request.valid := false;
    undefine request.tag;
    undefine request.request;
  endif;
  if RESET_RETURN_PIPE then
    clear_beat(capture);
    clear_beat(syndrome);
  endif;
  if RESET_ROW_BITS then
    for r : row_t do
      written[r] := false;
      poison[r] := false;
    end;
  endif;
  for s : slot_t do
    owner[s] := false;
  end;
  undefine ram;
end;

-- Whatever a reset leaves in flight belongs to no request after it.
procedure mark_stale();
begin
  for q : 0..QUEUE-1 do
    if !isundefined(queue[q]) then
      queue[q] := STALE;
    endif;
  end;
  if request.valid then
    request.request := STALE;
  endif;
  for e : entry_t do
    if tracker[e].valid then
      tracker[e].request := STALE;
    endif;
    if fabric[e].valid then
      fabric[e].request := STALE;
    endif;
  end;
  if capture.valid then
    capture.data := GARBAGE;
  endif;
  if syndrome.valid then
    syndrome.data := GARBAGE;
  endif;
end;

-- A fabric endpoint that is not reset keeps one beat of an old request and
-- presents it after the reset.
procedure keep_one_beat();
begin
  for e : entry_t do
    for b : beat_t do
      if fabric[e].valid & !late.valid then
        if !fabric[e].sent[b] then
          late.valid := true;
          late.tag := e;
          late.beat := b;
          late.data := GARBAGE;
        endif;
      endif;
    end;
  end;
end;

startstate
begin
  phase := 0;
  sync_reset := false;
  held := 0;
  core_reset := false;
  mem_reset := false;
  undefine queue;
  request.valid := false;
  undefine request.tag;
  undefine request.request;
  clear_beat(capture);
  clear_beat(syndrome);
  clear_beat(late);
  for r : row_t do
    written[r] := false;
    poison[r] := false;
  end;
  for e : entry_t do
    clear_outstanding(fabric[e]);
  end;
  reset_core_side();
  reset_mem_side();
end;

-- ONE CLK_CORE EDGE
-- Every flop takes its next value from the state before the edge. A reset is
-- asserted just after an edge and released on the clk_mem edge that completes
-- its minimum length. The checks on the memory side are made outside the
-- synchronized reset, because inside it that side may still run on state that
-- the core side has already cleared, behind gated ports, until its own reset
-- stage clears it.

procedure clock_edge(offer : boolean; take_row : boolean; ready : boolean; choice : choice_t; assert_reset : boolean);
var
  mem_edge     : boolean;
  taken        : boolean;
  kind         : kind_t;
  tag          : entry_t;
  beat         : beat_t;
  old_complete : pointer_t;
  old_allocate : number_t;
  old_queue_write : qpointer_t;
  old_queue_read  : qpointer_t;
  old_tracker  : array [entry_t] of entry_r;
  old_capture  : beat_r;
  old_syndrome : beat_r;
  port         : beat_r;          -- beat on the return port at this edge
  looked_up    : beat_r;
  old_written  : array [row_t] of boolean;
  old_request_valid : boolean;
  old_request_tag : entry_t;
  old_request  : request_t;
  row          : row_t;
  slot         : slot_t;
  advance      : 0..2;
  free_found   : boolean;
  free_entry   : entry_t;
  popped       : request_t;
begin
  mem_edge := phase = 1;
  taken := mem_edge & request.valid & ready & !sync_reset;
  if choice = 0 then
    kind := NO_RETURN;
  elsif choice = 6*ENTRIES+1 then
    kind := LATE;
  else
    switch (choice - 1) / (2*ENTRIES)
    case 0: kind := GOOD;
    case 1: kind := FREE_TAG;
    else kind := DUPLICATE;
    endswitch;
    tag := ((choice - 1) % (2*ENTRIES)) / 2;
    beat := (choice - 1) % 2;
  endif;
  old_complete := complete;
  old_allocate := allocate;
  old_queue_write := queue_write;
  old_queue_read := queue_read;
  old_tracker := tracker;
  old_capture := capture;
  old_syndrome := syndrome;
  old_written := written;
  old_request_valid := request.valid;
  if taken then
    old_request_tag := request.tag;
    old_request := request.request;
  endif;

  -- return port
  clear_beat(port);
  if mem_edge & kind != NO_RETURN then
    port.valid := true;
    switch kind
    case GOOD:
      port.tag := tag;
      port.beat := beat;
      port.data := make_data(fabric[tag].request, beat);
    case LATE:
      port.tag := late.tag;
      port.beat := late.beat;
      port.data := late.data;
    else
      port.tag := tag;
      port.beat := beat;
      port.data := GARBAGE;
    endswitch;
  endif;

  -- CORE SIDE
  if core_reset then
    if RESET_CORE_SIDE then
      reset_core_side();
    endif;
  else

    -- descriptor port, gated by the reset
    if offer & credits > 0 & queue_count(old_queue_write, old_queue_read) < QUEUE & !sync_reset then
      queue[old_queue_write % QUEUE] := next_number;
      queue_write := (old_queue_write + 1) % (2*QUEUE);
      credits := credits - 1;
      next_number := (next_number + 1) % NUMBERS;
    endif;

    -- queue read against the completion pointer of the last clk_mem edge
    if take_row & read_pointer != old_complete then
      row := read_pointer % ROWS;
      slot := row / 2;
      assert !isundefined(ram[row]) "data: a row was read that holds no live data";
      assert ram[row] = make_data(read_pointer / 2, row % 2) "data: a row was read with another request's beat";
      assert poison[row] = data_bad(ram[row]) "data: the poison bit does not match the row";
      read_pointer := (read_pointer + 1) % (2*ROWS);
      if row % 2 = 1 then
        assert credits < SLOTS "ownership: a credit came back with every credit free";
        credits := credits + 1;
        assert owner[slot] "ownership: a slot was freed with no owner";
        owner[slot] := false;
        undefine ram[row - 1];
        undefine ram[row];
      endif;
    endif;
  endif;

  -- MEMORY SIDE
  if mem_edge & mem_reset then
    reset_mem_side();
  elsif mem_edge then

    -- row write from the syndrome register
    if old_syndrome.valid then
      row := 2 * old_syndrome.slot + old_syndrome.beat;
      assert sync_reset | owner[old_syndrome.slot] "ownership: a row was written in a slot with no owner";
      ram[row] := old_syndrome.data;
      written[row] := true;
      poison[row] := data_bad(old_syndrome.data);
    endif;

    -- tag lookup, at the port or from the return register
    if LOOKUP_AT_PORT then
      looked_up := port;
      syndrome := old_capture;
    else
      looked_up := old_capture;
    endif;
    if looked_up.valid then
      if old_tracker[looked_up.tag].valid &
         !old_tracker[looked_up.tag].received[looked_up.beat] &
         (old_tracker[looked_up.tag].issued | !HIT_AFTER_ISSUE) then
        looked_up.slot := old_tracker[looked_up.tag].slot;
        tracker[looked_up.tag].received[looked_up.beat] := true;
        if old_tracker[looked_up.tag].received[1 - looked_up.beat] then
          clear_entry(tracker[looked_up.tag]);
        endif;
        undefine looked_up.tag;
      else
        clear_beat(looked_up);
      endif;
    endif;
    if LOOKUP_AT_PORT then
      capture := looked_up;
    else
      syndrome := looked_up;
    endif;

    -- fabric request register
    if taken then
      tracker[old_request_tag].issued := true;
      request.valid := false;
      undefine request.tag;
      undefine request.request;
    endif;

    -- completion pointer, up to two rows, including the row written on this edge
    advance := 0;
    for step := 0 to 1 do
      row := (old_complete + step) % ROWS;
      if advance = step &
         allocated((old_complete + step) % (2*ROWS), old_allocate) &
         (old_written[row] | (old_syndrome.valid & 2 * old_syndrome.slot + old_syndrome.beat = row)) then
        advance := advance + 1;
      endif;
    end;
    complete := (old_complete + advance) % (2*ROWS);

    -- pop into the lowest free entry and the next slot
    free_found := false;
    for e : entry_t do
      if !free_found & (!old_tracker[e].valid | (ALLOCATE_SAME_EDGE & !tracker[e].valid)) then
        free_found := true;
        free_entry := e;
      endif;
    end;
    -- only into a request register that was empty before this edge, one
    -- request every two clk_mem edges as the return port needs
    if queue_count(old_queue_write, old_queue_read) > 0 & free_found & !old_request_valid then
      slot := old_allocate % SLOTS;
      if isundefined(queue[old_queue_read % QUEUE]) then
        assert sync_reset "order: a descriptor was popped from an empty queue";
        popped := STALE;
      else
        popped := queue[old_queue_read % QUEUE];
      endif;
      assert sync_reset | !owner[slot] "ownership: a slot was allocated while owned";
      owner[slot] := true;
      tracker[free_entry].valid := true;
      tracker[free_entry].issued := false;
      tracker[free_entry].slot := slot;
      tracker[free_entry].request := popped;
      tracker[free_entry].received[0] := false;
      tracker[free_entry].received[1] := false;
      written[2 * slot] := false;
      written[2 * slot + 1] := false;
      poison[2 * slot] := false;
      poison[2 * slot + 1] := false;
      request.valid := true;
      request.tag := free_entry;
      request.request := popped;
      undefine queue[old_queue_read % QUEUE];
      allocate := (old_allocate + 1) % NUMBERS;
      queue_read := (old_queue_read + 1) % (2*QUEUE);
    endif;
  endif;

  -- FABRIC
  if mem_edge then
    if taken then
      assert !fabric[old_request_tag].valid "ownership: the fabric took a tag that is outstanding";
    endif;
    if !LOOKUP_AT_PORT then
      capture := port;
    endif;
    switch kind
    case GOOD:
      fabric[tag].sent[beat] := true;
      if fabric[tag].sent[1 - beat] then
        if LATE_DUPLICATES then
          late.valid := true;
          late.tag := tag;
          late.beat := beat;
          late.data := GARBAGE;
        endif;
        clear_outstanding(fabric[tag]);
      endif;
    case LATE:
      clear_beat(late);
    else
    endswitch;
    if taken then
      fabric[old_request_tag].valid := true;
      fabric[old_request_tag].request := old_request;
      fabric[old_request_tag].sent[0] := false;
      fabric[old_request_tag].sent[1] := false;
    endif;
  endif;

  -- RESET
  core_reset := sync_reset;
  if mem_edge then
    mem_reset := sync_reset;
    if sync_reset then
      if held + 1 >= RESET_EDGES then
        sync_reset := false;
        held := 0;
      else
        held := held + 1;
      endif;
    endif;
  endif;
  if assert_reset then
    sync_reset := true;
    held := 0;
    mark_stale();
    if FABRIC_DROPS then
      clear_beat(late);
    else
      keep_one_beat();
    endif;
    for e : entry_t do
      clear_outstanding(fabric[e]);
    end;
  endif;

  phase := 1 - phase;
end;

-- Inputs: the scheduler's offer, the aligner asking for a row and the reset on
-- every edge, the fabric's request ready and return beat on clk_mem edges.
ruleset offer : boolean; take_row : boolean; assert_reset : boolean do
  rule "clk_core edge"
    phase = 0 & (assert_reset -> !sync_reset)
  ==>
  begin
    clock_edge(offer, take_row, false, 0, assert_reset);
  end;
end;

ruleset offer : boolean; take_row : boolean; assert_reset : boolean; ready : boolean; choice : choice_t do
  rule "clk_core and clk_mem edge"
    phase = 1 &
    (assert_reset -> !sync_reset) &
    (choice = 0 |
     (!sync_reset &
      (choice = 6*ENTRIES+1 -> late.valid) &
      (choice >= 1 & choice <= 2*ENTRIES ->
         fabric[(choice - 1) / 2].valid & !fabric[(choice - 1) / 2].sent[(choice - 1) % 2]) &
      (choice > 2*ENTRIES & choice <= 4*ENTRIES ->
         !fabric[(choice - 1 - 2*ENTRIES) / 2].valid &
         !(request.valid & ready & request.tag = (choice - 1 - 2*ENTRIES) / 2)) &
      (choice > 4*ENTRIES & choice <= 6*ENTRIES ->
         fabric[(choice - 1 - 4*ENTRIES) / 2].valid &
         fabric[(choice - 1 - 4*ENTRIES) / 2].sent[(choice - 1) % 2] &
         !fabric[(choice - 1 - 4*ENTRIES) / 2].sent[1 - (choice - 1) % 2])))
  ==>
  begin
    clock_edge(offer, take_row, ready, choice, assert_reset);
  end;
end;

-- PROPERTIES

invariant "ownership: the tracker and the fabric agree on the owner of a tag"
  forall e : entry_t do
    tracker[e].valid & tracker[e].issued & fabric[e].valid & !sync_reset ->
      tracker[e].request = fabric[e].request
  end;

invariant "ownership: one entry per slot"
  forall e : entry_t do forall f : entry_t do
    e != f & tracker[e].valid & tracker[f].valid & !sync_reset -> tracker[e].slot != tracker[f].slot
  end end;

invariant "order: the completion pointer stays within one queue of the read pointer"
  sync_reset | core_reset | mem_reset | (complete + 2*ROWS - read_pointer) % (2*ROWS) <= ROWS;

liveness "deadlock: every credit can come back"
  !sync_reset & credits = SLOTS;
