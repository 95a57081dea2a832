-- SIZES
const
  SOURCES: 2;
  LIMIT: 2;                 -- gets outstanding per source, four in the design
  MAX_FLITS: 2;             -- flits per get
  SLOTS: 2;                 -- return buffer slots per source
  RESETS: 1;                -- rst_n events in one run

type
  source_t: scalarset(SOURCES);
  len_t: 1..MAX_FLITS;      -- a get is told from its neighbours by its place and length
  sent_t: 0..MAX_FLITS;
  slot_t: 0..SLOTS;

  queue_t: record
    entry: array [0..LIMIT-1] of len_t;
    count: 0..LIMIT;
  end;

  expect_t: record
    entry: array [0..LIMIT-1] of len_t;
    count: 0..LIMIT;
  end;

  request_t: record
    valid: boolean;
    src: source_t;
    len: len_t;
    accepted: boolean;      -- taken by the partition while the clamp hid ready
  end;

  current_t: record
    valid: boolean;
    src: source_t;
    len: len_t;
    sent: sent_t;
  end;

  sequencer_t: enum {SETTLE, ON, DRAIN, ISOLATE, OFF_WAIT, OFF, UP_WAIT, UP_RESET, UP_RELEASE, UP_OPEN};
  rail_t: enum {RAIL_UP, RAIL_FALLING, RAIL_DOWN, RAIL_RISING};
  write_t: enum {WRITE_NONE, WRITE_DOWN, WRITE_UP};

-- STATE
var
  -- sources and the network
  expect: array [source_t] of expect_t;
  port: request_t;
  owed: array [source_t] of slot_t;
  inflight: array [source_t] of slot_t;
  buffered: array [source_t] of slot_t;
  net_up: boolean;

  -- partition
  ready: boolean;
  drain_seen: boolean;
  idle: boolean;
  ret_up: boolean;
  skid: request_t;
  queue: array [source_t] of queue_t;
  credits: array [source_t] of slot_t;
  current: current_t;
  last_pick: source_t;

  -- sequencer and register port on clk
  sequencer: sequencer_t;
  rst_active: boolean;
  resets_left: 0..RESETS;
  up_pending: boolean;
  release_wait: boolean;    -- the clamps stay closed for more than one cycle after release
  reg_write: write_t;
  seen_off_req: boolean;
  seen_rail_good: boolean;

  -- rclk side and the chip power controller
  ask_off: boolean;
  off_req: boolean;
  rail: rail_t;

-- OUTPUTS OF THE SEQUENCER
function clamp_open(): boolean;
begin
  return !rst_active & (sequencer = ON | sequencer = DRAIN | sequencer = UP_OPEN);
end;

function released(): boolean;
begin
  return !rst_active & (sequencer = ON | sequencer = DRAIN | sequencer = UP_RELEASE | sequencer = UP_OPEN);
end;

function drain_out(): boolean;
begin
  return sequencer != ON;
end;

function asks_off(): boolean;
begin
  return !rst_active & (sequencer = ISOLATE | sequencer = OFF_WAIT | sequencer = OFF);
end;

function rail_good(): boolean;
begin
  return rail = RAIL_UP | rail = RAIL_FALLING;
end;

-- PARTITION HELPERS
function outstanding(s: source_t): 0..LIMIT+2;
var count: 0..LIMIT+2;
begin
  count := queue[s].count;
  if skid.valid then
    if skid.src = s then count := count + 1; end;
  end;
  if current.valid then
    if current.src = s then count := count + 1; end;
  end;
  return count;
end;

function has_work(): boolean;
begin
  return skid.valid | current.valid | exists s: source_t do queue[s].count > 0 end;
end;

function eligible(s: source_t): boolean;
begin
  return queue[s].count > 0 & credits[s] >= queue[s].entry[0];
end;

function reserved(s: source_t): sent_t;
begin
  if current.valid then
    if current.src = s then
      return current.len - current.sent;
    end;
  end;
  return 0;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  r.accepted := false;
  undefine r.src;
  undefine r.len;
