-- ----------------------------------------------------------------------
-- pipeline.m
-- Cycle model of the pick pipeline
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes, timers and fixes
-- ----------------------------------------------------------------------

const
  WINDOW_ENTRIES  : 3;
  RETRY_SLOTS     : 3;
  BANK_COUNT      : 2;
  ROW_COUNT       : 2;

  REQUEST_BUDGET  : 3;
  ERROR_BUDGET    : 2;
  REFRESH_BUDGET  : 1;

  -- Timers are cut to the smallest values that keep their order. Column
  -- to column, ACT to column and PRE to ACT take one cycle and need no
  -- counter.
  T_WTR           : 2;
  T_RTP           : 2;
  T_RFC           : 2;

  -- Longest wait with work in the window and no command, and longest
  -- wait of an urgent refresh, at these timers.
  STALL_LIMIT     : 5;
  REFRESH_LIMIT   : 6;

  -- Column block on a bank whose oldest entry misses: 0 never, 1 only
  -- while its PRE is ready, 2 always.
  BANK_RULE               : 2;

  -- Each fix is true here, and a fault run sets one false.
  SAME_ADDRESS_DEPENDENCY : true;
  DEPENDENCY_BYPASS       : true;
  HOLD_NEW_COLUMNS        : true;
  HOLD_UNTIL_ENTRY        : true;
  REPLAY_SETS_DEPENDENCY  : true;
  URGENT_REFRESH_BLOCKS   : true;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  Entry       : scalarset(WINDOW_ENTRIES);
  EntryCount  : 0 .. WINDOW_ENTRIES;
  Slot        : scalarset(RETRY_SLOTS);
  SlotCount   : 0 .. RETRY_SLOTS;
  QueueIndex  : 0 .. RETRY_SLOTS - 1;
  Bank        : 0 .. BANK_COUNT - 1;
  Row         : 0 .. ROW_COUNT - 1;
  Opcode      : enum { RD, WR };
  SlotState   : enum { FREE, WAITING, ISSUED, REPLAY_QUEUED };
  RowCommand  : enum { NONE, ACT, PRE, REFPB };
  Phase       : enum { DESIGN, OFFER, REPORT, DEBT };

  WindowEntry : record
    valid   : boolean;
    slot    : Slot;
    replay  : boolean;
    older   : array [Entry] of boolean;
    depends : array [Entry] of boolean;
  end;

  RetrySlot : record
    state      : SlotState;
    generation : boolean;
    replay     : boolean;
    opcode     : Opcode;
    bank       : Bank;
    row        : Row;
  end;

  BankState : record
    open         : boolean;
    row          : Row;
    pre_wait     : 0 .. T_RTP - 1;
    refresh_busy : 0 .. T_RFC - 1;
    urgent       : boolean;
    urgent_age   : 0 .. REFRESH_LIMIT;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  requests_left   : 0 .. REQUEST_BUDGET;
  errors_left     : 0 .. ERROR_BUDGET;
  refreshes_left  : 0 .. REFRESH_BUDGET;

  -- top registers
  win_valid       : boolean;
  win_replay      : boolean;
  win_slot        : Slot;
  credits         : EntryCount;
  hold            : boolean;
  cpl_valid       : boolean;
  cpl_slot        : Slot;
  cpl_generation  : boolean;
  cpl_error       : boolean;

  -- retry list
  retry           : array [Slot] of RetrySlot;
  replay_count    : SlotCount;
  replay_queue    : array [QueueIndex] of Slot;

  -- partition state
  window          : array [Entry] of WindowEntry;
  release         : boolean;
  bank            : array [Bank] of BankState;
  wtr_wait        : 0 .. T_WTR - 1;
  row_cycle       : boolean;

  -- The edge is taken in two steps: the design's own update, then the
  -- inputs of the cycle, which the first step's decisions qualify.
  phase           : Phase;
  offer_allowed   : boolean;
  issued_now      : boolean;
  issued_slot     : Slot;

  -- observers
  accepted_before : array [Slot] of array [Slot] of boolean;
  reported_before : array [Slot] of array [Slot] of boolean;
  stall           : 0 .. STALL_LIMIT;

-- ----------------------------------------------------------------------
-- Window queries on the start-of-cycle state
-- ----------------------------------------------------------------------

