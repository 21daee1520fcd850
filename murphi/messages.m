-- ----------------------------------------------------------------------
-- messages.m
-- Message model of one pseudo-channel
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes and fixes
-- ----------------------------------------------------------------------

const
  RING_COUNT      : 2;
  RING_SLOTS      : 2;
  WINDOW_ENTRIES  : 2;
  RETRY_SLOTS     : 3;
  REQUEST_LIMIT   : 3;

  -- Two write values tell the last write from any earlier one.
  VALUE_COUNT     : 2;

  -- Budgets of the replay and credit start states
  REPLAY_REQUESTS : 5;
  REPLAY_ERRORS   : 2;
  CREDIT_REQUESTS : 4;
  CREDIT_CAPS     : 2;
  CREDIT_ERRORS   : 0;

  -- One cap unit per ring, like the floor of 8 for a channel's eight rings
  CAP_MIN         : 2;
  CAP_MAX         : 4;

  -- Each fix is true here, and a fault run sets one false.
  HOLD_NEW_COLUMNS        : true;
  REPLAY_IN_REPORT_ORDER  : true;
  RESERVE_REPLAY_ENTRY    : true;
  REPLAY_SETS_DEPENDENCY  : true;
  RESERVE_CAP_PER_RING    : true;
  RESERVED_ABOVE_LOWERED  : true;
  REQUESTER_WAITS         : true;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  -- A ring also names the one address that it carries.
  Ring        : scalarset(RING_COUNT);
  RingIndex   : 0 .. RING_SLOTS - 1;
  RingCount   : 0 .. RING_SLOTS;
  Entry       : scalarset(WINDOW_ENTRIES);
  EntryCount  : 0 .. WINDOW_ENTRIES;
  Slot        : scalarset(RETRY_SLOTS);
  QueueIndex  : 0 .. RETRY_SLOTS - 1;
  SlotCount   : 0 .. RETRY_SLOTS;
  Open        : 0 .. RING_SLOTS + RETRY_SLOTS;
  CapValue    : CAP_MIN .. CAP_MAX;
  Shared      : 0 .. CAP_MAX;
  RequestLeft : 0 .. REPLAY_REQUESTS;
  CapLeft     : 0 .. CREDIT_CAPS;
  ErrorLeft   : 0 .. REPLAY_ERRORS;
  Setup       : enum { REPLAY_CAREFUL, REPLAY_FREE, CREDIT_FREE };

  Data        : 0 .. VALUE_COUNT - 1;

  Opcode      : enum { RD, WR, CFG };
  SlotState   : enum { FREE, WAITING, ISSUED, REPLAY_QUEUED };

  Descriptor : record
    opcode : Opcode;
    data   : Data;
    cap    : CapValue;
  end;

  RingState : record
    count : RingCount;
    slot  : array [RingIndex] of Descriptor;
  end;

  WindowEntry : record
    valid   : boolean;
    slot    : Slot;
    replay  : boolean;
    depends : array [Entry] of boolean;
  end;

  RetrySlot : record
    state      : SlotState;
    generation : boolean;
    replay     : boolean;
    address    : Ring;
    opcode     : Opcode;
    data       : Data;
  end;

  Completion : record
    valid        : boolean;
    generation   : boolean;
    data         : Data;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- Every run is finite, so a state with no rule enabled is a deadlock.
  requests_left    : RequestLeft;
  cap_writes_left  : CapLeft;
  errors_left      : ErrorLeft;

  -- requester on the mesh
  careful          : boolean;
  credits          : array [Ring] of RingCount;
  pending          : boolean;
  pending_ring     : Ring;
  pending_desc     : Descriptor;
  last_written     : array [Ring] of Data;
  reads_open       : array [Ring] of Open;
  writes_open      : array [Ring] of Open;

  -- rings and credit arbiter
  ring             : array [Ring] of RingState;
  freed            : array [Ring] of RingCount;
  charge           : array [Ring] of RingCount;
  cap              : CapValue;
  shared_limit     : Shared;

  -- configuration unit and cap handshake
  config_value     : CapValue;
  config_dirty     : boolean;
  config_busy      : boolean;
  cap_request      : boolean;
  cap_request_value: CapValue;

  -- window and window credits at the top
  window_credits   : EntryCount;
  releases         : EntryCount;
  window           : array [Entry] of WindowEntry;

  -- retry list
  retry            : array [Slot] of RetrySlot;
  replay_count     : SlotCount;
  replay_queue     : array [QueueIndex] of Slot;

  -- data path and DRAM
  completion       : array [Slot] of Completion;
  memory           : array [Ring] of Data;

  -- order observers
  accepted_before  : array [Slot] of array [Slot] of boolean;
  reported_before  : array [Slot] of array [Slot] of boolean;

