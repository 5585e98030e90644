-- broken variants, one at a time
const
  NO_BYPASS: false;
  NO_FENCE: false;
  NO_GRANT_HOLD: false;
  LOADER_OVER_CAPTURE: false;

-- size
const
  DEPTH: 10;
  URGENT: 2;
  RELEASE: 1;
  LOADER_DEPTH: 2;
  REFI: 32;
  HOST_GAP: 4;

-- sdram timing in sdram_clk cycles
const
  T_RCD: 2;
  T_RP: 2;
  T_RAS: 3;
  T_WR: 2;
  T_RFC: 3;
  CL: 2;
  RD_TO_WR: CL + 2;
  READ_DELAY: CL;

-- addresses 0 and 1 are the capture ring (bank 0, row 0), 2 is bank 0 row 1,
-- 3 is the weight library (bank 1, row 0)
const
  ADDRESSES: 4;
  BANKS: 2;

type
  address_t: 0..ADDRESSES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..1;
  bit_t: 0..1;
  wait_t: 0..7;
  level_t: 0..DEPTH;
  loader_level_t: 0..LOADER_DEPTH;
  count_t: 0..3;
  mask_t: array [bit_t] of boolean;
  who_t: enum { REFRESH, CAPTURE, HOST, LOADER };
  command_t: enum { ACT, PRE, PRE_ALL, RD, WR, REF };
  host_phase_t: enum { IDLE, WAITING, READING };

  bank_state_t: record
    open: boolean;
    row: row_t;
    act_wait: wait_t;
    col_wait: wait_t;
    pre_wait: wait_t;
  end;

  table_t: record
    bank: array [bank_t] of bank_state_t;
    wr_wait: wait_t;
    ref_wait: wait_t;
  end;

  issue_t: record
    valid: boolean;
    command: command_t;
    bank: bank_t;
    row: row_t;
    who: who_t;
    address: address_t;
    value: bit_t;
    mask: mask_t;
    seq: count_t;
  end;

  tag_t: record
    valid: boolean;
    who: who_t;
  end;

  beat_t: record
    valid: boolean;
    value: bit_t;
    who: who_t;
    address: address_t;
    seq: count_t;
  end;

  device_bank_t: record
    open: boolean;
    row: row_t;
    since_act: wait_t;
    since_pre: wait_t;
    since_wr: wait_t;
  end;

var
  -- controller
  table: table_t;
  stage_b: issue_t;
  held: boolean;
  held_who: who_t;
  tag: array [1..READ_DELAY] of tag_t;
  rx: beat_t;

  -- capture
  level: level_t;
  urgent: boolean;
  ring_pointer: count_t;
  credit: count_t;

  -- host port
  host_phase: host_phase_t;
  host_write: boolean;
  host_address: address_t;
  host_value: bit_t;
  host_mask: mask_t;
  host_fence: level_t;
  host_gap: 0..HOST_GAP;

  -- weight loader
  loader_pending: boolean;
  loader_address: address_t;
  loader_mask: mask_t;
  loader_in_flight: loader_level_t;
  loader_fifo: loader_level_t;
  loader_issued: count_t;

  -- refresh
  refresh_timer: 0..REFI-1;
  refresh_due: boolean;

  -- sdram device
  device: array [bank_t] of device_bank_t;
  since_rd: wait_t;
  since_ref: wait_t;
  dq: array [1..CL] of beat_t;
  memory: array [address_t] of bit_t;
  shadow: array [address_t] of bit_t;

function bank_of(a: address_t): bank_t;
begin
  if a <= 2 then return 0; end;
  return 1;
end;

function row_of(a: address_t): row_t;
begin
  if a = 2 then return 1; end;
  return 0;
end;

-- capture word n goes to ring address n mod 2 with value (n / 2) mod 2
function ring_address(n: count_t): address_t;
begin
  return n % 2;
end;

function ring_value(n: count_t): bit_t;
begin
  return (n / 2) % 2;
end;

function decrement(w: wait_t): wait_t;
begin
  if w > 0 then return w - 1; end;
  return 0;
end;

function increment(w: wait_t; limit: wait_t): wait_t;
begin
  if w < limit then return w + 1; end;
  return limit;
end;

function larger(a: wait_t; b: wait_t): wait_t;
begin
  if a > b then return a; end;
  return b;
end;