end;

procedure clear_current();
begin
  current.valid := false;
  undefine current.src;
  undefine current.len;
  undefine current.sent;
end;

procedure pop_queue(s: source_t);
begin
  for i: 0..LIMIT-2 do
    if i + 1 < queue[s].count then
      queue[s].entry[i] := queue[s].entry[i+1];
    else
      undefine queue[s].entry[i];
    end;
  end;
  undefine queue[s].entry[LIMIT-1];
  queue[s].count := queue[s].count - 1;
end;

procedure pop_expect(s: source_t);
begin
  for i: 0..LIMIT-2 do
    if i + 1 < expect[s].count then
      expect[s].entry[i] := expect[s].entry[i+1];
    else
      undefine expect[s].entry[i];
    end;
  end;
  undefine expect[s].entry[LIMIT-1];
  expect[s].count := expect[s].count - 1;
end;

-- The round-robin pointer keeps its value through reset; its value changes no checked rule.
procedure reset_partition();
begin
  ready := false;
  drain_seen := false;
  idle := false;
  ret_up := false;
  clear_request(skid);
  clear_current();
  for s: source_t do
    undefine queue[s].entry;
    queue[s].count := 0;
    credits[s] := 0;
  end;
end;

-- CLK EDGE OF THE PARTITION
-- Everything below reads the values from before the edge and writes the values after it.
procedure partition_edge(credit_valid: boolean; credit_src: source_t);
var
  old_ready: boolean;
  old_drain_seen: boolean;
  old_skid: request_t;
  old_current: current_t;
  old_busy: boolean;
  old_count: 0..LIMIT+2;
  pick: source_t;
  found: boolean;
  s: source_t;
begin
  old_ready := ready;
  old_drain_seen := drain_seen;
  old_skid := skid;
  old_current := current;
  old_busy := has_work();
  if port.valid then
    old_count := outstanding(port.src);
  end;

  -- send one flit
  if old_current.valid then
    s := old_current.src;
    if !clamp_open() then
      error "return flit sent into a closed clamp";
    end;
    if expect[s].count = 0 then
      error "return flit for a source with no get outstanding";
    end;
    if expect[s].entry[0] != old_current.len then
      error "return flit out of request order";
    end;
    if inflight[s] + buffered[s] >= SLOTS then
      error "return flit with no free buffer slot";
    end;
    inflight[s] := inflight[s] + 1;
    current.sent := current.sent + 1;
    if current.sent = current.len then
      pop_expect(s);
      clear_current();
    end;
  end;

  -- pick a source whose credits cover its oldest get
  if !old_current.valid then
    found := false;
    for t: source_t do
      if !found & t != last_pick & eligible(t) then
        pick := t;
        found := true;
      end;
    end;
    if !found & eligible(last_pick) then
      pick := last_pick;
      found := true;
    end;
    if found then
      current.valid := true;
      current.src := pick;
      current.len := queue[pick].entry[0];
      current.sent := 0;
      credits[pick] := credits[pick] - queue[pick].entry[0];
      last_pick := pick;
      pop_queue(pick);
    end;
  end;

  -- skid register into the descriptor queue
  if old_skid.valid then
    s := old_skid.src;
    queue[s].entry[queue[s].count] := old_skid.len;
    queue[s].count := queue[s].count + 1;
    clear_request(skid);
  end;

  -- request transfer
  if old_ready & port.valid then
    if port.accepted then
      error "request accepted twice";
    end;
    s := port.src;
    if old_count >= LIMIT then
      -- fifth get: dropped, and the link goes on
    else
      skid := port;
      skid.accepted := false;
      expect[s].entry[expect[s].count] := port.len;
      expect[s].count := expect[s].count + 1;
    end;
    if clamp_open() then
      clear_request(port);
    else
      port.accepted := true;
    end;
  end;

  -- return credit, counted after the pick
  if credit_valid & ret_up then
    if credits[credit_src] >= SLOTS then
      error "credit beyond the return buffer";
    end;
    credits[credit_src] := credits[credit_src] + 1;
  end;

  -- registers
  -- Idle needs drain in this cycle too, or it stays 1 from the power-up drain
  -- into the first cycle of ON while ready is already 1.
  idle := drain_out() & old_drain_seen & !old_ready & !old_busy;
  drain_seen := drain_out();
  ready := !drain_out();
  ret_up := true;
