-- Pick loop of the sequencer, one rule firing per core clock edge

const
  BANKS: 2;
  ROWS: 2;
  ENTRIES: 2;
  DESCRIPTORS: 3;
  BURSTS: 2;
  PORT_DEPTH: 4;
  EVENT_DEPTH: 2;
  OTHER_CHANGES: 1;
  STALL_LIMIT: 16;

  T_RCD: 2;
  T_RAS: 3;
  T_RP: 2;
  T_RC: 5;
  T_RFC: 3;

  -- Set to false to let the picker take any ready entry. The stall bound
  -- holds only with row hits first, so it is not checked then.
  HITS_FIRST: true;
  -- Set to false to mask only the picked command of the picked bank.
  MASK_WHOLE_BANK: true;
  -- Set to false to replay the contract as first planned, which reported
  -- fix-ups only.
  REPORT_STALE: true;
  -- Set to true to hold fix-ups to commands transferred within three cycles
  -- of the event, as the contract was first worded.
  FIXUP_WINDOW_ONLY: false;

  OTHER_CHOICES: 2 + 4 * BANKS;
  INSERT_CHOICES: 1 + BANKS * ROWS;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  entry_index_t: 0..ENTRIES-1;
  descriptor_t: 0..DESCRIPTORS-1;
  burst_t: 0..BURSTS-1;
  burst_count_t: 0..BURSTS;
  count_t: 0..5;
  command_kind_t: enum { ACT, RD, PRE };
  event_kind_t: enum { CLOSE, OPEN, REFRESH, REFRESH_ALL };

  bank_state_t: record
    open: boolean;
    row: row_t;
    rcd: count_t;
    ras: count_t;
    rp: count_t;
    rc: count_t;
    rfc: count_t;
  end;

  ready_t: record
    act: boolean;
    rd: boolean;
    pre: boolean;
  end;

  entry_t: record
    valid: boolean;
    id: descriptor_t;
    bank: bank_t;
    row: row_t;
    next: burst_t;
    count: burst_count_t;
    hit: boolean;
  end;

  -- stale: the bank changed after the state that the pick used
  command_t: record
    valid: boolean;
    kind: command_kind_t;
    bank: bank_t;
    row: row_t;
    id: descriptor_t;
    burst: burst_t;
    stale: boolean;
  end;

  event_t: record
    valid: boolean;
    kind: event_kind_t;
    bank: bank_t;
    row: row_t;
  end;

var
  -- block
  tracker: array [bank_t] of bank_state_t;
  pending: array [bank_t] of boolean;
  ready: array [bank_t] of ready_t;
  ready_behind: array [bank_t] of boolean;
  open_late: array [bank_t] of boolean;
  row_late: array [bank_t] of row_t;
  last_pick_valid: boolean;
  last_pick_kind: command_kind_t;
  last_pick_bank: bank_t;
  window: array [entry_index_t] of entry_t;
  pick: command_t;
  port: array [0..PORT_DEPTH-1] of command_t;
  port_count: 0..PORT_DEPTH;
  event_in: event_t;
  inserted: 0..DESCRIPTORS;

  -- controller
  controller: array [bank_t] of bank_state_t;
  queue: array [0..EVENT_DEPTH-1] of event_t;
  queue_count: 0..EVENT_DEPTH;
  other_left: 0..OTHER_CHANGES;
  since_event: array [bank_t] of 0..4;
  expected: array [descriptor_t] of burst_count_t;
  received: array [descriptor_t] of burst_count_t;

  -- progress
  stall: 0..STALL_LIMIT;

-- Bank state

procedure set_open(var bank: bank_state_t; row: row_t);
begin
  bank.open := true;
  bank.row := row;
  bank.rcd := T_RCD;
  bank.ras := T_RAS;
  bank.rc := T_RC;
end;

procedure set_closed(var bank: bank_state_t);
begin
  bank.open := false;
  undefine bank.row;
  bank.rp := T_RP;
end;

procedure set_refreshed(var bank: bank_state_t);
begin
  bank.open := false;
  undefine bank.row;
  bank.rfc := T_RFC;
end;