function same_address(s : Slot; t : Slot) : boolean;
begin
  return retry[s].bank = retry[t].bank & retry[s].row = retry[t].row;
end;

function entry_bank(e : Entry) : Bank;
begin
  return retry[window[e].slot].bank;
end;

function entry_row(e : Entry) : Row;
begin
  return retry[window[e].slot].row;
end;

-- Row command that bank b asks for, given whether its oldest entry
-- misses the open row and whether it has entries at all.
function row_request(b : Bank; miss : boolean; wanted : boolean) : RowCommand;
begin
  if bank[b].refresh_busy > 0 then
    return NONE;
  endif;

  if bank[b].urgent then
    if !bank[b].open then
      return REFPB;
    endif;
    if bank[b].pre_wait = 0 then
      return PRE;
    endif;
    if URGENT_REFRESH_BLOCKS then
      return NONE;
    endif;
  endif;

  if !wanted then
    return NONE;
  endif;
  if !bank[b].open then
    return ACT;
  endif;
  if miss & bank[b].pre_wait = 0 then
    return PRE;
  endif;
  return NONE;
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

function has_free_slot() : boolean;
begin
  return exists s : Slot do retry[s].state = FREE endexists;
end;

-- ----------------------------------------------------------------------
-- Slot and entry updates
-- ----------------------------------------------------------------------

procedure free_slot(s : Slot);
begin
  retry[s].state := FREE;
  undefine retry[s].generation;
  undefine retry[s].replay;
  undefine retry[s].opcode;
  undefine retry[s].bank;
  undefine retry[s].row;
  for t : Slot do
    accepted_before[s][t] := false;
    accepted_before[t][s] := false;
    reported_before[s][t] := false;
    reported_before[t][s] := false;
  endfor;
end;

procedure clear_entry(e : Entry);
begin
  for i : Entry do
    window[i].depends[e] := false;
    window[i].older[e] := false;
    window[e].older[i] := false;
    window[e].depends[i] := false;
  endfor;
  window[e].valid := false;
  undefine window[e].slot;
  undefine window[e].replay;
end;

-- ----------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------