-- bank table as it stands one cycle on
function advance(t: table_t; b: issue_t): table_t;
var n: table_t;
begin
  n := t;
  for k: bank_t do
    n.bank[k].act_wait := decrement(t.bank[k].act_wait);
    n.bank[k].col_wait := decrement(t.bank[k].col_wait);
    n.bank[k].pre_wait := decrement(t.bank[k].pre_wait);
  end;
  n.wr_wait := decrement(t.wr_wait);
  n.ref_wait := decrement(t.ref_wait);

  if b.valid then
    switch b.command
    case ACT:
      n.bank[b.bank].open := true;
      n.bank[b.bank].row := b.row;
      n.bank[b.bank].col_wait := T_RCD - 1;
      n.bank[b.bank].pre_wait := T_RAS - 1;
    case PRE:
      n.bank[b.bank].open := false;
      undefine n.bank[b.bank].row;
      n.bank[b.bank].act_wait := T_RP - 1;
    case PRE_ALL:
      for k: bank_t do
        if t.bank[k].open then
          n.bank[k].open := false;
          undefine n.bank[k].row;
          n.bank[k].act_wait := T_RP - 1;
        end;
      end;
    case RD:
      n.wr_wait := RD_TO_WR - 1;
    case WR:
      n.bank[b.bank].pre_wait := larger(n.bank[b.bank].pre_wait, T_WR - 1);
    case REF:
      n.ref_wait := T_RFC - 1;
    end;
  end;
  return n;
end;

procedure add_write(a: address_t; v: bit_t);
begin
  if host_phase = WAITING & !host_write & host_address = a then
    host_mask[v] := true;
  end;
  if loader_pending & loader_address = a then
    loader_mask[v] := true;
  end;
end;

procedure device_execute(b: issue_t);
var any_open: boolean;
    beat: beat_t;
begin
  assert since_ref >= T_RFC "command inside the refresh cycle time";
  switch b.command
  case ACT:
    assert !device[b.bank].open "activate of an open bank";
    assert device[b.bank].since_pre >= T_RP "activate inside tRP";
    device[b.bank].open := true;
    device[b.bank].row := b.row;
    device[b.bank].since_act := 0;

  case PRE:
    assert device[b.bank].open "precharge of an idle bank";
    assert device[b.bank].since_act >= T_RAS "precharge inside tRAS";
    assert device[b.bank].since_wr >= T_WR "precharge inside tWR";
    device[b.bank].open := false;
    undefine device[b.bank].row;
    device[b.bank].since_pre := 0;

  case PRE_ALL:
    any_open := false;
    for k: bank_t do
      if device[k].open then
        any_open := true;
        assert device[k].since_act >= T_RAS "precharge inside tRAS";
        assert device[k].since_wr >= T_WR "precharge inside tWR";
        device[k].open := false;
        undefine device[k].row;
        device[k].since_pre := 0;
      end;
    end;
    assert any_open "precharge of idle banks";

  case RD:
    assert device[b.bank].open & device[b.bank].row = b.row "read from a row that is not open";
    assert device[b.bank].since_act >= T_RCD "read inside tRCD";
    assert b.mask[memory[b.address]] "read returns a word other than the last write";
    undefine beat;
    beat.valid := true;
    beat.value := memory[b.address];
    beat.who := b.who;
    beat.address := b.address;
    if b.who = LOADER then beat.seq := b.seq; end;
    dq[CL] := beat;
    since_rd := 0;

  case WR:
    assert device[b.bank].open & device[b.bank].row = b.row "write to a row that is not open";
    assert device[b.bank].since_act >= T_RCD "write inside tRCD";
    assert since_rd >= RD_TO_WR "write data collides with read data";
    memory[b.address] := b.value;
    device[b.bank].since_wr := 0;
    add_write(b.address, b.value);

  case REF:
    for k: bank_t do
      assert !device[k].open "refresh with a bank open";
      assert device[k].since_pre >= T_RP "refresh inside tRP";
    end;
    since_ref := 0;
  end;
end;

procedure device_tick();
begin
  for k: bank_t do
    device[k].since_act := increment(device[k].since_act, T_RAS);
    device[k].since_pre := increment(device[k].since_pre, T_RP);
    device[k].since_wr := increment(device[k].since_wr, T_WR);
  end;
  since_rd := increment(since_rd, RD_TO_WR);
  since_ref := increment(since_ref, T_RFC);

  rx := dq[1];
  for k := 1 to CL - 1 do
    dq[k] := dq[k + 1];
  end;
  undefine dq[CL];
  dq[CL].valid := false;
  if !rx.valid then
    undefine rx;
    rx.valid := false;
  end;
end;

-- next command for one access, or none while a timer runs
procedure plan_access(view: table_t; a: address_t; write: boolean; var c: issue_t);
var k: bank_t;
    r: row_t;
begin
  k := bank_of(a);
  r := row_of(a);
  c.valid := false;
  c.bank := k;
  c.row := r;
  c.address := a;
  if view.ref_wait > 0 then return; end;
  if view.bank[k].open & view.bank[k].row = r then
    if view.bank[k].col_wait = 0 & (!write | view.wr_wait = 0) then
      c.valid := true;
      if write then c.command := WR; else c.command := RD; end;
    end;
  elsif view.bank[k].open then
    undefine c.address;
    undefine c.row;
    if view.bank[k].pre_wait = 0 then
      c.valid := true;
      c.command := PRE;
    end;
  else
    undefine c.address;
    if view.bank[k].act_wait = 0 then
      c.valid := true;
      c.command := ACT;
    end;
  end;