procedure count_down(var bank: bank_state_t);
begin
  if bank.rcd > 0 then bank.rcd := bank.rcd - 1; end;
  if bank.ras > 0 then bank.ras := bank.ras - 1; end;
  if bank.rp > 0 then bank.rp := bank.rp - 1; end;
  if bank.rc > 0 then bank.rc := bank.rc - 1; end;
  if bank.rfc > 0 then bank.rfc := bank.rfc - 1; end;
end;

function same_state(a: bank_state_t; b: bank_state_t): boolean;
begin
  return a.open = b.open & (!a.open | a.row = b.row);
end;

function no_earlier(a: bank_state_t; b: bank_state_t): boolean;
begin
  return a.rcd >= b.rcd & a.ras >= b.ras & a.rp >= b.rp & a.rc >= b.rc & a.rfc >= b.rfc;
end;

-- Ready bits, one cycle ahead

function ready_of(bank: bank_state_t; busy: boolean): ready_t;
var
  result: ready_t;
begin
  result.act := !busy & !bank.open & bank.rp <= 1 & bank.rc <= 1 & bank.rfc <= 1;
  result.rd := !busy & bank.open & bank.rcd <= 1;
  result.pre := !busy & bank.open & bank.ras <= 1;
  return result;
end;

-- Events

function touches(event: event_t; bank: bank_t): boolean;
begin
  return event.valid & (event.kind = REFRESH_ALL | event.bank = bank);
end;

function queued_for(bank: bank_t): boolean;
begin
  return exists i: 0..EVENT_DEPTH-1 do
    i < queue_count & touches(queue[i], bank)
  end;
end;

function unseen_change(bank: bank_t): boolean;
begin
  return queued_for(bank) | touches(event_in, bank) | ready_behind[bank];
end;

procedure mark_stale(event: event_t);
begin
  if pick.valid & touches(event, pick.bank) then
    pick.stale := true;
  end;
  for i: 0..PORT_DEPTH-1 do
    if i < port_count & touches(event, port[i].bank) then
      port[i].stale := true;
    end;
  end;
end;

procedure push_event(event: event_t);
begin
  assert queue_count < EVENT_DEPTH "event queue overflow";
  queue[queue_count] := event;
  queue_count := queue_count + 1;
  mark_stale(event);
end;

procedure push_bank_event(kind: event_kind_t; bank: bank_t);
var
  event: event_t;
begin
  event.valid := true;
  event.kind := kind;
  event.bank := bank;
  if kind = OPEN then
    event.row := controller[bank].row;
  else
    undefine event.row;
  end;
  push_event(event);
end;

procedure apply_event(var bank: bank_state_t; event: event_t);
begin
  switch event.kind
  case OPEN:
    set_open(bank, event.row);
  case CLOSE:
    set_closed(bank);
  case REFRESH, REFRESH_ALL:
    set_refreshed(bank);
  end;
end;

-- Other requesters and refresh

function other_kind(choice: 0..OTHER_CHOICES-1): event_kind_t;
begin
  if choice = OTHER_CHOICES-1 then
    return REFRESH_ALL;
  end;
  switch (choice - 1) % 4
  case 0, 1:
    return OPEN;
  case 2:
    return CLOSE;
  else
    return REFRESH;
  end;
end;

function other_bank(choice: 0..OTHER_CHOICES-1): bank_t;
begin
  return (choice - 1) / 4;
end;

function other_row(choice: 0..OTHER_CHOICES-1): row_t;
begin
  return (choice - 1) % 4;
end;

function may_close(bank: bank_state_t): boolean;
begin
  return bank.rfc = 0 & (bank.open & bank.ras = 0 | !bank.open & bank.rp = 0);
end;

function other_allowed(choice: 0..OTHER_CHOICES-1): boolean;
begin
  if choice = 0 then
    return true;
  end;
  if other_left = 0 then
    return false;
  end;
  if choice = OTHER_CHOICES-1 then
    return forall b: bank_t do may_close(controller[b]) end;
  end;
  alias bank: controller[other_bank(choice)] do
    switch other_kind(choice)
    case OPEN:
      return !bank.open & bank.rp = 0 & bank.rc = 0 & bank.rfc = 0;
    case CLOSE:
      return bank.open & bank.ras = 0;
    else
      return may_close(bank);
    end;
  end;
