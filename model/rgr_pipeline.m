-- SIZES
const
  LANES: 2;                 -- lane k reads group k
  ENTRIES: 4;               -- reorder entries, one quad each
  LINES: 4;                 -- lines of a quad
  LANE_LIMIT: 2;            -- reads outstanding per lane, equal to the top FIFO depth
  MAX_LEN: 3;               -- lines per get
  QUADS: 2;                 -- quads a get can touch
  GETS: 2;                  -- gets picked and not yet sent
  ZERO: ENTRIES * LINES;    -- line past the end of a get

type
  source_t: scalarset(2);
  lane_t: 0..LANES-1;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  len_t: 1..MAX_LEN;
  quad_t: 0..QUADS-1;
  data_t: 0..ZERO;          -- a line holds its own address, row times four plus position
  lines_t: array [line_t] of boolean;
  quad_data_t: array [line_t] of data_t;

  get_t: record
    src: source_t;
    offset: line_t;
    len: len_t;
    first: entry_t;         -- quad address of the get, see below
  end;

  entry_state_t: record
    busy: boolean;
    mask: lines_t;
    issued: lines_t;
    valid: lines_t;         -- written into the macro
    data: quad_data_t;
  end;

  read_t: record            -- a lane read: reorder entry and line of the quad
    valid: boolean;
    entry: entry_t;
    line: line_t;
  end;

  lane_state_t: record
    cursor: entry_t;
    request: read_t;        -- lane_req_valid and lane_req_addr
    tags: array [0..LANE_LIMIT-1] of read_t;
    outstanding: 0..LANE_LIMIT;
    fifo: array [0..LANE_LIMIT-1] of read_t;
    fifo_count: 0..LANE_LIMIT;
    bank: read_t;           -- the granted bank address
    data_valid: boolean;    -- partition lane data register
    data_read: read_t;
    data: data_t;
  end;

  gather_t: record
    present: lines_t;
    data: quad_data_t;
  end;

  macro_read_t: record
    valid: boolean;
    entry: entry_t;
    lines: lines_t;
    data: quad_data_t;
  end;

  pipe_t: record
    pick_valid: boolean;
    pick: get_t;
    split_quad: quad_t;
    alloc: entry_t;
    entry: array [entry_t] of entry_state_t;
    gets: array [entry_t] of get_t;
    get_count: 0..ENTRIES;
    lane: array [lane_t] of lane_state_t;
    head: entry_t;
    gather: gather_t;
    macro_read: macro_read_t;
    prev_valid: boolean;
    prev: quad_data_t;
  end;

-- STATE
var
  p: pipe_t;
  order: array [0..GETS-1] of get_t;     -- picked gets not yet sent, in pick order
  order_count: 0..GETS;

-- ADDRESS MAP
-- Line l of a quad is in group l mod 2 and bank l div 2 of that group. Every get
-- reads the quads whose rows equal its reorder entries, so the lines of all the
-- entries in flight differ and a line in the wrong place is always seen.
function lane_of(l: line_t): lane_t;
begin
  return l % LANES;
end;

function line_data(e: entry_t; l: line_t): data_t;
begin
  return e * LINES + l;
end;

function quads_of(offset: line_t; len: len_t): 1..QUADS;
begin
  return (offset + len + LINES - 1) / LINES;
end;

function needs(offset: line_t; len: len_t; q: quad_t; l: line_t): boolean;
begin
  return q * LINES + l >= offset & q * LINES + l < offset + len;
end;

-- HELPERS
procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.entry;
  undefine r.line;
end;

procedure free_entry(var e: entry_state_t);
begin
  e.busy := false;
  undefine e.mask;
  undefine e.issued;
  undefine e.valid;
  undefine e.data;
end;

procedure clear_gather(var g: gather_t);
begin
  for l: line_t do
    g.present[l] := false;
  end;
  undefine g.data;
end;

procedure clear_macro_read(var r: macro_read_t);
begin
  r.valid := false;
  undefine r.entry;
  undefine r.lines;
  undefine r.data;
end;

function busy_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if p.entry[e].busy then n := n + 1; end;
  end;
  return n;
