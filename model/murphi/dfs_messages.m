-- Command and event messages between the block and the memory controller

const
  BANKS: 2;
  ROWS: 2;
  PORT_DEPTH: 2;
  EVENT_DEPTH: 2;

  T_RCD: 2;
  T_RAS: 2;
  T_RP: 2;
  T_RC: 3;
  T_RFC: 2;

  -- Set to false to replay the contract as first planned, which reported
  -- fix-ups only.
  REPORT_STALE: true;

type
  bank_t: scalarset(BANKS);
  row_t: scalarset(ROWS);
  count_t: 0..3;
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

  -- stale: the bank changed after the block last saw it, so a fix-up is allowed
  command_t: record
    kind: command_kind_t;
    bank: bank_t;
    row: row_t;
    stale: boolean;
  end;

  event_t: record
    kind: event_kind_t;
    bank: bank_t;
    row: row_t;
  end;

var
  controller: array [bank_t] of bank_state_t;
  tracker: array [bank_t] of bank_state_t;
  pending: array [bank_t] of boolean;
  port: array [0..PORT_DEPTH-1] of command_t;
  port_count: 0..PORT_DEPTH;
  events: array [0..EVENT_DEPTH-1] of event_t;
  event_count: 0..EVENT_DEPTH;

-- Bank state updates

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

-- Event queue

function event_touches(event: event_t; bank: bank_t): boolean;
begin
  return event.kind = REFRESH_ALL | event.bank = bank;
end;

function event_waiting(bank: bank_t): boolean;
begin
  return exists i: 0..EVENT_DEPTH-1 do
    i < event_count & event_touches(events[i], bank)
  end;
end;

function command_waiting(bank: bank_t): boolean;
begin
  return exists i: 0..PORT_DEPTH-1 do
    i < port_count & port[i].bank = bank
  end;
end;

procedure push_event(event: event_t);
begin
  assert event_count < EVENT_DEPTH "event queue overflow";
  events[event_count] := event;
  event_count := event_count + 1;

  -- commands still in the port now run against a changed bank
  for i: 0..PORT_DEPTH-1 do
    if i < port_count & event_touches(event, port[i].bank) then
      port[i].stale := true;
    end;
  end;
end;

procedure push_bank_event(kind: event_kind_t; bank: bank_t);
var
  event: event_t;
begin
  event.kind := kind;
  event.bank := bank;
  if kind = OPEN then
    event.row := controller[bank].row;
  else
    undefine event.row;
  end;
  push_event(event);
end;

procedure report_state(bank: bank_t);
begin
  if controller[bank].open then
    push_bank_event(OPEN, bank);
  else
    push_bank_event(CLOSE, bank);
  end;
end;

-- Controller execution of one of our commands

procedure execute(command: command_t);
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
      report := true;
    end;

    switch command.kind
    case ACT:
      set_open(bank, command.row);
    case RD:
      if !legal then
        set_open(bank, command.row);
      end;
    case PRE:
      if bank.open then
        set_closed(bank);
      end;
    end;
  end;

  if report then
    report_state(command.bank);
  end;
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
  end;
  undefine port;
  port_count := 0;
  undefine events;
  event_count := 0;
end;

-- Block picks a command into the port

ruleset b: bank_t; r: row_t do
  rule "pick ACT"
    port_count < PORT_DEPTH & !pending[b] & !tracker[b].open
    & tracker[b].rp = 0 & tracker[b].rc = 0 & tracker[b].rfc = 0
  ==>
  begin
    port[port_count].kind := ACT;
    port[port_count].bank := b;
    port[port_count].row := r;
    port[port_count].stale := event_waiting(b);
    port_count := port_count + 1;
    pending[b] := true;
  end;

  rule "pick RD"
    port_count < PORT_DEPTH & !pending[b] & tracker[b].open
    & tracker[b].row = r & tracker[b].rcd = 0
  ==>
  begin
    port[port_count].kind := RD;
    port[port_count].bank := b;
    port[port_count].row := r;
    port[port_count].stale := event_waiting(b);
    port_count := port_count + 1;
    pending[b] := true;
  end;
