const
  WAYS: 2;
  ROWS: 2;
  KEYS: 3;
  VTEPS: 2;
  ENTRIES: 1;
  DEPTH: 2;
  LEARN_QUEUE: 2;
  STEAL_AFTER: 4;
  MOVES: 8;
  PLAN: 4;
  MAX_WAIT: 8;

  -- broken rule under test, 0 for the specified rules
  -- 1 displacement writes the new entry first and moves forward
  -- 2 source check ignores the pending shadow
  -- 3 no slot B steal
  -- 4 retire without waiting for credits
  BROKEN: 0;

type
  way_t: 0..WAYS-1;
  row_t: 0..ROWS-1;
  key_t: 1..KEYS;
  vtep_t: 0..VTEPS;
  entry_t: 0..ENTRIES-1;
  count_t: 0..DEPTH;
  plan_index_t: 0..PLAN;

  slot_t: record
    key: 0..KEYS;
    vtep: vtep_t;
  end;

  op_t: enum { OP_WRITE, OP_READ, OP_PENDING };

  message_t: record
    op: op_t;
    way: way_t;
    row: row_t;
    entry: entry_t;
    key: 0..KEYS;
    vtep: vtep_t;
  end;

  write_t: record
    way: way_t;
    row: row_t;
    key: key_t;
    vtep: vtep_t;
  end;

  shadow_t: record
    valid: boolean;
    key: key_t;
    vtep: vtep_t;
  end;

  entry_state_t: enum { FREE, WAITING, ACTIVE, DRAINING };

  pending_t: record
    state: entry_state_t;
    key: key_t;
    vtep: vtep_t;
    redo: boolean;
    mark: count_t;
  end;

  request_t: record
    key: key_t;
    vtep: vtep_t;
  end;

  engine_t: enum { IDLE, READING, WRITING };

var
  table: array [way_t] of array [row_t] of slot_t;
  shadow: array [entry_t] of shadow_t;
  queue: array [0..DEPTH-1] of message_t;
  count: count_t;

  -- descriptor in slot B this cycle, and whether one was accepted last cycle
  source_valid: boolean;
  source_key: key_t;
  source_vtep: vtep_t;
  accepted_last: boolean;
  steal_count: 0..STEAL_AFTER;
  head_wait: 0..MAX_WAIT;

  credits: count_t;
  learn: array [0..LEARN_QUEUE-1] of request_t;
  learn_count: 0..LEARN_QUEUE;
  entries: array [entry_t] of pending_t;
  last_served: entry_t;
  engine: engine_t;
  engine_entry: entry_t;
  engine_vtep: vtep_t;
  plan: array [0..PLAN-1] of write_t;
  plan_length: plan_index_t;
  plan_next: plan_index_t;

  placed: array [key_t] of boolean;
  seen: array [key_t] of boolean;
  truth: array [key_t] of vtep_t;

-- hash: key 1 and key 3 share both slots, key 2 shares way 1 with them

function index(w: way_t; k: key_t): row_t;
begin
  if w = 0 & k = 2 then
    return 1;
  endif;
  return 0;
end;

function table_lookup(k: key_t): vtep_t;
begin
  for w: way_t do
    if table[w][index(w, k)].key = k then
      return table[w][index(w, k)].vtep;
    endif;
  endfor;
  return 0;
end;

function shadow_lookup(k: key_t): vtep_t;
begin
  for e: entry_t do
    if shadow[e].valid & shadow[e].key = k then
      return shadow[e].vtep;
    endif;
  endfor;
  return 0;
end;

function lookup(k: key_t): vtep_t;
begin
  if shadow_lookup(k) != 0 then
    return shadow_lookup(k);
  endif;
  return table_lookup(k);
end;

function key_waiting(k: key_t): boolean;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].key = k then
      return true;
    endif;
  endfor;
  for i: 0..LEARN_QUEUE-1 do
    if i < learn_count & learn[i].key = k then
      return true;
    endif;
  endfor;
  return false;
end;

-- a request for the key that the pipe's shadow does not show yet

function in_flight(k: key_t): boolean;
begin
  for i: 0..LEARN_QUEUE-1 do
    if i < learn_count & learn[i].key = k then
      return true;
    endif;
  endfor;
  for i: 0..DEPTH-1 do
    if i < count & queue[i].op = OP_PENDING & queue[i].key = k then
      return true;
    endif;
  endfor;
  return false;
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