end;

procedure other_change(choice: 0..OTHER_CHOICES-1);
var
  event: event_t;
begin
  other_left := other_left - 1;
  if choice = OTHER_CHOICES-1 then
    for b: bank_t do
      set_refreshed(controller[b]);
    end;
    event.valid := true;
    event.kind := REFRESH_ALL;
    undefine event.bank;
    undefine event.row;
    push_event(event);
    return;
  end;
  alias bank: controller[other_bank(choice)] do
    switch other_kind(choice)
    case OPEN:
      set_open(bank, other_row(choice));
    case CLOSE:
      set_closed(bank);
    else
      set_refreshed(bank);
    end;
  end;
  push_bank_event(other_kind(choice), other_bank(choice));
end;

-- Controller execution of one of our commands

procedure execute(command: command_t; presented: event_t);
var
  legal: boolean;
  report: boolean;
begin
  alias bank: controller[command.bank] do
    switch command.kind
    case ACT:
      legal := !bank.open & bank.rp = 0 & bank.rc = 0 & bank.rfc = 0;
    case RD:
      legal := bank.open & bank.row = command.row & bank.rcd = 0;
    case PRE:
      legal := !bank.open | bank.ras = 0;
    end;

    -- A stale command is reported even when it executes as issued, because
    -- the tracker may apply an older event after it.
    report := REPORT_STALE & command.stale;

    if !legal then
      assert command.stale "illegal command although the block had seen every change of its bank";
      assert !FIXUP_WINDOW_ONLY | queued_for(command.bank) | touches(presented, command.bank)
        | since_event[command.bank] < 3 "fix-up of a command transferred four or more cycles after the event";
      report := true;
    end;

    switch command.kind
    case ACT:
      set_open(bank, command.row);
    case RD:
      if !legal then
        set_open(bank, command.row);
      end;
      assert received[command.id] = command.burst "burst read twice or out of order";
      received[command.id] := command.burst + 1;
    case PRE:
      if bank.open then
        set_closed(bank);
      end;
    end;
  end;

  if report then
    if controller[command.bank].open then
      push_bank_event(OPEN, command.bank);
    else
      push_bank_event(CLOSE, command.bank);
    end;
  end;
end;

-- Picker

function masked(bank: bank_t; kind: command_kind_t): boolean;
begin
  return last_pick_valid & last_pick_bank = bank & (MASK_WHOLE_BANK | last_pick_kind = kind);
end;

function read_candidate(e: entry_index_t): boolean;
begin
  alias entry: window[e] do
    return entry.valid & entry.hit & ready[entry.bank].rd & !masked(entry.bank, RD);
  end;
end;

function prepare_candidate(e: entry_index_t): boolean;
begin
  alias entry: window[e] do
    return entry.valid & !entry.hit
      & (ready[entry.bank].act & !masked(entry.bank, ACT)
         | ready[entry.bank].pre & !masked(entry.bank, PRE));
  end;
end;

function room_to_pick(): boolean;
begin
  return port_count + (pick.valid ? 1 : 0) <= PORT_DEPTH - 1;
end;

-- Row hits go first, otherwise the choice among ready entries is free.
function pick_allowed(choice: 0..ENTRIES): boolean;
var
  any_read: boolean;
  any_prepare: boolean;
begin
  any_read := room_to_pick() & exists e: entry_index_t do read_candidate(e) end;
  any_prepare := room_to_pick() & exists e: entry_index_t do prepare_candidate(e) end;
  if choice = ENTRIES then
    return !any_read & !any_prepare;
  end;
  if any_read & HITS_FIRST then
    return read_candidate(choice);
  end;
  return room_to_pick() & (read_candidate(choice) | prepare_candidate(choice));
end;

-- Descriptor sizes alternate between two bursts and one.
function burst_count(id: descriptor_t): burst_count_t;
begin
  return BURSTS - id % 2;
end;

function idle(): boolean;
begin
  return !pick.valid & port_count = 0 & forall e: entry_index_t do !window[e].valid end;
end;

function done(): boolean;
begin
  return inserted = DESCRIPTORS & idle();