procedure clock();
var head         : array [Entry] of boolean;
var ready        : array [Entry] of boolean;
var miss         : array [Bank] of boolean;
var wanted       : array [Bank] of boolean;
var blocked      : array [Bank] of boolean;
var request      : array [Bank] of RowCommand;
var head_row     : array [Bank] of Row;
var column_entry : Entry;
var column_valid : boolean;
var column_slot  : Slot;
var row_bank     : Bank;
var row_command  : RowCommand;
var leaving      : array [Entry] of boolean;
var enter        : Entry;
var enter_older  : array [Entry] of boolean;
var enter_depends: array [Entry] of boolean;
var found        : boolean;
var progress     : boolean;
var work         : boolean;
var replay_read  : boolean;
var ahead        : boolean;
var s            : Slot;
var b            : Bank;
begin
  work := win_valid | replay_count > 0
        | exists e : Entry do window[e].valid endexists
        | exists k : Bank do bank[k].urgent endexists;
  progress := false;

  -- oldest entry of each bank
  for e : Entry do
    head[e] := window[e].valid
               & !exists j : Entry do
                    window[j].valid & j != e & entry_bank(j) = entry_bank(e) & window[j].older[e]
                  endexists;
  endfor;
  for k : Bank do
    wanted[k] := false;
    miss[k] := false;
    undefine head_row[k];
    for e : Entry do
      if head[e] & entry_bank(e) = k then
        wanted[k] := true;
        head_row[k] := entry_row(e);
        miss[k] := bank[k].open & entry_row(e) != bank[k].row;
      endif;
    endfor;

    blocked[k] := bank[k].refresh_busy > 0
                  | (bank[k].urgent & (URGENT_REFRESH_BLOCKS | (bank[k].open & bank[k].pre_wait = 0)))
                  | (BANK_RULE = 1 & miss[k] & bank[k].pre_wait = 0)
                  | (BANK_RULE = 2 & miss[k]);
    request[k] := row_request(k, miss[k], wanted[k]);
  endfor;

  -- oldest ready column
  for e : Entry do
    ready[e] := false;
    if window[e].valid then
      s := window[e].slot;
      b := retry[s].bank;
      ready[e] := !(exists j : Entry do window[e].depends[j] endexists)
                  & !(hold & !window[e].replay)
                  & bank[b].open & bank[b].row = retry[s].row
                  & !(retry[s].opcode = RD & wtr_wait > 0)
                  & !blocked[b];
    endif;
  endfor;
  column_valid := false;
  for e : Entry do
    if ready[e] & !exists j : Entry do ready[j] & window[j].older[e] endexists then
      column_valid := true;
      column_entry := e;
    endif;
  endfor;
  for e : Entry do
    leaving[e] := column_valid & e = column_entry;
  endfor;

  -- Refresh goes first on the row slot, then the bank whose oldest entry
  -- is older. Row commands issue on own row cycles only.
  row_command := NONE;
  if row_cycle then
    for k : Bank do
      if request[k] != NONE then
        ahead := false;
        for c : Bank do
          if c != k & request[c] != NONE then
            if bank[c].urgent != bank[k].urgent then
              ahead := ahead | bank[c].urgent;
            elsif bank[c].urgent then
              ahead := ahead | c < k;
            else
              ahead := ahead
                       | exists i : Entry do
                           head[i] & entry_bank(i) = c
                           & exists j : Entry do
                               head[j] & entry_bank(j) = k & window[i].older[j]
                             endexists
                         endexists;
            endif;
          endif;
        endfor;
        if !ahead then
          row_bank := k;
          row_command := request[k];
        endif;
      endif;
    endfor;
  endif;

  if column_valid & row_command != NONE then
    assert row_bank != entry_bank(column_entry)
           "row and column command to one bank in one cycle";
  endif;

  -- order observer
  if column_valid then
    progress := true;
    column_slot := window[column_entry].slot;
    assert bank[entry_bank(column_entry)].open
           & bank[entry_bank(column_entry)].row = entry_row(column_entry)
           "column command to a bank without its row open";
    assert BANK_RULE = 0 | !miss[entry_bank(column_entry)]
           "column command passes an oldest entry that needs another row";

    for t : Slot do
      if t != column_slot & retry[t].state != FREE then
        if same_address(t, column_slot) then
          if !window[column_entry].replay then
            assert !(accepted_before[t][column_slot]
                     & (retry[t].state = WAITING | retry[t].state = REPLAY_QUEUED))
                   "same-address request overtaken";
          else
            assert !(reported_before[t][column_slot]
                     & (retry[t].state = REPLAY_QUEUED
                        | (retry[t].state = WAITING & retry[t].replay)))
                   "replays out of report order";
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- entry compare
  if win_valid then
    progress := true;
    found := false;
    for e : Entry do
      if !found & !window[e].valid then
        found := true;
        enter := e;
      endif;
    endfor;
    assert found "window entry sent to a full window";

    -- Without the bypass an entry leaving in this cycle still sets a bit.
    for j : Entry do
      if j != enter & window[j].valid then
        enter_depends[j] := SAME_ADDRESS_DEPENDENCY
                            & same_address(window[j].slot, win_slot)
                            & (!win_replay | window[j].replay)
                            & !(DEPENDENCY_BYPASS & leaving[j]);
        enter_older[j] := win_replay & !window[j].replay;
      else
        enter_depends[j] := false;
        enter_older[j] := false;
      endif;
    endfor;
  endif;

  -- top's entry decision
  replay_read := replay_count > 0 & credits >= 1;
  -- A new request needs two credits, so one entry is always left for a replay.
  offer_allowed := !replay_read & has_free_slot() & credits >= 2;

  -- column command leaves the window
  issued_now := column_valid;
  if column_valid then
    retry[column_slot].state := ISSUED;
    issued_slot := column_slot;
    clear_entry(column_entry);
  else
    undefine issued_slot;
  endif;

  -- window entry write
  if win_valid then
    s := win_slot;
    window[enter].valid := true;
    window[enter].slot := s;
    window[enter].replay := win_replay;
    for j : Entry do
      window[enter].older[j] := enter_older[j];
      window[enter].depends[j] := enter_depends[j];
      if j != enter & window[j].valid then
        window[j].older[enter] := !enter_older[j];
        if REPLAY_SETS_DEPENDENCY & win_replay & !window[j].replay
           & same_address(window[j].slot, s) then
          window[j].depends[enter] := true;
        endif;
      endif;
    endfor;
  endif;

  -- replay read
  if replay_read then
    s := replay_queue[0];
    for i : QueueIndex do
      if i < RETRY_SLOTS - 1 & i + 1 < replay_count then
        replay_queue[i] := replay_queue[i + 1];
      endif;
    endfor;
    replay_count := replay_count - 1;
    undefine replay_queue[replay_count];
    retry[s].state := WAITING;
    win_valid := true;
    win_replay := true;
    win_slot := s;
    credits := credits - 1;
  else
    win_valid := false;
    undefine win_replay;
    undefine win_slot;
  endif;

  -- window credits
  if release then
    credits := credits + 1;
  endif;
  release := column_valid;

  -- registered completion
  if cpl_valid then
    s := cpl_slot;
    assert retry[s].state = ISSUED & retry[s].generation = cpl_generation
           "completion for a slot that expects none";
    if cpl_error then
      retry[s].generation := !retry[s].generation;
      retry[s].replay := true;
      retry[s].state := REPLAY_QUEUED;
      for t : Slot do
        reported_before[t][s] := t != s & retry[t].state != FREE
                                 & same_address(t, s) & retry[t].replay
                                 & (retry[t].state = REPLAY_QUEUED | retry[t].state = WAITING);
        reported_before[s][t] := false;
      endfor;
      replay_queue[replay_count] := s;
      replay_count := replay_count + 1;
    else
      free_slot(s);
    endif;
  endif;

  cpl_valid := false;
  undefine cpl_slot;
  undefine cpl_generation;
  undefine cpl_error;

  -- Hold runs from the registered error until the window holds the
  -- replay, so it stays up while the replay sits in the entry register.
  hold := HOLD_NEW_COLUMNS
          & (replay_count > 0 | (HOLD_UNTIL_ENTRY & win_valid & win_replay));

  -- bank timers
  for b : Bank do
    if bank[b].pre_wait > 0 then
      bank[b].pre_wait := bank[b].pre_wait - 1;
    endif;
    if bank[b].refresh_busy > 0 then
      bank[b].refresh_busy := bank[b].refresh_busy - 1;
    endif;
    if bank[b].urgent then
      if bank[b].urgent_age < REFRESH_LIMIT then
        bank[b].urgent_age := bank[b].urgent_age + 1;
      endif;
    endif;
  endfor;
  if wtr_wait > 0 then
    wtr_wait := wtr_wait - 1;
  endif;

  if column_valid then
    if retry[column_slot].opcode = WR then
      wtr_wait := T_WTR - 1;
    endif;
    bank[retry[column_slot].bank].pre_wait := T_RTP - 1;
  endif;

  switch row_command
  case ACT:
    progress := true;
    bank[row_bank].open := true;
    bank[row_bank].row := head_row[row_bank];
  case PRE:
    progress := true;
    bank[row_bank].open := false;
    undefine bank[row_bank].row;
  case REFPB:
    progress := true;
    assert !bank[row_bank].open "refresh to an open bank";
    bank[row_bank].refresh_busy := T_RFC - 1;
    bank[row_bank].urgent := false;
    undefine bank[row_bank].urgent_age;
  else
  endswitch;

  row_cycle := !row_cycle;

  -- stall observer
  if !work | progress then
    stall := 0;
  elsif stall < STALL_LIMIT then
    stall := stall + 1;
  endif;
