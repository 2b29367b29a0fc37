const
  -- environment budgets per run
  ACCESSES: 3;
  HRESETS: 1;
  CORE_RESETS: 1;
  IRQ_EVENTS: 0;
  BAD_TRANSFERS: 1;
  REFUSALS: 1;

  -- core_clk edges between two hclk edges, 2.0 ns against 0.943 ns
  CORE_EDGES_MIN: 2;
  CORE_EDGES_MAX: 3;

  -- shortest resets, in edges of their own clock
  HRESET_EDGES: 3;
  CORE_RESET_EDGES: 5;

  -- 0 leaves the liveness check out of a run
  CHECK_LIVENESS: 1;

  -- hclk edges within which the interrupt follows irq_core
  IRQ_EDGES: 4;

  QUIET_CYCLES: 4;
  STARTUP_CYCLES: 8;

  -- broken rule under test, 0 for the design as built
  -- 1 no flush handshake after a reset
  -- 2 acknowledge synchronizer with one flop, whose readers may disagree while it settles
  -- 3 acknowledge not cleared when the bridge returns to idle
  -- 4 request synchronizer with one flop, whose readers may disagree while it settles
  -- 5 an address phase while hrst_n is low waits behind the held access
  -- 6 request sent without the data wait, with the data on ahb_hwdata
  -- 7 ack_error cleared while the bridge is idle
  BROKEN: 0;

type
  -- addresses and data carry the number of the access that drove them, 0 for a reset value
  id_t: 0..ACCESSES;
  access_t: 1..ACCESSES;
  kind_t: enum { READ, WRITE, BAD };

  transfer_t: record
    valid: boolean;
    id: access_t;
    kind: kind_t;
    core_down: boolean;
    error_first: boolean;
  end;

  link_state_t: enum { LINK_SETTLE, LINK_FLUSH, LINK_CLEAR, LINK_IDLE, LINK_BUSY, LINK_RELEASE };
  bridge_state_t: enum { BRIDGE_IDLE, BRIDGE_BUSY, BRIDGE_ACK };
  regs_state_t: enum { REG_IDLE, REG_BUSY };
  answer_t: enum { NO_ANSWER, ANSWER_OKAY, ANSWER_ERROR };

var
  -- ports and environment
  hresetn: boolean;
  core_rst_n: boolean;
  hreset_edges: 0..HRESET_EDGES;
  core_reset_edges: 0..CORE_RESET_EDGES;
  hresets_left: 0..HRESETS;
  core_resets_left: 0..CORE_RESETS;
  irq_events_left: 0..IRQ_EVENTS;
  core_edges: 0..CORE_EDGES_MAX;

  -- ahb master, the address and data phase of the current cycle
  master_address: transfer_t;
  master_data: transfer_t;
  issued: 0..ACCESSES;

  -- first flops that resolved to the old value at the last edge
  hrst_n_held: boolean;
  ack_held: boolean;
  core_up_held: boolean;
  irq_held: boolean;
  rst_n_held: boolean;
  req_held: boolean;

  -- hclk domain
  hrst_n_meta: boolean;
  hrst_n: boolean;
  ack_sync_meta: boolean;
  ack_sync: boolean;
  core_up_sync_meta: boolean;
  core_up_sync: boolean;
  irq_sync_meta: boolean;
  irq_sync: boolean;
  irq: boolean;
  address_history: array [0..1] of boolean;
  hreadyout: boolean;
  hresp: boolean;
  hrdata: id_t;
  pending: boolean;
  error_tail: boolean;
  addr: id_t;
  write: boolean;
  wdata: id_t;
  data_age: 0..3;
  quiet_count: 0..QUIET_CYCLES;
  link_state: link_state_t;
  req: boolean;
  req_flush: boolean;
  req_addr: id_t;
  req_write: boolean;
  req_wdata: id_t;

  -- core_clk domain
  rst_n_meta: boolean;
  rst_n: boolean;
  req_sync_meta: boolean;
  req_sync: boolean;
  startup_count: 0..STARTUP_CYCLES;
  core_up: boolean;
  req_seen_low: boolean;
  state: bridge_state_t;
  ack: boolean;
  access_valid: boolean;
  access_addr: id_t;
  access_write: boolean;
  access_wdata: id_t;
  ack_rdata: id_t;
  ack_error: boolean;

  -- register block, reduced to its access sequence
  regs_state: regs_state_t;
  regs_written: boolean;
  access_done: boolean;
  access_rdata: id_t;
  access_error: boolean;
  irq_core: boolean;

  -- history for the checks
  kind_of: array [access_t] of kind_t;
  performed: array [access_t] of 0..1;
  answer: array [access_t] of answer_t;
  req_payload_changed: boolean;
  ack_payload_changed: boolean;
  irq_steady: 0..IRQ_EDGES;