procedure send(m: message_t);
begin
  assert credits > 0 "message sent without a credit";
  assert count < DEPTH "table port queue overflow";
  queue[count] := m;
  count := count + 1;
  credits := credits - 1;
end;

procedure send_pending(e: entry_t; valid: boolean);
var m: message_t;
begin
  undefine m;
  m.op := OP_PENDING;
  m.entry := e;
  if valid then
    m.key := entries[e].key;
    m.vtep := entries[e].vtep;
  else
    m.key := 0;
    m.vtep := 0;
  endif;
  send(m);
end;

procedure free_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
end;

-- path search on pipe 0's rows, as the read returned them

procedure make_plan(k: key_t; v: vtep_t);
var
  path_way: array [0..MOVES] of way_t;
  path_key: array [0..MOVES] of key_t;
  length: 0..MOVES;
  current: key_t;
  found: boolean;
  done: boolean;
  on_path: boolean;
  w: way_t;
  occupied: 0..WAYS;
begin
  undefine plan;
  plan_next := 0;

  -- in-place move or same VTEP
  for x: way_t do
    if table[x][index(x, k)].key = k then
      if table[x][index(x, k)].vtep != v then
        plan[0].way := x;
        plan[0].row := index(x, k);
        plan[0].key := k;
        plan[0].vtep := v;
        plan_length := 1;
      else
        plan_length := 0;
      endif;
      return;
    endif;
  endfor;

  -- lowest empty way
  for x: way_t do
    if table[x][index(x, k)].key = 0 then
      plan[0].way := x;
      plan[0].row := index(x, k);
      plan[0].key := k;
      plan[0].vtep := v;
      plan_length := 1;
      return;
    endif;
  endfor;

  -- displacement path, no slot visited twice
  current := k;
  length := 0;
  done := false;
  found := false;
  occupied := WAYS;
  for m: 1..MOVES do
    if !done then
      -- empty candidate first
      for x: way_t do
        on_path := false;
        for i: 0..MOVES do
          if i < length & path_way[i] = x & index(x, path_key[i]) = index(x, current) then
            on_path := true;
          endif;
        endfor;
        if !done & x != occupied & !on_path & table[x][index(x, current)].key = 0 then
          path_way[length] := x;
          path_key[length] := current;
          length := length + 1;
          done := true;
          found := true;
        endif;
      endfor;
      if !done then
        found := false;
        for j: 0..WAYS-1 do
          w := (m - 1 + j) % WAYS;
          on_path := false;
          for i: 0..MOVES do
            if i < length & path_way[i] = w & index(w, path_key[i]) = index(w, current) then
              on_path := true;
            endif;
          endfor;
          if !found & w != occupied & !on_path then
            path_way[length] := w;
            path_key[length] := current;
            length := length + 1;
            found := true;
          endif;
        endfor;
        if found then
          -- the occupant moves next, out of the slot just taken
          occupied := path_way[length - 1];
          current := table[occupied][index(occupied, current)].key;
        else
          done := true;
        endif;
      endif;
    endif;
  endfor;

  assert found & length <= PLAN "no displacement path at this size";

  -- path_key[i] goes to slot (path_way[i], its row); write from the empty end backward
  plan_length := length;
  for i: 0..MOVES do
    if i < length then
      if BROKEN = 1 then
        plan[i].way := path_way[i];
        plan[i].row := index(path_way[i], path_key[i]);
        plan[i].key := path_key[i];
      else
        plan[length - 1 - i].way := path_way[i];
        plan[length - 1 - i].row := index(path_way[i], path_key[i]);
        plan[length - 1 - i].key := path_key[i];
      endif;
    endif;
  endfor;
  for i: 0..PLAN-1 do
    if i < length then
      if plan[i].key = k then
        plan[i].vtep := v;
      else
        plan[i].vtep := table_lookup(plan[i].key);
      endif;
    endif;
  endfor;
end;