end;

-- SEND CHECK
-- The flit must match the oldest picked get: its source, and line i of the flit
-- is line offset + i of the get's quads, or zero past its end.
procedure check_flit(src: source_t; flit: quad_data_t);
var
  want: get_t;
  q: 0..QUADS;
  l: line_t;
begin
  if order_count = 0 then
    error "flit with no get picked";
  end;
  want := order[0];
  if src != want.src then
    error "flit sent with the header of another get";
  end;
  for i: line_t do
    if i < want.len then
      q := (want.offset + i) / LINES;
      l := (want.offset + i) % LINES;
      if flit[i] != line_data((want.first + q) % ENTRIES, l) then
        error "flit carries a line that its get did not ask for";
      end;
    else
      if flit[i] != ZERO then
        error "flit not zero past the end of its get";
      end;
    end;
  end;
  for i: 0..GETS-2 do
    if i + 1 < order_count then
      order[i] := order[i+1];
    else
      undefine order[i];
    end;
  end;
  undefine order[GETS-1];
  order_count := order_count - 1;
end;

-- ALIGNER AND SENDER
-- The aligner keeps the first quad of a two-quad get and sends the flit with the second.
procedure align(o: pipe_t; quad: quad_data_t);
var
  get: get_t;
  flit: quad_data_t;
  at: 0..LINES*QUADS;
begin
  if o.get_count = 0 then
    error "quad reaches the aligner with no get";
  end;
  get := o.gets[0];
  if quads_of(get.offset, get.len) = 2 & !o.prev_valid then
    p.prev_valid := true;
    p.prev := quad;
    return;
  end;

  for i: line_t do
    if i < get.len then
      at := get.offset + i;
      if at < LINES & o.prev_valid then
        flit[i] := o.prev[at];
      elsif at < LINES then
        flit[i] := quad[at];
      else
        flit[i] := quad[at - LINES];
      end;
    else
      flit[i] := ZERO;
    end;
  end;
  check_flit(get.src, flit);

  p.prev_valid := false;
  undefine p.prev;
  for i: 0..ENTRIES-2 do
    if i + 1 < o.get_count then
      p.gets[i] := p.gets[i+1];
    else
      undefine p.gets[i];
    end;
  end;
  undefine p.gets[ENTRIES-1];
  p.get_count := p.get_count - 1;
end;

-- ONE CLK EDGE
-- blocked[k] says that the local slot, or an older head of another partition,
-- takes the bank that the head of lane k's FIFO asks for in this cycle.
procedure edge(blocked: array [lane_t] of boolean);
var
  o: pipe_t;
  e: entry_t;
  l: line_t;
  head: entry_t;
  next_head: entry_t;
  have: lines_t;
  quad: quad_data_t;
  handoff: boolean;
  found: boolean;
  pick_line: line_t;
  remaining: 0..LINES;
  a: entry_t;
