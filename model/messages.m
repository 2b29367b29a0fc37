-- pipe 0 stands for pipes 0 to 3, pipe 1 for the switched pipes 4 to 7

const
  PIPES: 2;
  KEYS: 2;
  VTEPS: 2;
  ENTRIES: 2;
  DEPTH: 2;
  ROWS: KEYS;

  -- environment budget, which bounds the state space
  LEARNS: 3;
  COMMANDS: 0;
  POWER_EVENTS: 3;

  -- broken rule under test, 0 for the specified rules
  -- 1 retire without waiting for credits
  -- 2 redo flag ignored
  -- 3 power-down does not wait for credits and the counter is not held full in reset
  -- 4 pending entries are not written to a returning pipe's shadow
  -- 5 an entry with redo set is served again at once
  -- 6 a table command may run between a sweep read and its write
  BROKEN: 0;

type
  pipe_t: 0..PIPES-1;
  key_t: 1..KEYS;
  vtep_t: 0..VTEPS;
  entry_t: 0..ENTRIES-1;
  row_t: 0..ROWS;
  count_t: 0..DEPTH;
  config_t: 0..1;

  op_t: enum { OP_WRITE, OP_READ, OP_PENDING, OP_CONFIG, OP_IN_SERVICE, OP_OUT_OF_SERVICE };

  -- row 0 is the configuration, row k the MAC row of key k
  message_t: record
    op: op_t;
    row: row_t;
    entry: entry_t;
    key: key_t;
    vtep: vtep_t;
    config: config_t;
  end;

  shadow_t: record
    valid: boolean;
    key: key_t;
    vtep: vtep_t;
  end;

  pipe_state_t: record
    powered: boolean;
    in_service: boolean;
    queue: array [0..DEPTH-1] of message_t;
    count: count_t;
    table: array [key_t] of vtep_t;
    config: config_t;
    shadow: array [entry_t] of shadow_t;
    seen: array [key_t] of boolean;
    expect: array [key_t] of boolean;
  end;

  entry_state_t: enum { FREE, WAITING, ACTIVE, DRAINING };

  pending_t: record
    state: entry_state_t;
    key: key_t;
    vtep: vtep_t;
    redo: boolean;
    mark: array [pipe_t] of count_t;
    overtaken: 0..ENTRIES;
  end;

  engine_t: enum { IDLE, INSERT_READ, INSERT_WRITE, TABLE_READ, SWEEP_READ, SWEEP_WRITE };
  sweep_t: enum { NO_SWEEP, SWEEP_SHADOW, SWEEP_ROWS, SWEEP_END };
  power_t: enum { ON, LEAVING, OFF, RETURNING };
  command_t: enum { NO_COMMAND, CONFIG_WRITE, TABLE_READ_COMMAND };

var
  pipes: array [pipe_t] of pipe_state_t;
  credits: array [pipe_t] of count_t;
  mask: array [pipe_t] of boolean;
  entries: array [entry_t] of pending_t;
  last_served: entry_t;

  engine: engine_t;
  engine_entry: entry_t;
  engine_vtep: vtep_t;
  read_pipe: pipe_t;
  read_done: boolean;
  read_data: vtep_t;

  sweep: sweep_t;
  sweep_index: row_t;
  sweep_data: vtep_t;

  power: power_t;

  learn_valid: boolean;
  learn_key: key_t;
  learn_vtep: vtep_t;

  command: command_t;
  command_config: config_t;
  command_pipe: pipe_t;

  committed: array [key_t] of vtep_t;
  committed_config: config_t;

  learns_left: 0..LEARNS;
  commands_left: 0..COMMANDS;
  power_events_left: 0..POWER_EVENTS;

-- lookup in one pipe, 0 for a miss

function lookup(p: pipe_t; k: key_t): vtep_t;
begin
  for e: entry_t do
    if pipes[p].shadow[e].valid & pipes[p].shadow[e].key = k then
      return pipes[p].shadow[e].vtep;
    endif;
  endfor;
  return pipes[p].table[k];
end;

function next_waiting(): entry_t;
var i: entry_t;
begin
  for n: 1..ENTRIES do
    i := (last_served + n) % ENTRIES;
    if entries[i].state = WAITING then
      return i;
    endif;
  endfor;
  return last_served;
end;