end;

procedure end_of_inputs();
begin
  phase := DESIGN;
  offer_allowed := false;
  issued_now := false;
  undefine issued_slot;
end;

-- ----------------------------------------------------------------------
-- Inputs of one cycle
-- ----------------------------------------------------------------------

rule "clock edge"
  phase = DESIGN
==>
begin
  clock();
  phase := OFFER;
end;

ruleset op : Opcode; ob : Bank; orow : Row do
  rule "request offered"
    phase = OFFER & requests_left > 0 & offer_allowed
  ==>
  var found    : boolean;
  var new_slot : Slot;
  begin
    found := false;
    for t : Slot do
      if !found & retry[t].state = FREE then
        found := true;
        new_slot := t;
      endif;
    endfor;
    requests_left := requests_left - 1;
    retry[new_slot].state := WAITING;
    retry[new_slot].generation := false;
    retry[new_slot].replay := false;
    retry[new_slot].opcode := op;
    retry[new_slot].bank := ob;
    retry[new_slot].row := orow;
    for t : Slot do
      if t != new_slot & retry[t].state != FREE then
        accepted_before[t][new_slot] := same_address(t, new_slot);
      endif;
    endfor;

    assert !win_valid "window register loaded twice";
    win_valid := true;
    win_replay := false;
    win_slot := new_slot;
    credits := credits - 1;
    phase := REPORT;
  end;