startstate "tables loaded"
begin
  for w: way_t do
    for r: row_t do
      table[w][r].key := 0;
      table[w][r].vtep := 0;
    endfor;
  endfor;
  table[0][0].key := 1;
  table[0][0].vtep := 1;
  table[1][0].key := 2;
  table[1][0].vtep := 1;
  undefine shadow;
  for e: entry_t do
    shadow[e].valid := false;
  endfor;
  undefine queue;
  count := 0;
  source_valid := false;
  undefine source_key;
  undefine source_vtep;
  accepted_last := false;
  steal_count := 0;
  head_wait := 0;
  credits := DEPTH;
  undefine learn;
  learn_count := 0;
  undefine entries;
  for e: entry_t do
    entries[e].state := FREE;
  endfor;
  last_served := ENTRIES - 1;
  engine := IDLE;
  undefine engine_entry;
  undefine engine_vtep;
  undefine plan;
  plan_length := 0;
  plan_next := 0;
  for k: key_t do
    placed[k] := k != 3;
    seen[k] := k != 3;
    truth[k] := 0;
  endfor;
  truth[1] := 1;
  truth[2] := 1;
end;

-- one core_clk cycle of the pipe: choice 0 is no descriptor

ruleset choice: 0..KEYS*VTEPS do
  rule "cycle"
    choice = 0 | !accepted_last
  ==>
  var
    slot_a: boolean;
    macro_message: boolean;
    waited: boolean;
    apply: boolean;
    skip: boolean;
    m: message_t;
    found: vtep_t;
    raise: boolean;
  begin
    slot_a := choice != 0;

    -- table port decision
    apply := false;
    skip := false;
    waited := false;
    if count > 0 then
      m := queue[0];
      macro_message := m.op != OP_PENDING;
      if !macro_message then
        apply := true;
      elsif !slot_a & !source_valid then
        apply := true;
      elsif BROKEN != 3 & source_valid & steal_count = STEAL_AFTER then
        apply := true;
        skip := true;
      endif;
      waited := macro_message & !apply;
    endif;

    -- slot B source check, on the rows as they stood at the start of the cycle
    if source_valid then
      if skip then
        if truth[source_key] != source_vtep then
          truth[source_key] := 0;
        endif;
      else
        if BROKEN = 2 then
          found := table_lookup(source_key);
        else
          found := lookup(source_key);
        endif;
        raise := found != source_vtep;
        if raise then
          if learn_count < LEARN_QUEUE then
            learn[learn_count].key := source_key;
            learn[learn_count].vtep := source_vtep;
            learn_count := learn_count + 1;
            truth[source_key] := source_vtep;
          else
            truth[source_key] := 0;
          endif;
        elsif in_flight(source_key) then
          truth[source_key] := 0;
        else
          truth[source_key] := source_vtep;
        endif;
      endif;
    endif;

    -- table port applies the head message
    if apply then
      for i: 0..DEPTH-2 do
        queue[i] := queue[i+1];
      endfor;
      undefine queue[DEPTH-1];
      count := count - 1;
      switch m.op
      case OP_WRITE:
        table[m.way][m.row].key := m.key;
        table[m.way][m.row].vtep := m.vtep;
        placed[m.key] := true;
        seen[m.key] := true;
      case OP_READ:
        assert engine = READING "read-back that the engine does not expect";
        make_plan(entries[engine_entry].key, engine_vtep);
        engine := WRITING;
      case OP_PENDING:
        if m.vtep = 0 then
          shadow[m.entry].valid := false;
          undefine shadow[m.entry].key;
          undefine shadow[m.entry].vtep;
        else
          assert !shadow[m.entry].valid | shadow[m.entry].key = m.key "shadow entry reused without being cleared";
          shadow[m.entry].valid := true;
          shadow[m.entry].key := m.key;
          shadow[m.entry].vtep := m.vtep;
          seen[m.key] := true;
        endif;
      endswitch;
      assert credits < DEPTH "credit returned with the counter full";
      credits := credits + 1;
      for e: entry_t do
        if entries[e].state = DRAINING & entries[e].mark > 0 then
          entries[e].mark := entries[e].mark - 1;
        endif;
      endfor;
    endif;

    -- waiting of a MAC message
    if waited then
      assert head_wait < MAX_WAIT "table port message waited too long";
      head_wait := head_wait + 1;
      if slot_a & steal_count < STEAL_AFTER then
        steal_count := steal_count + 1;
      endif;
    else
      steal_count := 0;
      head_wait := 0;
    endif;

    -- pipeline advances
    accepted_last := slot_a;
    if slot_a then
      source_valid := true;
      source_key := (choice - 1) / VTEPS + 1;
      source_vtep := (choice - 1) % VTEPS + 1;
    else
      source_valid := false;
      undefine source_key;
      undefine source_vtep;
    endif;
  end;