function key_pending(k: key_t): boolean;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].key = k then
      return true;
    endif;
  endfor;
  return false;
end;

-- sending

function can_send(p: pipe_t): boolean;
begin
  return credits[p] > 0;
end;

function can_broadcast(): boolean;
begin
  for p: pipe_t do
    if mask[p] & credits[p] = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

procedure send(p: pipe_t; m: message_t);
begin
  assert pipes[p].powered "message sent to a pipe in reset";
  assert credits[p] > 0 "message sent without a credit";
  assert pipes[p].count < DEPTH "table port queue overflow";
  pipes[p].queue[pipes[p].count] := m;
  pipes[p].count := pipes[p].count + 1;
  credits[p] := credits[p] - 1;
end;

procedure broadcast(m: message_t);
begin
  for p: pipe_t do
    if mask[p] then
      send(p, m);
    endif;
  endfor;
end;

procedure send_pending(e: entry_t; valid: boolean; p: pipe_t; all: boolean);
var m: message_t;
begin
  undefine m;
  m.op := OP_PENDING;
  m.entry := e;
  if valid then
    m.key := entries[e].key;
    m.vtep := entries[e].vtep;
  else
    m.vtep := 0;
  endif;
  if all then
    broadcast(m);
  else
    send(p, m);
  endif;
end;

procedure send_read(p: pipe_t; r: row_t);
var m: message_t;
begin
  undefine m;
  m.op := OP_READ;
  m.row := r;
  send(p, m);
  read_pipe := p;
  read_done := false;
end;

procedure send_row(p: pipe_t; r: row_t; value: vtep_t; all: boolean);
var m: message_t;
begin
  undefine m;
  if r = 0 then
    m.op := OP_CONFIG;
    m.config := value;
  else
    m.op := OP_WRITE;
    m.row := r;
    m.vtep := value;
  endif;
  if all then
    broadcast(m);
  else
    send(p, m);
  endif;
end;

procedure send_control(p: pipe_t; op: op_t);
var m: message_t;
begin
  undefine m;
  m.op := op;
  send(p, m);
end;

procedure free_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
end;

procedure end_read();
begin
  undefine read_pipe;
  undefine read_done;
  undefine read_data;
end;

-- switched pipe enters reset

procedure reset_pipe(p: pipe_t);
begin
  undefine pipes[p];
  pipes[p].powered := false;
  pipes[p].in_service := false;
  pipes[p].count := 0;
  mask[p] := false;
  if BROKEN != 3 then
    credits[p] := DEPTH;
  endif;
end;

-- the sweep stops at once, and a read of pipe 0 already sent is discarded on return

procedure stop_sweep();
begin
  if sweep != NO_SWEEP | !isundefined(sweep_data) then
    sweep := NO_SWEEP;
    undefine sweep_index;
    undefine sweep_data;
    if engine = SWEEP_WRITE then
      engine := IDLE;
    endif;
  endif;
end;

procedure leave_mask(p: pipe_t);
begin
  mask[p] := false;
  for e: entry_t do
    if entries[e].state = DRAINING then
      entries[e].mark[p] := 0;
    endif;
  endfor;
end;

startstate "reset"
begin
  undefine pipes;
  undefine entries;
  for p: pipe_t do
    pipes[p].powered := true;
    pipes[p].in_service := true;
    pipes[p].count := 0;
    pipes[p].config := 0;
    for k: key_t do
      pipes[p].table[k] := 0;
      pipes[p].seen[k] := false;
    endfor;
    for e: entry_t do
      pipes[p].shadow[e].valid := false;
    endfor;
    credits[p] := DEPTH;
    mask[p] := true;
  endfor;
  for e: entry_t do
    entries[e].state := FREE;
  endfor;
  last_served := ENTRIES - 1;
  engine := IDLE;
  undefine engine_entry;
  undefine engine_vtep;
  end_read();
  sweep := NO_SWEEP;
  undefine sweep_index;
  undefine sweep_data;
  power := ON;
  learn_valid := false;
  undefine learn_key;
  undefine learn_vtep;
  command := NO_COMMAND;
  undefine command_config;
  undefine command_pipe;
  for k: key_t do
    committed[k] := 0;
  endfor;
  committed_config := 0;
  learns_left := LEARNS;
  commands_left := COMMANDS;
  power_events_left := POWER_EVENTS;