begin
  o := p;

  -- LINES ARRIVING AT THE REORDER BUFFER
  for k: lane_t do
    if o.lane[k].data_valid then
      e := o.lane[k].data_read.entry;
      l := o.lane[k].data_read.line;
      if !o.entry[e].busy then
        error "line for a free reorder entry";
      end;
      if !o.entry[e].mask[l] then
        error "line that its entry does not need";
      end;
      if o.entry[e].valid[l] | (e = o.head & o.gather.present[l]) then
        error "line written twice";
      end;
      if o.lane[k].data != line_data(e, l) then
        error "line is not the one its reorder position asked for";
      end;
    end;
  end;

  -- IN-ORDER READER
  head := o.head;
  for i: line_t do
    have[i] := o.gather.present[i];
    if have[i] then quad[i] := o.gather.data[i]; end;
    if o.macro_read.valid then
      if o.macro_read.lines[i] then
        have[i] := true;
        quad[i] := o.macro_read.data[i];
      end;
    end;
  end;
  for k: lane_t do
    if o.lane[k].data_valid & o.lane[k].data_read.entry = head then
      have[o.lane[k].data_read.line] := true;
      quad[o.lane[k].data_read.line] := o.lane[k].data;
    end;
  end;
  handoff := o.entry[head].busy;
  if handoff then
    for i: line_t do
      if o.entry[head].mask[i] & !have[i] then
        handoff := false;
      end;
    end;
  end;

  if handoff then
    align(o, quad);
    free_entry(p.entry[head]);
    next_head := (head + 1) % ENTRIES;
    p.head := next_head;
    clear_gather(p.gather);

    -- One read of the macro for the lines that came before the entry was the head.
    clear_macro_read(p.macro_read);
    if o.entry[next_head].busy then
      for i: line_t do
        if o.entry[next_head].valid[i] then
          if !p.macro_read.valid then
            p.macro_read.valid := true;
            p.macro_read.entry := next_head;
            for j: line_t do p.macro_read.lines[j] := false; end;
          end;
          p.macro_read.lines[i] := true;
          p.macro_read.data[i] := o.entry[next_head].data[i];
        end;
      end;
    end;
  else
    next_head := head;
    for i: line_t do
      p.gather.present[i] := have[i];
      if have[i] then p.gather.data[i] := quad[i]; end;
    end;
    clear_macro_read(p.macro_read);
  end;

  -- Lines for the head after this edge go through to the aligner; the others are written.
  for k: lane_t do
    if o.lane[k].data_valid then
      e := o.lane[k].data_read.entry;
      l := o.lane[k].data_read.line;
      if e = next_head & e != head then
        p.gather.present[l] := true;
        p.gather.data[l] := o.lane[k].data;
      elsif e != head then
        if p.macro_read.valid then
          if p.macro_read.entry = e then
            error "reorder macro read and written in one row in one cycle";
          end;
        end;
        p.entry[e].valid[l] := true;
        p.entry[e].data[l] := o.lane[k].data;
      end;
    end;
  end;

  -- LANES, TOP FIFOS AND BANKS
  for k: lane_t do
    -- lane data register, matched with the oldest outstanding read
    if o.lane[k].bank.valid then
      p.lane[k].data_valid := true;
      p.lane[k].data_read := o.lane[k].tags[0];
      p.lane[k].data := line_data(o.lane[k].bank.entry, o.lane[k].bank.line);
      for i: 0..LANE_LIMIT-2 do
        if i + 1 < o.lane[k].outstanding then
          p.lane[k].tags[i] := o.lane[k].tags[i+1];
        else
          clear_read(p.lane[k].tags[i]);
        end;
      end;
      clear_read(p.lane[k].tags[LANE_LIMIT-1]);
      p.lane[k].outstanding := o.lane[k].outstanding - 1;
    else
      p.lane[k].data_valid := false;
      clear_read(p.lane[k].data_read);
      undefine p.lane[k].data;
    end;

    -- bank grant, local slot first
    if o.lane[k].fifo_count > 0 & !blocked[k] then
      p.lane[k].bank := o.lane[k].fifo[0];
      for i: 0..LANE_LIMIT-2 do
        if i + 1 < o.lane[k].fifo_count then
          p.lane[k].fifo[i] := o.lane[k].fifo[i+1];
        else
          clear_read(p.lane[k].fifo[i]);
        end;
      end;
      clear_read(p.lane[k].fifo[LANE_LIMIT-1]);
      p.lane[k].fifo_count := o.lane[k].fifo_count - 1;
    else
      clear_read(p.lane[k].bank);
    end;

    -- a cycle of wire into the top FIFO
    if o.lane[k].request.valid then
      if p.lane[k].fifo_count >= LANE_LIMIT then
        error "top lane FIFO overflow";
      end;
      p.lane[k].fifo[p.lane[k].fifo_count] := o.lane[k].request;
      p.lane[k].fifo_count := p.lane[k].fifo_count + 1;
    end;

    -- lane issue, one line read a cycle within the outstanding limit
    clear_read(p.lane[k].request);
    a := o.lane[k].cursor;
    if o.entry[a].busy then
      found := false;
      remaining := 0;
      for i: line_t do
        if lane_of(i) = k & o.entry[a].mask[i] & !o.entry[a].issued[i] then
          if !found then
            pick_line := i;
            found := true;
          end;
          remaining := remaining + 1;
        end;
      end;
      if !found then
        p.lane[k].cursor := (a + 1) % ENTRIES;
      elsif o.lane[k].outstanding < LANE_LIMIT then
        p.lane[k].request.valid := true;
        p.lane[k].request.entry := a;
        p.lane[k].request.line := pick_line;
        p.entry[a].issued[pick_line] := true;
        p.lane[k].tags[p.lane[k].outstanding] := p.lane[k].request;
        p.lane[k].outstanding := p.lane[k].outstanding + 1;
        if remaining = 1 then
          p.lane[k].cursor := (a + 1) % ENTRIES;
        end;
      end;
    end;
  end;

  -- SPLITTER
  -- One quad a cycle gets an entry with the mask of the lines that the get needs.
  if o.pick_valid & !o.entry[o.alloc].busy then
    a := o.alloc;
    p.entry[a].busy := true;
    for i: line_t do
      p.entry[a].mask[i] := needs(o.pick.offset, o.pick.len, o.split_quad, i);
      p.entry[a].issued[i] := false;
      p.entry[a].valid[i] := false;
    end;
    undefine p.entry[a].data;
    if o.split_quad = 0 then
      if p.get_count >= ENTRIES then
        error "get table overflow";
      end;
      p.gets[p.get_count] := o.pick;
      p.gets[p.get_count].first := a;
      p.get_count := p.get_count + 1;
      order[order_count - 1].first := a;
    end;
    p.alloc := (a + 1) % ENTRIES;
    if o.split_quad + 1 = quads_of(o.pick.offset, o.pick.len) then
      p.pick_valid := false;
      undefine p.pick;
      p.split_quad := 0;
    else
      p.split_quad := o.split_quad + 1;
    end;
  end;