end;

-- learning queue into the pending-insert table

rule "learn request enters the pending table"
  learn_count > 0 & credits > 0
==>
var found: boolean; free: boolean; slot: entry_t; k: key_t; v: vtep_t;
begin
  k := learn[0].key;
  v := learn[0].vtep;
  found := false;
  for e: entry_t do
    if entries[e].state != FREE & entries[e].key = k then
      found := true;
      slot := e;
    endif;
  endfor;
  free := false;
  if !found then
    for e: entry_t do
      if !free & entries[e].state = FREE then
        free := true;
        slot := e;
      endif;
    endfor;
  endif;

  if found | free then
    if found then
      if entries[slot].vtep != v then
        entries[slot].vtep := v;
        if entries[slot].state = ACTIVE | entries[slot].state = DRAINING then
          entries[slot].redo := true;
        endif;
        send_pending(slot, true);
      endif;
    else
      entries[slot].state := WAITING;
      entries[slot].key := k;
      entries[slot].vtep := v;
      entries[slot].redo := false;
      entries[slot].mark := 0;
      send_pending(slot, true);
    endif;
    for i: 0..LEARN_QUEUE-2 do
      learn[i] := learn[i+1];
    endfor;
    undefine learn[LEARN_QUEUE-1];
    learn_count := learn_count - 1;
  endif;
end;

-- insert engine

rule "engine starts an insert"
  engine = IDLE & credits > 0 & exists e: entry_t do entries[e].state = WAITING end
==>
var e: entry_t; m: message_t;
begin
  e := next_waiting();
  entries[e].state := ACTIVE;
  entries[e].redo := false;
  last_served := e;
  engine := READING;
  engine_entry := e;
  engine_vtep := entries[e].vtep;
  undefine m;
  m.op := OP_READ;
  send(m);
end;

rule "engine sends a write"
  engine = WRITING & plan_next < plan_length & credits > 0
==>
var m: message_t;
begin
  undefine m;
  m.op := OP_WRITE;
  m.way := plan[plan_next].way;
  m.row := plan[plan_next].row;
  m.key := plan[plan_next].key;
  m.vtep := plan[plan_next].vtep;
  send(m);
  plan_next := plan_next + 1;
end;

rule "engine ends the entry"
  engine = WRITING & plan_next = plan_length
==>
begin
  entries[engine_entry].state := DRAINING;
  entries[engine_entry].mark := DEPTH - credits;
  engine := IDLE;
  undefine engine_entry;
  undefine engine_vtep;
  undefine plan;
  plan_length := 0;
  plan_next := 0;
end;

ruleset e: entry_t do
  rule "entry retires"
    entries[e].state = DRAINING & credits > 0 & (BROKEN = 4 | entries[e].mark = 0)
  ==>
  begin
    if entries[e].redo then
      entries[e].redo := false;
      entries[e].state := WAITING;
    else
      send_pending(e, false);
      free_entry(e);
    endif;
  end;
end;

-- checks

invariant "every MAC written sits in at least one way"
  forall k: key_t do
    placed[k] -> table_lookup(k) != 0
  end;

invariant "no miss of a MAC in a table or pending"
  forall k: key_t do
    seen[k] -> lookup(k) != 0
  end;

invariant "ways holding one MAC agree"
  forall k: key_t do
    (table[0][index(0, k)].key = k & table[1][index(1, k)].key = k)
    -> table[0][index(0, k)].vtep = table[1][index(1, k)].vtep
  end;

invariant "no stale VTEP once the move is complete"
  forall k: key_t do
    (truth[k] != 0 & !key_waiting(k) & count = 0 & engine = IDLE)
    -> lookup(k) = truth[k]
  end;

invariant "credits match the queue"
  credits + count = DEPTH;

liveness "learning drains"
  learn_count = 0 & count = 0 & forall e: entry_t do entries[e].state = FREE end;