end;

-- environment: a learn request

ruleset k: key_t; v: 1..VTEPS do
  rule "learn request arrives"
    !learn_valid & learns_left > 0
  ==>
  begin
    learns_left := learns_left - 1;
    learn_valid := true;
    learn_key := k;
    learn_vtep := v;
  end;
end;

-- pending-insert table takes the request

rule "learn request enters the pending table"
  learn_valid & can_broadcast()
==>
var found: boolean; free: boolean; slot: entry_t;
begin
  found := false;
  for e: entry_t do
    if entries[e].state != FREE & entries[e].key = learn_key then
      found := true;
      slot := e;
    endif;
  endfor;

  if found then
    if entries[slot].vtep != learn_vtep then
      entries[slot].vtep := learn_vtep;
      committed[learn_key] := learn_vtep;
      if BROKEN != 2 & (entries[slot].state = ACTIVE | entries[slot].state = DRAINING) then
        entries[slot].redo := true;
      endif;
      send_pending(slot, true, 0, true);
    endif;
    learn_valid := false;
  else
    free := false;
    for e: entry_t do
      if !free & entries[e].state = FREE then
        free := true;
        slot := e;
      endif;
    endfor;
    if free then
      entries[slot].state := WAITING;
      entries[slot].key := learn_key;
      entries[slot].vtep := learn_vtep;
      entries[slot].redo := false;
      entries[slot].overtaken := 0;
      for p: pipe_t do
        entries[slot].mark[p] := 0;
      endfor;
      committed[learn_key] := learn_vtep;
      send_pending(slot, true, 0, true);
      learn_valid := false;
    endif;
  endif;

  if !learn_valid then
    undefine learn_key;
    undefine learn_vtep;
  endif;
end;

-- environment: software

ruleset c: config_t do
  rule "configuration write requested"
    command = NO_COMMAND & commands_left > 0
  ==>
  begin
    commands_left := commands_left - 1;
    command := CONFIG_WRITE;
    command_config := c;
  end;
end;

ruleset p: pipe_t do
  rule "table read requested"
    command = NO_COMMAND & commands_left > 0 & mask[p] & pipes[p].in_service
  ==>
  begin
    commands_left := commands_left - 1;
    command := TABLE_READ_COMMAND;
    command_pipe := p;
  end;
end;

-- insert engine, table commands first, then a sweep step, then inserts

rule "engine writes the configuration"
  engine = IDLE & command = CONFIG_WRITE & can_broadcast()
==>
begin
  assert mask[0] "table write without pipe 0";
  committed_config := command_config;
  send_row(0, 0, command_config, true);
  command := NO_COMMAND;
  undefine command_config;
end;

rule "engine starts a table read"
  engine = IDLE & command = TABLE_READ_COMMAND & (!mask[command_pipe] | can_send(command_pipe))
==>
begin
  if mask[command_pipe] then
    send_read(command_pipe, 0);
    engine := TABLE_READ;
  else
    command := NO_COMMAND;
    undefine command_pipe;
  endif;
end;

rule "engine ends a table read"
  engine = TABLE_READ & read_done
==>
begin
  assert read_data = committed_config "table read returned a stale configuration";
  engine := IDLE;
  end_read();
  command := NO_COMMAND;
  undefine command_pipe;
end;

rule "sweep writes a shadow entry"
  engine = IDLE & command = NO_COMMAND & sweep = SWEEP_SHADOW & can_send(1)
==>
begin
  if BROKEN != 4 & entries[sweep_index].state != FREE then
    send_pending(sweep_index, true, 1, false);
  endif;
  if sweep_index = ENTRIES - 1 then
    sweep := SWEEP_ROWS;
    sweep_index := 0;
  else
    sweep_index := sweep_index + 1;
  endif;
end;

rule "sweep reads a row of pipe 0"
  engine = IDLE & command = NO_COMMAND & sweep = SWEEP_ROWS & isundefined(sweep_data) & can_send(0)
==>
begin
  send_read(0, sweep_index);
  engine := SWEEP_READ;
end;

rule "sweep takes the read-back"
  engine = SWEEP_READ & read_done