end;

procedure plan_refresh(view: table_t; var c: issue_t);
var any_open: boolean;
begin
  c.valid := false;
  if view.ref_wait > 0 then return; end;
  any_open := exists k: bank_t do view.bank[k].open endexists;
  if any_open then
    c.command := PRE_ALL;
    c.valid := forall k: bank_t do !view.bank[k].open | view.bank[k].pre_wait = 0 endforall;
  else
    c.command := REF;
    c.valid := forall k: bank_t do view.bank[k].act_wait = 0 endforall;
  end;
end;

function eligible(w: who_t): boolean;
begin
  switch w
  case REFRESH: return refresh_due;
  case CAPTURE: return level > 0;
  case HOST: return host_phase = WAITING & (NO_FENCE | host_fence = 0);
  case LOADER: return loader_pending;
  end;
  return false;
end;

-- strict priority, and the chosen request stalls the rest while it waits for a timer
function choose(): who_t;
begin
  if held then return held_who; end;
  if refresh_due then return REFRESH; end;
  if LOADER_OVER_CAPTURE & eligible(LOADER) then return LOADER; end;
  if urgent then return CAPTURE; end;
  if eligible(HOST) then return HOST; end;
  if eligible(LOADER) then return LOADER; end;
  return CAPTURE;
end;

procedure stage_a(view: table_t; var c: issue_t);
var w: who_t;
begin
  undefine c;
  c.valid := false;
  w := choose();
  if !eligible(w) then return; end;

  switch w
  case REFRESH:
    plan_refresh(view, c);
    if c.valid & c.command = REF then refresh_due := false; end;

  case CAPTURE:
    plan_access(view, ring_address(ring_pointer), true, c);
    if c.valid & c.command = WR then
      c.value := ring_value(ring_pointer);
      ring_pointer := (ring_pointer + 1) % 4;
      level := level - 1;
      if host_fence > 0 then host_fence := host_fence - 1; end;
    end;

  case HOST:
    plan_access(view, host_address, host_write, c);
    if c.valid & c.command = WR then
      c.value := host_value;
      host_phase := IDLE;
      undefine host_write;
      undefine host_address;
      undefine host_value;
      undefine host_mask;
      host_fence := 0;
    elsif c.valid & c.command = RD then
      c.mask := host_mask;
      host_phase := READING;
      undefine host_mask;
      host_fence := 0;
    end;

  case LOADER:
    plan_access(view, loader_address, false, c);
    if c.valid & c.command = RD then
      c.mask := loader_mask;
      c.seq := loader_issued;
      loader_issued := (loader_issued + 1) % 4;
      loader_pending := false;
      undefine loader_address;
      undefine loader_mask;
      loader_in_flight := loader_in_flight + 1;
    end;
  end;

  c.who := w;

  -- a request that opened its row keeps the bank until its column command
  if c.valid & !NO_GRANT_HOLD then
    if c.command = PRE | c.command = ACT | c.command = PRE_ALL then
      held := true;
      held_who := w;
    else
      held := false;
      undefine held_who;
    end;
  end;

  if !c.valid then
    undefine c;
    c.valid := false;
  end;
end;

procedure deliver();
var t: tag_t;
begin
  t := tag[1];
  if !t.valid then
    assert !rx.valid "read data with no tag";
    return;
  end;
  assert rx.valid "tag with no read data";
  assert rx.who = t.who "read data delivered to another requester";
  switch t.who
  case HOST:
    assert host_phase = READING "host read data without a read";
    assert rx.address = host_address "host read data from another address";
    host_phase := IDLE;
    undefine host_write;
    undefine host_address;
    undefine host_value;
  case LOADER:
    assert loader_in_flight > 0 "loader data without a read";
    assert rx.seq = (loader_issued + 4 - loader_in_flight) % 4 "loader data out of order";
    assert loader_fifo < LOADER_DEPTH "loader fifo overflow";
    loader_in_flight := loader_in_flight - 1;
    loader_fifo := loader_fifo + 1;
  else
    error "read data for a writer";
  end;
end;

procedure shift_tags(b: issue_t);
begin
  for k := 1 to READ_DELAY - 1 do
    tag[k] := tag[k + 1];
  end;
  undefine tag[READ_DELAY];
  tag[READ_DELAY].valid := false;
  if b.valid & b.command = RD then
    tag[READ_DELAY].valid := true;
    tag[READ_DELAY].who := b.who;
  end;