end;

-- CLK EDGE OF THE SEQUENCER
procedure sequencer_edge(old_idle: boolean);
begin
  switch sequencer
  case SETTLE:
    sequencer := UP_WAIT;
  case DRAIN:
    if old_idle then
      sequencer := ISOLATE;
    end;
  case ISOLATE:
    if seen_off_req then
      sequencer := OFF_WAIT;
    end;
  case OFF_WAIT:
    if !seen_rail_good then
      sequencer := OFF;
    end;
  case OFF:
    if up_pending then
      up_pending := false;
      sequencer := UP_WAIT;
    end;
  case UP_WAIT:
    if !seen_off_req & seen_rail_good then
      sequencer := UP_RESET;
    end;
  case UP_RESET:
    -- The reset lasts 16 cycles, which the network needs to see ret_up fall.
    if !net_up then
      sequencer := UP_RELEASE;
      release_wait := true;
    end;
  case UP_RELEASE:
    if release_wait then
      release_wait := false;
    else
      sequencer := UP_OPEN;
    end;
  case UP_OPEN:
    sequencer := ON;
  else
  end;
end;

procedure clk_edge(credit_valid: boolean; credit_src: source_t);
var
  old_idle: boolean;
begin
  if credit_valid then
    owed[credit_src] := owed[credit_src] - 1;
  end;
  if rst_active then
    return;
  end;
  old_idle := idle;
  if released() then
    partition_edge(credit_valid, credit_src);
  else
    if has_work() then
      error "accepted get lost at isolation";
    end;
    reset_partition();
  end;
  sequencer_edge(old_idle);
end;

rule "clk edge"
  true
==>
var
  none: source_t;
begin
  undefine none;
  clk_edge(false, none);
end;

ruleset s: source_t do
  rule "clk edge with a credit"
    net_up & owed[s] > 0
  ==>
  begin
    clk_edge(true, s);
  end;
end;

-- SOURCES AND NETWORK
ruleset s: source_t; len: len_t do
  rule "source sends a get"
    !port.valid
  ==>
  begin
    port.valid := true;
    port.src := s;
    port.len := len;
    port.accepted := false;
  end;
end;

ruleset s: source_t do
  rule "network delivers a return flit"
    inflight[s] > 0
  ==>
  begin
    if buffered[s] >= SLOTS then
      error "return buffer overflow";
    end;
    inflight[s] := inflight[s] - 1;
    buffered[s] := buffered[s] + 1;
  end;

  rule "source frees a buffer slot"
    buffered[s] > 0
  ==>
  begin
    buffered[s] := buffered[s] - 1;
    if net_up then
      owed[s] := owed[s] + 1;
    end;
  end;
end;

rule "network sees ret_up change"
  net_up != (ret_up & clamp_open())
==>
begin
  net_up := !net_up;
  for s: source_t do
    if net_up then
      -- Flits still in flight hold their slots.
      owed[s] := SLOTS - buffered[s] - inflight[s];
    else
      owed[s] := 0;
    end;
  end;
end;

-- REGISTER PORT
rule "power-down write"
  reg_write = WRITE_NONE
==>
begin
  reg_write := WRITE_DOWN;
end;

rule "power-up write"
  reg_write = WRITE_NONE
==>
begin
  reg_write := WRITE_UP;
end;

rule "clk side performs the write"
  reg_write != WRITE_NONE & !rst_active