-- ----------------------------------------------------------------------
-- Queries and updates
-- ----------------------------------------------------------------------

function next_value(v : Data) : Data;
begin
  if v = VALUE_COUNT - 1 then
    return 0;
  else
    return v + 1;
  endif;
end;

function free_entries() : EntryCount;
var n : EntryCount;
begin
  n := 0;
  for e : Entry do
    if !window[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function hold() : boolean;
begin
  return HOLD_NEW_COLUMNS & replay_count > 0;
end;

function entry_address(e : Entry) : Ring;
begin
  return retry[window[e].slot].address;
end;

function charge_total() : Shared;
var n : Shared;
begin
  n := 0;
  for r : Ring do
    n := n + charge[r];
  endfor;
  return n;
end;

function shared_in_use() : Shared;
var n : Shared;
begin
  n := 0;
  for r : Ring do
    if charge[r] > 0 then
      n := n + charge[r] - 1;
    endif;
  endfor;
  return n;
end;

-- credit eligibility
function may_grant(r : Ring) : boolean;
begin
  if charge[r] = RING_SLOTS then
    return false;
  endif;

  if RESERVE_CAP_PER_RING then
    if charge[r] = 0 & (RESERVED_ABOVE_LOWERED | charge_total() < cap) then
      return true;
    endif;
    return shared_in_use() < cap - RING_COUNT;
  else
    return charge_total() < cap;
  endif;
end;

function permitted(r : Ring; d : Descriptor) : boolean;
begin
  if d.opcode = CFG | !careful | !REQUESTER_WAITS then
    return true;
  endif;

  if d.opcode = RD then
    return writes_open[r] = 0;
  else
    return reads_open[r] = 0 & writes_open[r] = 0;
  endif;
end;

function requests_held() : SlotCount;
var n : SlotCount;
begin
  n := 0;
  for s : Slot do
    if retry[s].state != FREE then
      n := n + 1;
    endif;
  endfor;
  for r : Ring do
    for i : RingIndex do
      if i < ring[r].count then
        if ring[r].slot[i].opcode != CFG then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  if pending then
    if pending_desc.opcode != CFG then
      n := n + 1;
    endif;
  endif;
  return n;
end;

function request_in_flight() : boolean;
begin
  return exists s : Slot do retry[s].state != FREE endexists
       | exists r : Ring do ring[r].count > 0 endexists;
end;

procedure pop_ring(r : Ring);
begin
  for i : RingIndex do
    if i < RING_SLOTS - 1 & i + 1 < ring[r].count then
      ring[r].slot[i] := ring[r].slot[i + 1];
    endif;
  endfor;
  ring[r].count := ring[r].count - 1;
  undefine ring[r].slot[ring[r].count];
  freed[r] := freed[r] + 1;
end;

procedure clear_entry(e : Entry);
begin
  for i : Entry do
    window[i].depends[e] := false;
  endfor;
  window[e].valid := false;
  undefine window[e].slot;
  undefine window[e].replay;
  for j : Entry do
    window[e].depends[j] := false;
  endfor;
  releases := releases + 1;
end;

procedure free_slot(s : Slot);
begin
  retry[s].state := FREE;
  undefine retry[s].generation;
  undefine retry[s].replay;
  undefine retry[s].address;
  undefine retry[s].opcode;
  undefine retry[s].data;
  for t : Slot do
    accepted_before[s][t] := false;
    accepted_before[t][s] := false;
    reported_before[s][t] := false;
    reported_before[t][s] := false;
  endfor;
end;

-- ----------------------------------------------------------------------
-- Requester
-- ----------------------------------------------------------------------

procedure send(r : Ring; desc : Descriptor);
var d : Descriptor;
begin
  d := desc;
  assert ring[r].count < RING_SLOTS "descriptor sent to a full ring";

  -- Data and open requests are tracked for the careful requester only.
  if careful then
    switch d.opcode
    case RD:
      d.data := last_written[r];
      reads_open[r] := reads_open[r] + 1;
    case WR:
      last_written[r] := next_value(last_written[r]);
      d.data := last_written[r];
      writes_open[r] := writes_open[r] + 1;
    else
    endswitch;
  endif;

  credits[r] := credits[r] - 1;
  ring[r].slot[ring[r].count] := d;
  ring[r].count := ring[r].count + 1;
end;

-- A descriptor goes out at once when its credit is there, and otherwise
-- blocks the requester until it is.
ruleset r : Ring; op : Opcode; c : CapValue do
  rule "requester offers a descriptor"
    !pending
    & (op = CFG | c = CAP_MIN)
    & (op != WR | careful)
    & (op = CFG -> cap_writes_left > 0)
    & (op != CFG -> (requests_left > 0 & requests_held() < REQUEST_LIMIT))
  ==>
  var d : Descriptor;
  begin
    if op = CFG then
      cap_writes_left := cap_writes_left - 1;
    else
      requests_left := requests_left - 1;
    endif;

    d.opcode := op;
    undefine d.data;
    if op = CFG then
      d.cap := c;
    else
      undefine d.cap;
    endif;

    if credits[r] > 0 & permitted(r, d) then
      send(r, d);
    else
      pending := true;
      pending_ring := r;
      pending_desc := d;
    endif;
  end;
end;

rule "blocked descriptor sent"
  pending
  & credits[pending_ring] > 0
  & permitted(pending_ring, pending_desc)
==>
begin
  send(pending_ring, pending_desc);
  pending := false;
  undefine pending_ring;
  undefine pending_desc;
end;

-- ----------------------------------------------------------------------
-- Credit arbiter and pointer crossing
-- ----------------------------------------------------------------------

ruleset r : Ring do
  rule "freed slot seen on the mesh side"
    freed[r] > 0
  ==>
  begin
    assert charge[r] > 0 "freed slot without charge";
    freed[r] := freed[r] - 1;
    charge[r] := charge[r] - 1;
    if shared_limit > shared_in_use() & shared_limit > cap - RING_COUNT then
      shared_limit := shared_in_use();
      if shared_limit < cap - RING_COUNT then
        shared_limit := cap - RING_COUNT;
      endif;
    endif;
  end;
end;

-- Any eligible ring may win, which covers the round-robin order.
ruleset r : Ring do
  rule "credit returned"
    may_grant(r)
  ==>
  begin
    charge[r] := charge[r] + 1;
    credits[r] := credits[r] + 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Configuration unit
-- ----------------------------------------------------------------------

ruleset r : Ring do
  rule "cap write leaves its ring"
    ring[r].count > 0 & ring[r].slot[0].opcode = CFG
  ==>
  begin
    config_value := ring[r].slot[0].cap;
    config_dirty := true;
    pop_ring(r);
  end;
end;

rule "cap request sent"
  config_dirty & !config_busy
==>
begin
  assert !cap_request "cap request while one is in flight";
  cap_request := true;
  cap_request_value := config_value;
  undefine config_value;
  config_busy := true;
  config_dirty := false;
end;

rule "cap request taken on the mesh side"
  cap_request
==>
begin
  cap := cap_request_value;
  if shared_in_use() > cap - RING_COUNT then
    shared_limit := shared_in_use();
  else
    shared_limit := cap - RING_COUNT;
  endif;
  cap_request := false;
  undefine cap_request_value;

  -- acknowledge back in the same step
  assert config_busy "cap acknowledge without a request";
  config_busy := false;
end;

-- ----------------------------------------------------------------------
-- Window entry
-- ----------------------------------------------------------------------

ruleset r : Ring; s : Slot; e : Entry do
  rule "request enters the window"
    ring[r].count > 0
    & ring[r].slot[0].opcode != CFG
    & retry[s].state = FREE
    & !window[e].valid
    & (RESERVE_REPLAY_ENTRY -> window_credits >= 2)
    & window_credits >= 1
  ==>
  begin
    -- slot allocation
    retry[s].state := WAITING;
    retry[s].generation := false;
    retry[s].replay := false;
    retry[s].address := r;
    retry[s].opcode := ring[r].slot[0].opcode;
    if careful then
      retry[s].data := ring[r].slot[0].data;
    else
      undefine retry[s].data;
    endif;
    for t : Slot do
      if t != s & retry[t].state != FREE & retry[t].address = r then
        accepted_before[t][s] := true;
      endif;
    endfor;

    -- window entry with its dependencies
    window[e].valid := true;
    window[e].slot := s;
    window[e].replay := false;
    for j : Entry do
      window[e].depends[j] := window[j].valid & j != e & entry_address(j) = r;
    endfor;

    window_credits := window_credits - 1;
    pop_ring(r);
  end;
end;

ruleset e : Entry do
  rule "replay enters the window"
    replay_count > 0 & window_credits >= 1 & !window[e].valid
  ==>
  var s : Slot;
  var a : Ring;
  begin
    if REPLAY_IN_REPORT_ORDER then
      s := replay_queue[0];
      for i : QueueIndex do
        if i < RETRY_SLOTS - 1 & i + 1 < replay_count then
          replay_queue[i] := replay_queue[i + 1];
        endif;
      endfor;
    else
      s := replay_queue[replay_count - 1];
    endif;
    a := retry[s].address;

    replay_count := replay_count - 1;
    undefine replay_queue[replay_count];

    retry[s].state := WAITING;

    -- Replays are older than every new request and keep report order.
    window[e].valid := true;
    window[e].slot := s;
    window[e].replay := true;
    for j : Entry do
      window[e].depends[j] := window[j].valid & j != e
                              & window[j].replay & entry_address(j) = a;
    endfor;
    if REPLAY_SETS_DEPENDENCY then
      for j : Entry do
        if window[j].valid & j != e & !window[j].replay & entry_address(j) = a then
          window[j].depends[e] := true;
        endif;
      endfor;
    endif;

    window_credits := window_credits - 1;
  end;
end;

rule "window release reaches the top"
  releases > 0
==>
begin
  releases := releases - 1;
  window_credits := window_credits + 1;
end;

-- ----------------------------------------------------------------------
-- Issue and the data path
-- ----------------------------------------------------------------------

ruleset e : Entry do
  rule "column command issues"
    window[e].valid
    & !(exists j : Entry do window[e].depends[j] endexists)
    & (window[e].replay | !hold())
  ==>
  var s : Slot;
  var a : Ring;
  begin
    s := window[e].slot;
    a := retry[s].address;

    -- order observer
    for t : Slot do
      if t != s & retry[t].state != FREE & retry[t].address = a then
        if !window[e].replay then
          assert !(accepted_before[t][s]
                   & (retry[t].state = WAITING | retry[t].state = REPLAY_QUEUED))
                 "same-address request overtaken";
        else
          assert !(reported_before[t][s]
                   & (retry[t].state = REPLAY_QUEUED
                      | (retry[t].state = WAITING & retry[t].replay)))
                 "replays out of report order";
        endif;
      endif;
    endfor;

    -- DRAM access
    completion[s].valid := true;
    completion[s].generation := retry[s].generation;
    if !careful then
      undefine completion[s].data;
    elsif retry[s].opcode = WR then
      memory[a] := retry[s].data;
      undefine completion[s].data;
    else
      completion[s].data := memory[a];
    endif;

    retry[s].state := ISSUED;
    clear_entry(e);
  end;
end;

-- A write reported with a parity error is taken to have written its data.
ruleset s : Slot; parity_error : boolean do
  rule "completion taken"
    completion[s].valid
    & (parity_error -> errors_left > 0)
  ==>
  var a : Ring;
  begin
    assert retry[s].state = ISSUED
           & retry[s].generation = completion[s].generation
           "completion for a slot that expects none";
    a := retry[s].address;

    if parity_error then
      errors_left := errors_left - 1;
      retry[s].generation := !retry[s].generation;
      retry[s].replay := true;
      retry[s].state := REPLAY_QUEUED;
      for t : Slot do
        reported_before[t][s] := t != s & retry[t].state != FREE & retry[t].address = a
                                 & retry[t].replay
                                 & (retry[t].state = REPLAY_QUEUED | retry[t].state = WAITING);
        reported_before[s][t] := false;
      endfor;
      replay_queue[replay_count] := s;
      replay_count := replay_count + 1;
    else
      if careful & retry[s].opcode = RD then
        assert completion[s].data = retry[s].data "read returned other data than the last earlier write";
        reads_open[a] := reads_open[a] - 1;
      elsif careful then
        writes_open[a] := writes_open[a] - 1;
      endif;
      free_slot(s);
    endif;

    completion[s].valid := false;
    undefine completion[s].generation;
    undefine completion[s].data;
  end;
end;

-- ----------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------

ruleset setup : Setup do
  startstate "after reset"
  begin
    careful := setup = REPLAY_CAREFUL;
    if setup = CREDIT_FREE then
      requests_left := CREDIT_REQUESTS;
      cap_writes_left := CREDIT_CAPS;
      errors_left := CREDIT_ERRORS;
    else
      requests_left := REPLAY_REQUESTS;
      cap_writes_left := 0;
      errors_left := REPLAY_ERRORS;
    endif;
    pending := false;
    undefine pending_ring;
    undefine pending_desc;
    for r : Ring do
      credits[r] := 0;
      ring[r].count := 0;
      undefine ring[r].slot;
      freed[r] := 0;
      charge[r] := 0;
      if careful then
        last_written[r] := 0;
        reads_open[r] := 0;
        writes_open[r] := 0;
        memory[r] := 0;
      else
        undefine last_written[r];
        undefine reads_open[r];
        undefine writes_open[r];
        undefine memory[r];
      endif;
    endfor;
    cap := CAP_MAX;
    shared_limit := CAP_MAX - RING_COUNT;

    undefine config_value;
    config_dirty := false;
    config_busy := false;
    cap_request := false;
    undefine cap_request_value;

    window_credits := WINDOW_ENTRIES;
    releases := 0;
    for e : Entry do
      window[e].valid := false;
      undefine window[e].slot;
      undefine window[e].replay;
      for j : Entry do
        window[e].depends[j] := false;
      endfor;
    endfor;

    for s : Slot do
      free_slot(s);
      completion[s].valid := false;
      undefine completion[s].generation;
      undefine completion[s].data;
    endfor;
    replay_count := 0;
    undefine replay_queue;
  end;
end;

-- ----------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------

invariant "window entry owns a waiting slot"
  forall e : Entry do
    window[e].valid -> retry[window[e].slot].state = WAITING
  endforall;

invariant "waiting slot owned by exactly one entry"
  forall s : Slot do
    retry[s].state = WAITING ->
      exists e : Entry do window[e].valid & window[e].slot = s endexists
      & forall e : Entry do forall f : Entry do
          (e != f & window[e].valid & window[f].valid) -> window[e].slot != window[f].slot
        endforall endforall
  endforall;

invariant "queued replay listed exactly once"
  forall s : Slot do
    retry[s].state = REPLAY_QUEUED ->
      exists i : QueueIndex do i < replay_count & replay_queue[i] = s endexists
  endforall
  & forall i : QueueIndex do
      i < replay_count -> retry[replay_queue[i]].state = REPLAY_QUEUED
    endforall;

invariant "issued slot has one completion in flight"
  forall s : Slot do
    (retry[s].state = ISSUED) = completion[s].valid
  endforall;

invariant "replay entry matches its slot"
  forall e : Entry do
    window[e].valid -> window[e].replay = retry[window[e].slot].replay
  endforall;

-- ----------------------------------------------------------------------
-- Credits and caps
-- ----------------------------------------------------------------------

invariant "ring credits conserved"
  forall r : Ring do
    credits[r] + ring[r].count + freed[r] = charge[r]
    & charge[r] <= RING_SLOTS
  endforall;

invariant "window credits conserved"
  window_credits + releases + (WINDOW_ENTRIES - free_entries()) = WINDOW_ENTRIES;

invariant "shared credits within the cap"
  RESERVE_CAP_PER_RING -> shared_in_use() <= shared_limit;

-- ----------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------

invariant "quiet address holds the last write"
  forall a : Ring do
    (careful & reads_open[a] = 0 & writes_open[a] = 0) -> memory[a] = last_written[a]
  endforall;

-- ----------------------------------------------------------------------
-- Deadlock
-- ----------------------------------------------------------------------

rule "run complete"
  requests_left = 0 & cap_writes_left = 0
  & !pending & !request_in_flight() & !config_busy & !config_dirty
==>
begin
end;