end;

procedure accept_host(choice: 0..4);
var a: address_t;
begin
  if choice = 0 then return; end;
  switch choice
  case 1: a := 0; host_write := false;
  case 2: a := 2; host_write := true;
  case 3: a := 3; host_write := false;
  case 4: a := 3; host_write := true;
  end;
  host_phase := WAITING;
  host_gap := HOST_GAP;
  host_address := a;
  host_fence := level;
  if host_write then
    host_value := 1 - shadow[a];
    shadow[a] := host_value;
    undefine host_mask;
  else
    undefine host_value;
    for v: bit_t do host_mask[v] := false; end;
    host_mask[shadow[a]] := true;
  end;
end;

procedure accept_loader(request: boolean);
var a: address_t;
begin
  if !request then return; end;
  a := 3;
  loader_pending := true;
  loader_address := a;
  for v: bit_t do loader_mask[v] := false; end;
  loader_mask[memory[a]] := true;
  loader_mask[shadow[a]] := true;
end;

startstate
begin
  undefine table;
  for k: bank_t do
    table.bank[k].open := false;
    table.bank[k].act_wait := 0;
    table.bank[k].col_wait := 0;
    table.bank[k].pre_wait := 0;
    undefine device[k];
    device[k].open := false;
    device[k].since_act := T_RAS;
    device[k].since_pre := T_RP;
    device[k].since_wr := T_WR;
  end;
  table.wr_wait := 0;
  table.ref_wait := 0;
  undefine stage_b;
  stage_b.valid := false;
  held := false;
  undefine held_who;
  for k := 1 to READ_DELAY do
    undefine tag[k];
    tag[k].valid := false;
  end;
  undefine rx;
  rx.valid := false;
  for k := 1 to CL do
    undefine dq[k];
    dq[k].valid := false;
  end;
  since_rd := RD_TO_WR;
  since_ref := T_RFC;

  level := 0;
  urgent := false;
  ring_pointer := 0;
  credit := 0;

  host_phase := IDLE;
  undefine host_write;
  undefine host_address;
  undefine host_value;
  undefine host_mask;
  host_fence := 0;
  host_gap := 0;

  loader_pending := false;
  undefine loader_address;
  undefine loader_mask;
  loader_in_flight := 0;
  loader_fifo := 0;
  loader_issued := 0;

  refresh_timer := REFI - 1;
  refresh_due := false;

  -- ring contents as if words -2 and -1 had been written
  for a: address_t do
    memory[a] := 0;
  end;
  memory[0] := ring_value(2);
  memory[1] := ring_value(3);
  shadow := memory;
end;

ruleset arrive: boolean; host_choice: 0..4; loader_request: boolean do
  rule "cycle"
    (arrive -> credit >= 2) & (credit = 3 -> arrive)
    & (host_choice > 0 -> host_phase = IDLE & host_gap = 0)
    & (loader_request -> !loader_pending & loader_in_flight + loader_fifo < LOADER_DEPTH)
  ==>
  var view: table_t;
      c: issue_t;
      n: count_t;
  begin
    -- read return
    deliver();

    -- command on the bus
    if stage_b.valid then
      device_execute(stage_b);
    end;

    -- lookup and arbitration for the next cycle
    if NO_BYPASS then
      undefine c;
      c.valid := false;
      view := advance(table, c);
    else
      view := advance(table, stage_b);
    end;
    stage_a(view, c);

    table := advance(table, stage_b);
    shift_tags(stage_b);
    device_tick();
    stage_b := c;

    -- refresh timer
    if refresh_timer = 0 then
      assert !refresh_due "refresh overdue";
      refresh_due := true;
      refresh_timer := REFI - 1;
    else
      refresh_timer := refresh_timer - 1;
    end;

    -- capture word, one per two cycles on average
    -- the word is forced once the credit is full, so the stream never pauses
    -- and a request that capture starves shows up as a liveness failure
    if arrive then
      assert level < DEPTH "capture fifo overflow";
      n := (ring_pointer + level) % 4;
      shadow[ring_address(n)] := ring_value(n);
      level := level + 1;
      credit := credit - 2;
    end;
    if credit < 3 then credit := credit + 1; end;

    -- capture turns urgent at URGENT words and stays so down to RELEASE
    urgent := level >= URGENT | (urgent & level >= RELEASE);

    -- host and loader requests
    if host_gap > 0 then host_gap := host_gap - 1; end;
    accept_host(host_choice);
    accept_loader(loader_request);

    -- the core side takes one loader word per cycle
    if loader_fifo > 0 then loader_fifo := loader_fifo - 1; end;
  end;
end;

liveness "host request completes" host_phase = IDLE;
liveness "loader drains" !loader_pending & loader_in_flight = 0;