end;

ruleset b: bank_t do
  rule "pick PRE"
    port_count < PORT_DEPTH & !pending[b] & tracker[b].open & tracker[b].ras = 0
  ==>
  begin
    port[port_count].kind := PRE;
    port[port_count].bank := b;
    port[port_count].row := tracker[b].row;
    port[port_count].stale := event_waiting(b);
    port_count := port_count + 1;
    pending[b] := true;
  end;
end;

-- Transfer: the controller executes, the tracker applies the command

-- The controller takes a command only with room to report it.
rule "transfer"
  port_count > 0 & event_count < EVENT_DEPTH
==>
var
  command: command_t;
begin
  command := port[0];
  for i: 0..PORT_DEPTH-2 do
    port[i] := port[i+1];
  end;
  undefine port[PORT_DEPTH-1];
  port_count := port_count - 1;

  execute(command);

  switch command.kind
  case ACT:
    set_open(tracker[command.bank], command.row);
  case PRE:
    set_closed(tracker[command.bank]);
  case RD:
  end;
  pending[command.bank] := false;
end;

-- Another requester or a refresh changes a bank

ruleset b: bank_t; r: row_t do
  rule "other ACT"
    event_count < EVENT_DEPTH & !controller[b].open
    & controller[b].rp = 0 & controller[b].rc = 0 & controller[b].rfc = 0
  ==>
  begin
    set_open(controller[b], r);
    push_bank_event(OPEN, b);
  end;
end;

ruleset b: bank_t do
  rule "other PRE"
    event_count < EVENT_DEPTH & controller[b].open & controller[b].ras = 0
  ==>
  begin
    set_closed(controller[b]);
    push_bank_event(CLOSE, b);
  end;

  rule "refresh"
    event_count < EVENT_DEPTH & controller[b].rfc = 0
    & (controller[b].open & controller[b].ras = 0 | !controller[b].open & controller[b].rp = 0)
  ==>
  begin
    set_refreshed(controller[b]);
    push_bank_event(REFRESH, b);
  end;
end;

rule "refresh all"
  event_count < EVENT_DEPTH
  & forall b: bank_t do
      controller[b].rfc = 0
      & (controller[b].open & controller[b].ras = 0 | !controller[b].open & controller[b].rp = 0)
    end
==>
var
  event: event_t;
begin
  for b: bank_t do
    set_refreshed(controller[b]);
  end;
  event.kind := REFRESH_ALL;
  undefine event.bank;
  undefine event.row;
  push_event(event);
end;

-- Tracker takes the oldest event

rule "deliver event"
  event_count > 0
==>
var
  event: event_t;
begin
  event := events[0];
  for i: 0..EVENT_DEPTH-2 do
    events[i] := events[i+1];
  end;
  undefine events[EVENT_DEPTH-1];
  event_count := event_count - 1;

  switch event.kind
  case OPEN:
    set_open(tracker[event.bank], event.row);
  case CLOSE:
    set_closed(tracker[event.bank]);
  case REFRESH:
    set_refreshed(tracker[event.bank]);
  case REFRESH_ALL:
    for b: bank_t do
      set_refreshed(tracker[b]);
    end;
  end;
end;

rule "tick"
  true
==>
begin
  for b: bank_t do
    count_down(controller[b]);
    count_down(tracker[b]);
  end;
end;

-- Properties

invariant "pending bit matches the port"
  forall b: bank_t do pending[b] = command_waiting(b) end;

invariant "tracker agrees with the controller once its bank is quiet"
  forall b: bank_t do
    (!event_waiting(b) & !command_waiting(b))
    -> (same_state(tracker[b], controller[b]) & no_earlier(tracker[b], controller[b]))
  end;

liveness "port and event queue drain"
  port_count = 0 & event_count = 0;