procedure copy_id(var target: id_t; source: id_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  endif;
end;

procedure copy_flag(var target: boolean; source: boolean);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  endif;
end;

function same_id(a: id_t; b: id_t): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  endif;
  return a = b;
end;

function same_flag(a: boolean; b: boolean): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  endif;
  return a = b;
end;

procedure clear_transfer(var t: transfer_t);
begin
  undefine t;
  t.valid := false;
end;

-- the bus ready comes from the default slave while this slave has no data phase
function hready(): boolean;
begin
  return !master_data.valid | hreadyout;
end;

procedure mark_core_down();
begin
  if master_address.valid then
    master_address.core_down := true;
  endif;
  if master_data.valid then
    master_data.core_down := true;
  endif;
end;

function holds(value: id_t; i: access_t): boolean;
begin
  return !isundefined(value) & value = i;
end;

function in_use(i: access_t): boolean;
begin
  return master_address.valid & master_address.id = i
    | master_data.valid & master_data.id = i
    | holds(addr, i) | holds(wdata, i) | holds(req_addr, i) | holds(req_wdata, i)
    | holds(access_addr, i) | holds(access_wdata, i) | holds(access_rdata, i)
    | holds(ack_rdata, i) | holds(hrdata, i);
end;

-- values that no logic reads are undefined, and a read of one is an error
procedure tidy();
begin
  if !pending then
    undefine addr;
    undefine write;
    undefine wdata;
    data_age := 0;
  endif;
  if !req & !req_sync_meta & !req_sync then
    undefine req_flush;
    undefine req_addr;
    undefine req_write;
    undefine req_wdata;
    req_payload_changed := false;
  endif;
  if !ack & !ack_sync_meta & !ack_sync then
    undefine ack_rdata;
    ack_payload_changed := false;
  endif;
  if regs_state = REG_IDLE & !access_valid then
    undefine access_addr;
    undefine access_write;
    undefine access_wdata;
  endif;
  if !access_done then
    undefine access_rdata;
    access_error := false;
  endif;
  if !master_data.valid & !pending then
    undefine hrdata;
  endif;

  -- an access that no register holds any more is forgotten
  for i: access_t do
    if !isundefined(kind_of[i]) & !in_use(i) then
      undefine kind_of[i];
      performed[i] := 0;
      answer[i] := NO_ANSWER;
    endif;
  endfor;
end;

procedure perform_write();
var id: access_t;
begin
  assert !isundefined(access_addr) "write carried out for no access";
  id := access_addr;
  assert kind_of[id] = WRITE "read carried out as a write";
  assert !isundefined(access_wdata) & access_wdata = id "write carried out with data that is not its own";
  assert performed[id] = 0 "write carried out twice";
  performed[id] := 1;
  regs_written := true;
end;

startstate "both resets asserted"
begin
  hresetn := false;
  core_rst_n := false;
  hreset_edges := HRESET_EDGES;
  core_reset_edges := CORE_RESET_EDGES;
  hresets_left := HRESETS;
  core_resets_left := CORE_RESETS;
  irq_events_left := IRQ_EVENTS;
  core_edges := CORE_EDGES_MIN;
  hrst_n_held := false;
  ack_held := false;
  core_up_held := false;
  irq_held := false;
  rst_n_held := false;
  req_held := false;

  clear_transfer(master_address);
  clear_transfer(master_data);
  issued := 0;

  hrst_n_meta := false;
  hrst_n := false;
  ack_sync_meta := false;
  ack_sync := false;
  core_up_sync_meta := false;
  core_up_sync := false;
  irq_sync_meta := false;
  irq_sync := false;
  irq := false;
  address_history[0] := false;
  address_history[1] := false;
  hreadyout := true;
  hresp := false;
  hrdata := 0;
  pending := false;
  error_tail := false;
  undefine addr;
  undefine write;
  undefine wdata;
  data_age := 0;
  quiet_count := 0;
  link_state := LINK_SETTLE;
  req := false;
  undefine req_flush;
  undefine req_addr;
  undefine req_write;
  undefine req_wdata;

  rst_n_meta := false;
  rst_n := false;
  req_sync_meta := false;
  req_sync := false;
  startup_count := 0;
  core_up := false;
  req_seen_low := false;
  state := BRIDGE_IDLE;
  ack := false;
  access_valid := false;
  undefine access_addr;
  undefine access_write;
  undefine access_wdata;
  undefine ack_rdata;
  ack_error := false;

  regs_state := REG_IDLE;
  regs_written := false;
  access_done := false;
  undefine access_rdata;
  access_error := false;
  irq_core := false;

  undefine kind_of;
  for i: access_t do
    performed[i] := 0;
    answer[i] := NO_ANSWER;
  endfor;
  req_payload_changed := false;
  ack_payload_changed := false;
  irq_steady := IRQ_EDGES;
end;

-- one hclk edge: the slave, its synchronizers and the master

ruleset reset_next: boolean; issue: 0..3;
        hold_reset: boolean; hold_ack: boolean; hold_up: boolean; hold_irq: boolean do
  rule "hclk"
    core_edges >= CORE_EDGES_MIN
    & (reset_next -> (hresetn | hreset_edges + 1 >= HRESET_EDGES))
    & (!reset_next -> (!hresetn | hresets_left > 0))
    & (issue != 0 -> (reset_next & issued < ACCESSES & (issue != 3 | BAD_TRANSFERS = 1)
                      & (!master_address.valid | hready())))
    & (hold_reset -> (hrst_n_meta != hresetn & !hrst_n_held))
    & (hold_ack -> (BROKEN = 2 & ack_sync != ack | BROKEN != 2 & ack_sync_meta != ack & !ack_held))
    & (hold_up -> (core_up_sync_meta != core_up & !core_up_held))
    & (hold_irq -> (irq_sync_meta != irq_core & !irq_held))
  ==>
  var
    ready: boolean;
    address_phase: boolean;
    transfer_bad: boolean;
    link_done: boolean;
    quiet: boolean;
    bus_reset: boolean;
    data_ready: boolean;
    hwdata: id_t;
    old_pending: boolean;
    old_error_tail: boolean;
    old_link_state: link_state_t;
    old_req: boolean;
    old_req_flush: boolean;
    old_req_addr: id_t;
    old_req_write: boolean;
    old_req_wdata: id_t;
    id: access_t;
  begin
    if !core_up_sync then
      mark_core_down();
    endif;

    -- bus in the cycle that ends at this edge
    ready := hready();
    address_phase := master_address.valid & ready;
    transfer_bad := !core_up_sync;
    if address_phase then
      transfer_bad := transfer_bad | master_address.kind = BAD;
    endif;
    if master_data.valid & master_data.kind = WRITE then
      hwdata := master_data.id;
    else
      undefine hwdata;
    endif;
    if BROKEN = 2 & ack_held then
      link_done := link_state = LINK_BUSY & !ack_sync & core_up_sync;
    else
      link_done := link_state = LINK_BUSY & ack_sync & core_up_sync;
    endif;
    quiet := quiet_count = QUIET_CYCLES;
    bus_reset := !hrst_n & !address_phase & !address_history[0] & !address_history[1];
    data_ready := BROKEN = 6 | data_age = 3;
    if !data_ready & !isundefined(write) then
      data_ready := !write;
    endif;
    old_pending := pending;
    old_error_tail := error_tail;
    old_link_state := link_state;
    old_req := req;
    copy_flag(old_req_flush, req_flush);
    copy_id(old_req_addr, req_addr);
    copy_flag(old_req_write, req_write);
    copy_id(old_req_wdata, req_wdata);

    -- master sees the end of its data phase
    if master_data.valid & ready then
      id := master_data.id;
      if hresp then
        assert master_data.error_first "ERROR response without its first cycle";
        assert master_data.kind = BAD | master_data.core_down | answer[id] = ANSWER_ERROR
          "ERROR for an access that the core side did not refuse";
      else
        assert master_data.kind != BAD "OKAY for a transfer that must be refused";
        assert answer[id] = ANSWER_OKAY "access completed by another access's acknowledge";
        if master_data.kind = WRITE then
          assert performed[id] = 1 "write reported done but not carried out";
        else
          assert !isundefined(hrdata) & hrdata = id "read returns another access's data";
        endif;
      endif;
      clear_transfer(master_data);
    elsif master_data.valid then
      master_data.error_first := hresp & !hreadyout;
    endif;

    -- interrupt
    irq := hrst_n & irq_sync;
    if !hrst_n then
      irq_steady := 0;
    elsif irq_steady < IRQ_EDGES then
      irq_steady := irq_steady + 1;
    endif;

    -- bus side
    address_history[1] := address_history[0];
    address_history[0] := address_phase;

    if bus_reset then
      hreadyout := true;
      hresp := false;
      pending := false;
      error_tail := false;
      hrdata := 0;
    elsif !hrst_n & address_phase & BROKEN != 5 then
      hreadyout := false;
      hresp := transfer_bad;
      error_tail := transfer_bad;
      pending := !transfer_bad;
    elsif old_error_tail then
      hreadyout := true;
      error_tail := false;
    elsif old_pending then
      if !core_up_sync then
        pending := false;
        hresp := true;
        error_tail := true;
      elsif link_done then
        assert !ack_payload_changed "acknowledge data sampled while it changes";
        pending := false;
        if ack_error then
          hresp := true;
          error_tail := true;
        else
          hreadyout := true;
          copy_id(hrdata, ack_rdata);
        endif;
      endif;
    elsif ready then
      hreadyout := true;
      hresp := false;
      if address_phase then
        hreadyout := false;
        if transfer_bad then
          hresp := true;
          error_tail := true;
        else
          pending := true;
        endif;
      endif;
    endif;

    if address_phase & (!old_pending & !old_error_tail | !hrst_n & BROKEN != 5) then
      addr := master_address.id;
      write := master_address.kind = WRITE;
    endif;

    -- acknowledge quiet time
    if !hrst_n | ack_sync then
      quiet_count := 0;
    elsif !quiet then
      quiet_count := quiet_count + 1;
    endif;

    -- request and acknowledge handshake
    if !hrst_n | !core_up_sync then
      link_state := LINK_SETTLE;
      req := false;
    else
      switch old_link_state
      case LINK_SETTLE:
        if quiet then
          if BROKEN = 1 then
            link_state := LINK_IDLE;
          else
            req := true;
            link_state := LINK_FLUSH;
          endif;
        endif;
      case LINK_FLUSH:
        if ack_sync then
          req := false;
          link_state := LINK_CLEAR;
        endif;
      case LINK_CLEAR:
        if quiet then
          link_state := LINK_IDLE;
        endif;
      case LINK_IDLE:
        if old_pending & !old_error_tail & !ack_sync & data_ready then
          req := true;
          link_state := LINK_BUSY;
        endif;
      case LINK_BUSY:
        if ack_sync then
          req := false;
          link_state := LINK_RELEASE;
        endif;
      case LINK_RELEASE:
        if !ack_sync then
          link_state := LINK_IDLE;
        endif;
      endswitch;
    endif;

    -- request payload
    if old_link_state = LINK_SETTLE & quiet & core_up_sync & BROKEN != 1 then
      req_flush := true;
    elsif old_link_state = LINK_IDLE & old_pending & !ack_sync & core_up_sync & data_ready then
      req_flush := false;
      copy_id(req_addr, addr);
      copy_flag(req_write, write);
      if BROKEN = 6 then
        copy_id(req_wdata, hwdata);
      else
        copy_id(req_wdata, wdata);
      endif;
    endif;
    if !(same_flag(req_flush, old_req_flush) & same_id(req_addr, old_req_addr)
         & same_flag(req_write, old_req_write) & same_id(req_wdata, old_req_wdata)) then
      assert !(old_req & req) "request payload changed while the request is high";
      req_payload_changed := true;
    endif;
    ack_payload_changed := false;

    -- write data held from the first data cycle
    if old_pending & data_age = 0 then
      copy_id(wdata, hwdata);
    endif;
    if !hrst_n | !old_pending then
      data_age := 0;
    elsif data_age != 3 then
      data_age := data_age + 1;
    endif;

    -- synchronizers
    hrst_n := hrst_n_meta;
    if !hold_reset then
      hrst_n_meta := hresetn;
    endif;
    if BROKEN = 2 then
      ack_sync := ack;
    else
      ack_sync := ack_sync_meta;
    endif;
    if !hold_ack then
      ack_sync_meta := ack;
    endif;
    core_up_sync := core_up_sync_meta;
    if !hold_up then
      core_up_sync_meta := core_up;
    endif;
    irq_sync := irq_sync_meta;
    if !hold_irq then
      irq_sync_meta := irq_core;
    endif;
    hrst_n_held := hold_reset;
    ack_held := hold_ack;
    core_up_held := hold_up;
    irq_held := hold_irq;

    -- master: accepted address phase, reset, next transfer
    if master_address.valid & ready then
      master_data := master_address;
      master_data.error_first := false;
      clear_transfer(master_address);
    endif;
    if !reset_next then
      clear_transfer(master_address);
      clear_transfer(master_data);
    endif;
    if issue != 0 then
      issued := issued + 1;
      master_address.valid := true;
      master_address.id := issued;
      master_address.core_down := false;
      undefine master_address.error_first;
      switch issue
      case 1: master_address.kind := READ;
      case 2: master_address.kind := WRITE;
      else master_address.kind := BAD;
      endswitch;
      kind_of[issued] := master_address.kind;
    endif;

    -- reset port
    if !hresetn & hreset_edges < HRESET_EDGES then
      hreset_edges := hreset_edges + 1;
    endif;
    if hresetn & !reset_next then
      hresets_left := hresets_left - 1;
    endif;
    if reset_next then
      hreset_edges := 0;
    endif;
    hresetn := reset_next;

    core_edges := 0;
    tidy();
  end;
end;

-- one core_clk edge: the bridge, its synchronizers and the register block
-- response: 0 wait, 1 carry out a write before answering, 2 answer OKAY, 3 answer ERROR

ruleset reset_next: boolean; hold_reset: boolean; hold_req: boolean; response: 0..3; irq_change: boolean do
  rule "core_clk"
    core_edges < CORE_EDGES_MAX
    & (reset_next -> (core_rst_n | core_reset_edges + 1 >= CORE_RESET_EDGES))
    & (!reset_next -> (!core_rst_n | core_resets_left > 0))
    & (hold_reset -> (rst_n_meta != core_rst_n & !rst_n_held))
    & (hold_req -> (BROKEN = 4 & req_sync != req | BROKEN != 4 & req_sync_meta != req & !req_held))
    & (response != 0 -> (rst_n & regs_state = REG_BUSY))
    & (response = 1 -> (access_write & !regs_written))
    & (response = 3 -> (REFUSALS = 1 & !regs_written))
    & (irq_change -> (rst_n & irq_events_left > 0))
  ==>
  var
    take: boolean;
    take_payload: boolean;
    old_state: bridge_state_t;
    old_access_valid: boolean;
    old_access_done: boolean;
    old_access_error: boolean;
    old_access_rdata: id_t;
    old_ack_rdata: id_t;
    old_ack_error: boolean;
    old_startup_count: 0..STARTUP_CYCLES;
    old_irq_core: boolean;
    id: access_t;
  begin
    take := state = BRIDGE_IDLE & req_sync & core_up & req_seen_low;
    if BROKEN = 4 & req_held then
      take_payload := state = BRIDGE_IDLE & !req_sync & core_up & req_seen_low;
    else
      take_payload := take;
    endif;
    old_state := state;
    old_access_valid := access_valid;
    old_access_done := access_done;
    old_access_error := access_error;
    copy_id(old_access_rdata, access_rdata);
    copy_id(old_ack_rdata, ack_rdata);
    old_ack_error := ack_error;
    old_startup_count := startup_count;
    old_irq_core := irq_core;

    -- register block
    if !rst_n then
      regs_state := REG_IDLE;
      regs_written := false;
      access_done := false;
      access_error := false;
    else
      access_done := false;
      if old_access_valid then
        assert regs_state = REG_IDLE "access while the register block is busy";
        assert !isundefined(access_addr) & !isundefined(access_write) "access that no request carried";
        id := access_addr;
        assert kind_of[id] != BAD "refused transfer reached the core";
        assert (kind_of[id] = WRITE) = access_write "access carried out as the wrong kind";
        regs_state := REG_BUSY;
        regs_written := false;
      elsif regs_state = REG_BUSY then
        id := access_addr;
        switch response
        case 1:
          perform_write();
        case 2:
          if access_write & !regs_written then
            perform_write();
          endif;
          access_done := true;
          access_error := false;
          if access_write then
            access_rdata := 0;
          else
            access_rdata := id;
          endif;
          answer[id] := ANSWER_OKAY;
          regs_state := REG_IDLE;
        case 3:
          access_done := true;
          access_error := true;
          access_rdata := 0;
          answer[id] := ANSWER_ERROR;
          regs_state := REG_IDLE;
        endswitch;
      endif;
    endif;

    -- interrupt source
    if !rst_n then
      irq_core := false;
    elsif irq_change then
      irq_core := !irq_core;
      irq_events_left := irq_events_left - 1;
    endif;
    if irq_core != old_irq_core then
      irq_steady := 0;
    endif;

    -- startup delay
    if !rst_n then
      startup_count := 0;
      core_up := false;
    elsif !core_up then
      startup_count := startup_count + 1;
      core_up := old_startup_count = STARTUP_CYCLES - 1;
    endif;

    -- a request raised before the reset is never taken after it
    if !rst_n then
      req_seen_low := false;
    elsif !req_sync then
      req_seen_low := true;
    endif;

    -- one access at a time
    if !rst_n then
      state := BRIDGE_IDLE;
      ack := false;
      access_valid := false;
    else
      access_valid := false;
      switch old_state
      case BRIDGE_IDLE:
        if take then
          assert !req_payload_changed "request payload sampled while it changes";
          if req_flush then
            ack := true;
            state := BRIDGE_ACK;
          else
            access_valid := true;
            state := BRIDGE_BUSY;
          endif;
        endif;
      case BRIDGE_BUSY:
        if old_access_done then
          ack := true;
          state := BRIDGE_ACK;
        endif;
      case BRIDGE_ACK:
        if !req_sync then
          if BROKEN != 3 then
            ack := false;
          endif;
          state := BRIDGE_IDLE;
        endif;
      endswitch;
    endif;

    -- payload copied when the request is taken
    if take_payload then
      copy_id(access_addr, req_addr);
      copy_flag(access_write, req_write);
      copy_id(access_wdata, req_wdata);
    endif;

    if BROKEN = 7 & old_state = BRIDGE_IDLE | BROKEN != 7 & take then
      ack_error := false;
    elsif old_state = BRIDGE_BUSY & old_access_done then
      copy_id(ack_rdata, old_access_rdata);
      ack_error := old_access_error;
    endif;
    if !same_id(ack_rdata, old_ack_rdata) | ack_error != old_ack_error then
      ack_payload_changed := true;
    endif;
    req_payload_changed := false;

    -- synchronizers
    rst_n := rst_n_meta;
    if !hold_reset then
      rst_n_meta := core_rst_n;
    endif;
    if BROKEN = 4 then
      req_sync := req;
    else
      req_sync := req_sync_meta;
    endif;
    if !hold_req then
      req_sync_meta := req;
    endif;
    rst_n_held := hold_reset;
    req_held := hold_req;

    -- reset port
    if !core_rst_n & core_reset_edges < CORE_RESET_EDGES then
      core_reset_edges := core_reset_edges + 1;
    endif;
    if core_rst_n & !reset_next then
      core_resets_left := core_resets_left - 1;
    endif;
    if reset_next then
      core_reset_edges := 0;
    endif;
    core_rst_n := reset_next;

    if !core_up then
      mark_core_down();
    endif;
    core_edges := core_edges + 1;
    tidy();
  end;
end;

-- the environment may give up the resets it has left, so that liveness is checked without them

rule "no further resets"
  hresets_left > 0 | core_resets_left > 0
==>
begin
  hresets_left := 0;
  core_resets_left := 0;
end;

-- checks

invariant "no access in the core while the bridge is idle"
  regs_state = REG_BUSY -> state = BRIDGE_BUSY;

invariant "interrupt follows irq_core"
  irq_steady = IRQ_EDGES -> irq = irq_core;

liveness "every access is answered and the crossing settles"
  CHECK_LIVENESS = 0 | hresetn & core_rst_n & !master_address.valid & !master_data.valid
  & link_state = LINK_IDLE & state = BRIDGE_IDLE & !req & !ack & irq = irq_core;