==>
begin
  if reg_write = WRITE_DOWN then
    if sequencer = ON then
      sequencer := DRAIN;
    end;
  else
    switch sequencer
    case DRAIN:
      sequencer := ON;
    case ISOLATE, OFF_WAIT:
      up_pending := true;
    case OFF:
      sequencer := UP_WAIT;
    else
    end;
  end;
  reg_write := WRITE_NONE;
end;

-- RESETS
rule "rst_n asserted"
  !rst_active & resets_left > 0
==>
begin
  rst_active := true;
  resets_left := resets_left - 1;
  sequencer := SETTLE;
  up_pending := false;
  release_wait := false;
  reset_partition();

  -- gets inside the partition are lost
  for s: source_t do
    undefine expect[s].entry;
    expect[s].count := 0;
  end;
end;

-- The minimum length of rst_n covers a power-off request on its way to rclk and
-- the synchronizers that bring pwr_off_req and pwr_rail_good back.
rule "rst_n released"
  rst_active & !ask_off & seen_off_req = off_req & seen_rail_good = rail_good()
==>
begin
  rst_active := false;
end;

-- The pwr_off_req flop holds its value through rrst_n until its synchronizer has
-- refilled. That is only a delay, which the free timing here already covers, so
-- rrst_n only loses a register write that had not yet crossed.
rule "rrst_n"
  reg_write != WRITE_NONE
==>
begin
  reg_write := WRITE_NONE;
end;

-- RCLK SIDE
rule "power request crosses to rclk"
  ask_off != asks_off()
==>
begin
  ask_off := asks_off();
end;

rule "pwr_off_req flop"
  (ask_off & !off_req) | (!ask_off & off_req & !rail_good())
==>
begin
  if ask_off then
    if rail != RAIL_UP then
      error "pwr_off_req rises before the rail is back up";
    end;
    off_req := true;
  else
    if rail != RAIL_DOWN then
      error "pwr_off_req falls before the rail is down";
    end;
    off_req := false;
  end;
end;

rule "clk side samples the power handshake"
  seen_off_req != off_req | seen_rail_good != rail_good()
==>
begin
  -- Both synchronizers have the same depth, so the two bits are seen in the order they changed.
  seen_off_req := off_req;
  seen_rail_good := rail_good();
end;

-- CHIP POWER CONTROLLER
rule "rail starts to fall"
  rail = RAIL_UP & off_req
==>
begin
  rail := RAIL_FALLING;
end;

rule "rail is down"
  rail = RAIL_FALLING
==>
begin
  rail := RAIL_DOWN;
end;

rule "rail starts to rise"
  rail = RAIL_DOWN & !off_req
==>
begin
  rail := RAIL_RISING;
end;

rule "rail is up"
  rail = RAIL_RISING
==>
begin
  rail := RAIL_UP;
end;

-- COLD START
ruleset first: source_t do
  startstate "cold start"
  begin
    for s: source_t do
      undefine expect[s].entry;
      expect[s].count := 0;
      owed[s] := 0;
      inflight[s] := 0;
      buffered[s] := 0;
    end;
    clear_request(port);
    net_up := false;
    reset_partition();
    last_pick := first;
    sequencer := SETTLE;
    rst_active := false;
    resets_left := RESETS;
    up_pending := false;
    release_wait := false;
    reg_write := WRITE_NONE;
    seen_off_req := false;
    seen_rail_good := true;
    ask_off := false;
    off_req := false;
    rail := RAIL_UP;
  end;
end;

-- INVARIANTS
invariant "clamps open only on a good rail"
  clamp_open() -> rail = RAIL_UP;

invariant "partition out of reset only on a good rail"
  released() -> rail = RAIL_UP;

invariant "a credit is held by one owner"
  forall s: source_t do
    credits[s] + reserved(s) + owed[s] + inflight[s] + buffered[s] <= SLOTS
  end;

invariant "at most the limit of gets per source in the partition"
  forall s: source_t do outstanding(s) <= LIMIT end;

liveness "every get is answered and the partition is back on"
  sequencer = ON & !port.valid & forall s: source_t do expect[s].count = 0 end;