==>
begin
  if sweep = NO_SWEEP then
    engine := IDLE;
  elsif BROKEN = 6 then
    sweep_data := read_data;
    engine := IDLE;
  else
    sweep_data := read_data;
    engine := SWEEP_WRITE;
  endif;
  end_read();
end;

rule "sweep writes the row"
  (engine = SWEEP_WRITE | (BROKEN = 6 & engine = IDLE & command = NO_COMMAND & !isundefined(sweep_data)))
  & sweep = SWEEP_ROWS & can_send(1)
==>
begin
  send_row(1, sweep_index, sweep_data, false);
  undefine sweep_data;
  engine := IDLE;
  if sweep_index = ROWS then
    sweep := SWEEP_END;
    undefine sweep_index;
  else
    sweep_index := sweep_index + 1;
  endif;
end;

rule "sweep ends with the in-service message"
  engine = IDLE & command = NO_COMMAND & sweep = SWEEP_END & can_send(1)
==>
begin
  for k: key_t do
    pipes[1].expect[k] := committed[k] != 0;
  endfor;
  send_control(1, OP_IN_SERVICE);
  sweep := NO_SWEEP;
  undefine sweep_index;
  power := ON;
end;

rule "engine starts an insert"
  engine = IDLE & command = NO_COMMAND & sweep = NO_SWEEP & can_send(0)
  & exists e: entry_t do entries[e].state = WAITING end
==>
var e: entry_t;
begin
  e := next_waiting();
  for i: entry_t do
    if i != e & entries[i].state = WAITING then
      assert entries[i].overtaken < ENTRIES - 1 "a waiting entry was passed over twice";
      entries[i].overtaken := entries[i].overtaken + 1;
    endif;
  endfor;
  entries[e].state := ACTIVE;
  entries[e].overtaken := 0;
  entries[e].redo := false;
  last_served := e;
  engine := INSERT_READ;
  engine_entry := e;
  engine_vtep := entries[e].vtep;
  send_read(0, entries[e].key);
end;

rule "engine writes the entry"
  engine = INSERT_READ & read_done & can_broadcast()
==>
var e: entry_t;
begin
  e := engine_entry;
  end_read();
  send_row(0, entries[e].key, engine_vtep, true);
  entries[e].state := DRAINING;
  for p: pipe_t do
    if mask[p] then
      entries[e].mark[p] := DEPTH - credits[p];
    else
      entries[e].mark[p] := 0;
    endif;
  endfor;
  engine := IDLE;
  undefine engine_entry;
  undefine engine_vtep;
end;

-- retirement once every pipe in the mask has returned the credits

ruleset e: entry_t do
  rule "entry retires"
    entries[e].state = DRAINING & can_broadcast()
    & (BROKEN = 1 | forall p: pipe_t do !mask[p] | entries[e].mark[p] = 0 end)
  ==>
  begin
    if entries[e].redo then
      entries[e].redo := false;
      entries[e].state := WAITING;
      if BROKEN = 5 then
        last_served := (e + ENTRIES - 1) % ENTRIES;
      endif;
    else
      send_pending(e, false, 0, true);
      free_entry(e);
    endif;
  end;
end;

-- table port of each pipe, one message retired in order