end;

startstate
begin
  for b: bank_t do
    controller[b].open := false;
    undefine controller[b].row;
    controller[b].rcd := 0;
    controller[b].ras := 0;
    controller[b].rp := 0;
    controller[b].rc := 0;
    controller[b].rfc := 0;
    tracker[b] := controller[b];
    pending[b] := false;
    ready[b] := ready_of(tracker[b], false);
    ready_behind[b] := false;
    open_late[b] := false;
    undefine row_late[b];
  end;
  last_pick_valid := false;
  undefine last_pick_kind;
  undefine last_pick_bank;
  undefine window;
  for e: entry_index_t do
    window[e].valid := false;
  end;
  undefine pick;
  pick.valid := false;
  undefine port;
  port_count := 0;
  undefine event_in;
  event_in.valid := false;
  inserted := 0;
  undefine queue;
  queue_count := 0;
  other_left := OTHER_CHANGES;
  for b: bank_t do
    since_event[b] := 4;
  end;
  undefine expected;
  for d: descriptor_t do
    received[d] := 0;
  end;
  stall := 0;
end;

-- Another requester or a refresh changes a bank between two edges.
ruleset other: 1..OTHER_CHOICES-1 do
  rule "other requester"
    queue_count < EVENT_DEPTH & other_allowed(other)
  ==>
  begin
    other_change(other);
    stall := 0;
  end;
end;

-- One core clock edge. The choices are the controller's inputs to the block
-- (ready, event), the next descriptor and the picked entry.
ruleset
  ready_in: boolean;
  present: boolean;
  insert: 0..INSERT_CHOICES-1;
  choice: 0..ENTRIES