end;

ruleset b0: boolean; b1: boolean do
  rule "clk edge"
    true
  ==>
  var blocked: array [lane_t] of boolean;
  begin
    blocked[0] := b0;
    blocked[1] := b1;
    edge(blocked);
  end;
end;

-- PICKER
ruleset src: source_t; offset: line_t; len: len_t do
  rule "pick register loads a get"
    !p.pick_valid & order_count < GETS
  ==>
  begin
    p.pick_valid := true;
    p.pick.src := src;
    p.pick.offset := offset;
    p.pick.len := len;
    undefine p.pick.first;
    p.split_quad := 0;
    order[order_count].src := src;
    order[order_count].offset := offset;
    order[order_count].len := len;
    order_count := order_count + 1;
  end;
end;

startstate "out of reset"
begin
  p.pick_valid := false;
  undefine p.pick;
  p.split_quad := 0;
  p.alloc := 0;
  for e: entry_t do
    free_entry(p.entry[e]);
  end;
  undefine p.gets;
  p.get_count := 0;
  for k: lane_t do
    p.lane[k].cursor := 0;
    clear_read(p.lane[k].request);
    for i: 0..LANE_LIMIT-1 do
      clear_read(p.lane[k].tags[i]);
      clear_read(p.lane[k].fifo[i]);
    end;
    p.lane[k].outstanding := 0;
    p.lane[k].fifo_count := 0;
    clear_read(p.lane[k].bank);
    p.lane[k].data_valid := false;
    clear_read(p.lane[k].data_read);
    undefine p.lane[k].data;
  end;
  p.head := 0;
  clear_gather(p.gather);
  clear_macro_read(p.macro_read);
  p.prev_valid := false;
  undefine p.prev;
  undefine order;
  order_count := 0;
end;

-- INVARIANTS
invariant "entries from the head to the allocation pointer are busy, and no others"
  busy_count() = (p.alloc + ENTRIES - p.head) % ENTRIES
  | (busy_count() = ENTRIES & p.alloc = p.head);

invariant "picked gets are in the get table or the pick register"
  order_count = p.get_count + (p.pick_valid & p.split_quad = 0 ? 1 : 0);

liveness "every picked get is sent"
  !p.pick_valid & p.get_count = 0;