ruleset p: pipe_t do
  rule "table port retires a message"
    pipes[p].powered & pipes[p].count > 0
  ==>
  var m: message_t; hit: boolean;
  begin
    m := pipes[p].queue[0];
    for i: 0..DEPTH-2 do
      pipes[p].queue[i] := pipes[p].queue[i+1];
    endfor;
    undefine pipes[p].queue[DEPTH-1];
    pipes[p].count := pipes[p].count - 1;

    switch m.op
    case OP_WRITE:
      pipes[p].table[m.row] := m.vtep;
      if m.vtep != 0 then
        pipes[p].seen[m.row] := true;
      endif;
    case OP_READ:
      assert !isundefined(read_pipe) & read_pipe = p & !read_done "read-back that the engine does not expect";
      read_done := true;
      if m.row = 0 then
        read_data := pipes[p].config;
      else
        read_data := pipes[p].table[m.row];
      endif;
    case OP_PENDING:
      if m.vtep = 0 then
        pipes[p].shadow[m.entry].valid := false;
        undefine pipes[p].shadow[m.entry].key;
        undefine pipes[p].shadow[m.entry].vtep;
      else
        assert !pipes[p].shadow[m.entry].valid | pipes[p].shadow[m.entry].key = m.key
          "shadow entry reused without being cleared";
        pipes[p].shadow[m.entry].valid := true;
        pipes[p].shadow[m.entry].key := m.key;
        pipes[p].shadow[m.entry].vtep := m.vtep;
        pipes[p].seen[m.key] := true;
      endif;
    case OP_CONFIG:
      pipes[p].config := m.config;
    case OP_IN_SERVICE:
      assert !pipes[p].in_service "in-service message to a pipe in service";
      pipes[p].in_service := true;
      for k: key_t do
        if pipes[p].expect[k] then
          assert lookup(p, k) != 0 "returning pipe misses a known MAC";
          pipes[p].seen[k] := true;
        endif;
      endfor;
      undefine pipes[p].expect;
    case OP_OUT_OF_SERVICE:
      assert p != 0 "pipe 0 sent out of service";
      pipes[p].in_service := false;
    endswitch;

    if credits[p] = DEPTH then
      assert BROKEN = 3 "credit returned with the counter full";
    else
      credits[p] := credits[p] + 1;
    endif;
    for e: entry_t do
      if entries[e].state = DRAINING & entries[e].mark[p] > 0 then
        entries[e].mark[p] := entries[e].mark[p] - 1;
      endif;
    endfor;
  end;
end;

-- power sequencer for the switched pipe

rule "power-down step 1 starts"
  (power = ON | power = RETURNING) & can_send(1) & power_events_left > 0
==>
begin
  power_events_left := power_events_left - 1;
  send_control(1, OP_OUT_OF_SERVICE);
  leave_mask(1);
  stop_sweep();
  power := LEAVING;
end;

rule "power-down steps 2 to 4"
  power = LEAVING
  & (BROKEN = 3 | (credits[1] = DEPTH & (isundefined(read_pipe) | read_pipe != 1)))
==>
begin
  reset_pipe(1);
  power := OFF;
end;

rule "VDD_SW good falls"
  pipes[1].powered & power_events_left > 0
==>
begin
  power_events_left := power_events_left - 1;
  if !isundefined(read_pipe) & read_pipe = 1 then
    assert engine = TABLE_READ "read of pipe 1 outstanding outside a table read";
    engine := IDLE;
    end_read();
    command := NO_COMMAND;
    undefine command_pipe;
  endif;
  leave_mask(1);
  stop_sweep();
  reset_pipe(1);
  power := OFF;
end;

rule "power-up, pipe 1 ready, sweep starts"
  power = OFF & engine = IDLE & command = NO_COMMAND & power_events_left > 0
==>
begin
  power_events_left := power_events_left - 1;
  pipes[1].powered := true;
  pipes[1].in_service := false;
  pipes[1].count := 0;
  pipes[1].config := 0;
  for k: key_t do
    pipes[1].table[k] := 0;
    pipes[1].seen[k] := false;
  endfor;
  for e: entry_t do
    pipes[1].shadow[e].valid := false;
  endfor;
  mask[1] := true;
  sweep := SWEEP_SHADOW;
  sweep_index := 0;
  power := RETURNING;
end;

-- checks

invariant "no miss of a MAC that a pipe in service has seen"
  forall p: pipe_t do forall k: key_t do
    (pipes[p].powered & pipes[p].in_service & pipes[p].seen[k]) -> lookup(p, k) != 0
  end end;

invariant "no stale VTEP once the MAC is no longer pending"
  forall p: pipe_t do forall k: key_t do
    (pipes[p].powered & pipes[p].in_service & pipes[p].count = 0 & !key_pending(k))
    -> lookup(p, k) = committed[k]
  end end;

invariant "no stale configuration in a pipe in service"
  forall p: pipe_t do
    (pipes[p].powered & pipes[p].in_service & pipes[p].count = 0 & command = NO_COMMAND)
    -> pipes[p].config = committed_config
  end;

invariant "credits match the queue of a powered pipe"
  BROKEN = 3 | forall p: pipe_t do
    pipes[p].powered -> credits[p] + pipes[p].count = DEPTH
  end;

liveness "learning drains"
  !learn_valid & forall e: entry_t do entries[e].state = FREE end;

liveness "power sequence settles"
  sweep = NO_SWEEP & (power = ON | power = OFF);