do
  -- Ready is taken as high while the port is empty. The controller takes a
  -- command only with room in its queue to report it.
  rule "clock edge"
    (ready_in | port_count > 0)
    & (!present | queue_count > 0)
    & queue_count - (present ? 1 : 0) + (ready_in & port_count > 0 ? 1 : 0) <= EVENT_DEPTH
    & (insert = 0 | inserted < DESCRIPTORS & exists e: entry_index_t do !window[e].valid end)
    & pick_allowed(choice)
  ==>
  var
    presented: event_t;
    command: command_t;
    transfer: boolean;
    applied: event_t;
    old_tracker: array [bank_t] of bank_state_t;
    old_pending: array [bank_t] of boolean;
    new_pick: command_t;
    free_slot: entry_index_t;
    progress: boolean;
  begin
    -- first free window slot
    undefine free_slot;
    if insert > 0 then
      free_slot := 0;
      while window[free_slot].valid & free_slot < ENTRIES-1 do
        free_slot := free_slot + 1;
      end;
    end;

    -- picker, from the registered state of the last cycle
    undefine new_pick;
    new_pick.valid := false;
    if choice < ENTRIES then
      alias entry: window[choice] do
        new_pick.valid := true;
        new_pick.bank := entry.bank;
        new_pick.row := entry.row;
        new_pick.id := entry.id;
        new_pick.stale := unseen_change(entry.bank);
        if entry.hit then
          new_pick.kind := RD;
          new_pick.burst := entry.next;
          if entry.next + 1 = entry.count then
            undefine entry;
            entry.valid := false;
          else
            entry.next := entry.next + 1;
          end;
        elsif ready[entry.bank].act & !masked(entry.bank, ACT) then
          new_pick.kind := ACT;
        else
          new_pick.kind := PRE;
        end;
      end;
    end;

    -- controller: present an event, then execute our command
    for b: bank_t do
      count_down(controller[b]);
    end;

    undefine presented;
    presented.valid := false;
    if present then
      presented := queue[0];
      for i: 0..EVENT_DEPTH-2 do
        queue[i] := queue[i+1];
      end;
      undefine queue[EVENT_DEPTH-1];
      queue_count := queue_count - 1;
    end;

    transfer := ready_in & port_count > 0;
    undefine command;
    command.valid := false;
    if transfer then
      command := port[0];
      execute(command, presented);
    end;
    if new_pick.valid & (queued_for(new_pick.bank) | touches(presented, new_pick.bank)) then
      new_pick.stale := true;
    end;

    -- tracker: counters, then the event, then our transfer over it
    old_tracker := tracker;
    old_pending := pending;
    undefine applied;
    applied.valid := false;
    for b: bank_t do
      count_down(tracker[b]);
    end;
    if event_in.valid then
      applied := event_in;
      for b: bank_t do
        if touches(applied, b) then
          apply_event(tracker[b], applied);
        end;
      end;
    end;
    if transfer then
      switch command.kind
      case ACT:
        set_open(tracker[command.bank], command.row);
      case PRE:
        set_closed(tracker[command.bank]);
      case RD:
      end;
      pending[command.bank] := false;
    end;
    if new_pick.valid then
      assert !pending[new_pick.bank] "second command in flight for one bank";
      pending[new_pick.bank] := true;
    end;

    -- registered copies for the next pick
    for b: bank_t do
      ready[b] := ready_of(old_tracker[b], old_pending[b]);
      ready_behind[b] := touches(applied, b);
    end;
    for e: entry_index_t do
      if window[e].valid then
        window[e].hit := open_late[window[e].bank] & row_late[window[e].bank] = window[e].row;
      end;
    end;
    for b: bank_t do
      open_late[b] := old_tracker[b].open;
      if old_tracker[b].open then
        row_late[b] := old_tracker[b].row;
      else
        undefine row_late[b];
      end;
    end;
    last_pick_valid := new_pick.valid;
    if new_pick.valid then
      last_pick_kind := new_pick.kind;
      last_pick_bank := new_pick.bank;
    else
      undefine last_pick_kind;
      undefine last_pick_bank;
    end;

    -- command port: transfer from the head, the last pick enters behind
    if transfer then
      for i: 0..PORT_DEPTH-2 do
        port[i] := port[i+1];
      end;
      undefine port[PORT_DEPTH-1];
      port_count := port_count - 1;
    end;
    if pick.valid then
      assert port_count < PORT_DEPTH "command port overflow";
      port[port_count] := pick;
      port_count := port_count + 1;
    end;
    pick := new_pick;

    -- Window insertion into a slot that was free in the last cycle. Its hit
    -- bit is taken from the tracker, with a bypass for our ACT at this edge.
    if insert > 0 then
      assert !window[free_slot].valid "no free window slot";
      alias entry: window[free_slot] do
        entry.valid := true;
        entry.id := inserted;
        entry.bank := (insert - 1) / ROWS;
        entry.row := (insert - 1) % ROWS;
        entry.count := burst_count(inserted);
        entry.next := 0;
        if transfer & command.kind = ACT & command.bank = entry.bank then
          entry.hit := command.row = entry.row;
        else
          entry.hit := old_tracker[entry.bank].open & old_tracker[entry.bank].row = entry.row;
        end;
      end;
      expected[inserted] := window[free_slot].count;
      inserted := inserted + 1;
    end;

    event_in := presented;
    if FIXUP_WINDOW_ONLY then
      for b: bank_t do
        if touches(presented, b) then
          since_event[b] := 0;
        elsif since_event[b] < 4 then
          since_event[b] := since_event[b] + 1;
        end;
      end;
    end;

    -- A stall is a stretch with ready high, no event on its way and no read.
    progress := !ready_in | queue_count > 0 | presented.valid | applied.valid
      | transfer & command.kind = RD;
    if progress | idle() | !HITS_FIRST then
      stall := 0;
    else
      assert stall < STALL_LIMIT "no read for too long with the controller ready";
      stall := stall + 1;
    end;
  end;
end;

-- Properties

invariant "pending bit matches the pick register and the port"
  forall b: bank_t do
    pending[b] = ((pick.valid & pick.bank = b)
                  | exists i: 0..PORT_DEPTH-1 do i < port_count & port[i].bank = b end)
  end;

invariant "tracker agrees with the controller once its bank is quiet"
  forall b: bank_t do
    (!queued_for(b) & !touches(event_in, b) & !pending[b])
    -> (same_state(tracker[b], controller[b]) & no_earlier(tracker[b], controller[b]))
  end;

invariant "every burst read exactly once"
  done() -> forall d: descriptor_t do received[d] = expected[d] end;