end;

rule "no request offered"
  phase = OFFER
==>
begin
  phase := REPORT;
end;

ruleset cs : Slot; parity_error : boolean do
  rule "completion reported"
    phase = REPORT
    & retry[cs].state = ISSUED
    & !(issued_now & issued_slot = cs)
    & (parity_error -> errors_left > 0)
  ==>
  begin
    cpl_valid := true;
    cpl_slot := cs;
    cpl_generation := retry[cs].generation;
    cpl_error := parity_error;
    if parity_error then
      errors_left := errors_left - 1;
    endif;
    phase := DEBT;
  end;
end;

rule "no completion reported"
  phase = REPORT
==>
begin
  phase := DEBT;
end;

ruleset ub : Bank do
  rule "refresh debt turns urgent"
    phase = DEBT & refreshes_left > 0 & !bank[ub].urgent
  ==>
  begin
    refreshes_left := refreshes_left - 1;
    bank[ub].urgent := true;
    bank[ub].urgent_age := 0;
    end_of_inputs();
  end;
end;

rule "refresh debt stays low"
  phase = DEBT
==>
begin
  end_of_inputs();
end;

-- ----------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------

startstate "after reset"
begin
  requests_left := REQUEST_BUDGET;
  errors_left := ERROR_BUDGET;
  refreshes_left := REFRESH_BUDGET;

  win_valid := false;
  undefine win_replay;
  undefine win_slot;
  credits := WINDOW_ENTRIES;
  hold := false;
  cpl_valid := false;
  undefine cpl_slot;
  undefine cpl_generation;
  undefine cpl_error;

  for s : Slot do
    free_slot(s);
  endfor;
  replay_count := 0;
  undefine replay_queue;

  for e : Entry do
    clear_entry(e);
  endfor;
  release := false;
  for b : Bank do
    bank[b].open := false;
    undefine bank[b].row;
    bank[b].pre_wait := 0;
    bank[b].refresh_busy := 0;
    bank[b].urgent := false;
    undefine bank[b].urgent_age;
  endfor;
  wtr_wait := 0;
  row_cycle := true;
  stall := 0;
  phase := DESIGN;
  offer_allowed := false;
  issued_now := false;
  undefine issued_slot;
end;

-- ----------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------

invariant "window entry owns a waiting slot"
  forall e : Entry do
    window[e].valid -> retry[window[e].slot].state = WAITING
  endforall;

invariant "waiting slot held once"
  forall s : Slot do
    retry[s].state = WAITING ->
      ((win_valid & win_slot = s)
       | exists e : Entry do window[e].valid & window[e].slot = s endexists)
      & !(win_valid & win_slot = s
          & exists e : Entry do window[e].valid & window[e].slot = s endexists)
  endforall;

invariant "queued replay listed once"
  forall s : Slot do
    retry[s].state = REPLAY_QUEUED ->
      exists i : QueueIndex do i < replay_count & replay_queue[i] = s endexists
  endforall;

invariant "window credits conserved"
  credits + (release ? 1 : 0) + (win_valid ? 1 : 0) + (WINDOW_ENTRIES - free_entries())
    = WINDOW_ENTRIES;

invariant "age order is total"
  forall e : Entry do forall f : Entry do
    (window[e].valid & window[f].valid & e != f) -> (window[e].older[f] != window[f].older[e])
  endforall endforall;

-- ----------------------------------------------------------------------
-- Deadlock and refresh
-- ----------------------------------------------------------------------

invariant "window makes progress"
  stall < STALL_LIMIT;

invariant "urgent refresh issued in time"
  forall b : Bank do
    bank[b].urgent -> bank[b].urgent_age < REFRESH_LIMIT
  endforall;
