-- sequencer pipeline, one rule firing per clock edge
--
-- A stored entry value is abstracted to one bit: fresh if it equals the
-- serial model's value of its index, stale otherwise. Every write at
-- compare makes every other stored copy of that index stale, so a compare
-- that sees a stale value has missed an update. The pipeline is in order,
-- so the serial model is the order of compare.
--
-- With FREE_ISSUE = 1 the entry queues are left out and any legal issue is
-- taken each cycle, which covers every queue content and pairing policy.
-- With FREE_ISSUE = 0 the queues and the pairing policy are modelled and
-- values are not tracked; that run checks progress.

const
  BANKS: 2;
  ADDRS: 2;
  INDEXES: 4;
  QUEUE_DEPTH: 2;
  BUFFER: 1;
  OUT_DEPTH: 8;
  WAIT_LIMIT: 11;
  HOST_GAP: 8;

  FREE_ISSUE: 1;
  TRACK_DATA: 1;
  CHECK_WAIT: 0;
  CHECK_OUTPUT: 0;

  -- 1 as specified, 0 for the rules that were replaced
  ALTERNATE_TIES: 1;
  DRAIN_SKIPS_WRITTEN: 1;
  ROOM_AFTER_EDGE: 1;
  CLOSE_BANK: 1;
  FORWARD_AT_READ_REGISTER: 1;

  OPT_NONE: 0;
  OPT_A: 1;
  OPT_B: 2;
  OPT_AA: 3;
  OPT_BB: 4;
  OPT_AB: 5;
  OPT_C: 6;
  OPT_CA: 7;
  OPT_CB: 8;

  SRC_NONE: 0;
  SRC_CMD: 1;
  SRC_A0: 2;
  SRC_A1: 3;
  SRC_B0: 4;
  SRC_B1: 5;

type
  index_t: 0..INDEXES-1;
  bank_t: 0..BANKS-1;
  addr_t: 0..ADDRS-1;
  feed_t: 0..1;
  lane_t: 0..1;
  option_t: 0..8;
  source_t: 0..5;
  qslot_t: 0..QUEUE_DEPTH-1;
  bslot_t: 0..BUFFER-1;
  count_t: 0..ADDRS;

  kind_t: enum { K_RECORD, K_INSTALL, K_READ, K_CLEAR };

  slot_t: record
    valid: boolean;
    kind: kind_t;
    index: index_t;
    fresh: boolean;
  end;

  stage_t: array [lane_t] of slot_t;

  forward_t: record
    valid: boolean;
    index: index_t;
    fresh: boolean;
  end;

  bentry_t: record
    addr: addr_t;
    fresh: boolean;
  end;

  buffer_t: record
    count: 0..BUFFER;
    item: array [bslot_t] of bentry_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    index: array [qslot_t] of index_t;
  end;

  cstate_t: enum { C_NONE, C_PENDING, C_ISSUED };

  command_t: record
    state: cstate_t;
    kind: kind_t;
    index: index_t;
  end;

  choice_t: record
    best: option_t;
    alt: option_t;
  end;

var
  queue: array [feed_t] of queue_t;
  command: command_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  fwd: array [lane_t] of forward_t;
  sram: array [index_t] of boolean;
  buffer: array [bank_t] of buffer_t;
  out_count: 0..OUT_DEPTH;
  out_seen: 0..OUT_DEPTH;
  turn: feed_t;
  wait: array [0..2] of 0..WAIT_LIMIT;
  host_gap: 0..HOST_GAP;

function bank_of(x: index_t): bank_t;
begin
  return x % BANKS;
end;

function addr_of(x: index_t): addr_t;
begin
  return x / BANKS;
end;

function index_of(b: bank_t; a: addr_t): index_t;
begin
  return a * BANKS + b;
end;

function may_write(k: kind_t): boolean;
begin
  return k != K_READ;
end;

function writable(s: slot_t): boolean;
begin
  return s.valid & (s.kind = K_RECORD | s.kind = K_CLEAR);
end;

-- an address holds a reservation while buffered or written by a slot in flight
function reserved(x: index_t): boolean;
var
  b: bank_t;
begin
  b := bank_of(x);
  for k: bslot_t do
    if k < buffer[b].count then
      if buffer[b].item[k].addr = addr_of(x) then
        return true;
      end;
    end;
  end;
  for l: lane_t do
    if s1[l].valid then
      if may_write(s1[l].kind) & s1[l].index = x then return true; end;
    end;
    if s2[l].valid then
      if may_write(s2[l].kind) & s2[l].index = x then return true; end;
    end;
    if s3[l].valid then
      if may_write(s3[l].kind) & s3[l].index = x then return true; end;
    end;
  end;
  return false;
end;

function reservations(b: bank_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for a: addr_t do
    if index_of(b, a) < INDEXES then
      if reserved(index_of(b, a)) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function records_in_flight(): 0..6;
var
  n: 0..6;
begin
  n := 0;
  for l: lane_t do
    if s1[l].valid then
      if s1[l].kind = K_RECORD then n := n + 1; end;
    end;
    if s2[l].valid then
      if s2[l].kind = K_RECORD then n := n + 1; end;
    end;
    if s3[l].valid then
      if s3[l].kind = K_RECORD then n := n + 1; end;
    end;
  end;
  return n;
end;

-- issue rules that hold for any pairing policy
function legal(issue: stage_t): boolean;
var
  need: 0..2;
  room: 0..OUT_DEPTH;
  x: index_t;
  y: index_t;
begin
  if !issue[0].valid then
    return !issue[1].valid;
  end;
  x := issue[0].index;

  -- a pending command takes lane 0, so no record passes it
  if command.state = C_PENDING & issue[0].kind = K_RECORD then
    return false;
  end;
  if command.state != C_PENDING & issue[0].kind != K_RECORD then
    return false;
  end;

  -- no two addresses of one bank in one cycle
  if issue[1].valid then
    y := issue[1].index;
    if bank_of(x) = bank_of(y) & x != y then
      return false;
    end;
  end;

  -- one buffer reservation per distinct address
  if may_write(issue[0].kind) & !reserved(x) & reservations(bank_of(x)) >= BUFFER then
    return false;
  end;
  if issue[1].valid then
    if x != y | !may_write(issue[0].kind) then
      if !reserved(y) & reservations(bank_of(y)) >= BUFFER then
        return false;
      end;
    end;
  end;

  -- output room for every record in flight and issued now
  need := 0;
  if issue[0].kind = K_RECORD then need := need + 1; end;
  if issue[1].valid then need := need + 1; end;
  if ROOM_AFTER_EDGE = 1 then
    room := OUT_DEPTH - out_count;
  else
    room := OUT_DEPTH - out_seen;
  end;
  if need > 0 & room < records_in_flight() + need then
    return false;
  end;
  return true;
end;

procedure empty_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

procedure fill_slot(var s: slot_t; k: kind_t; x: index_t);
begin
  s.valid := true;
  s.kind := k;
  s.index := x;
  undefine s.fresh;
end;

-- policy: queue sources of each option
function lane0_of(o: option_t): source_t;
begin
  switch o
  case OPT_A, OPT_AA, OPT_AB: return SRC_A0;
  case OPT_B, OPT_BB: return SRC_B0;
  case OPT_C, OPT_CA, OPT_CB: return SRC_CMD;
  else return SRC_NONE;
  end;
end;

function lane1_of(o: option_t): source_t;
begin
  switch o
  case OPT_AA: return SRC_A1;
  case OPT_BB: return SRC_B1;
  case OPT_AB, OPT_CB: return SRC_B0;
  case OPT_CA: return SRC_A0;
  else return SRC_NONE;
  end;
end;

function feed_first(o: option_t): feed_t;
begin
  switch o
  case OPT_B, OPT_BB, OPT_CB: return 1;
  else return 0;
  end;
end;

function src_feed(s: source_t): feed_t;
begin
  if s = SRC_A0 | s = SRC_A1 then
    return 0;
  else
    return 1;
  end;
end;

function src_pos(s: source_t): qslot_t;
begin
  if s = SRC_A1 | s = SRC_B1 then
    return 1;
  else
    return 0;
  end;
end;

function src_available(s: source_t): boolean;
begin
  if s = SRC_NONE then
    return true;
  elsif s = SRC_CMD then
    return command.state = C_PENDING;
  else
    return queue[src_feed(s)].count > src_pos(s);
  end;
end;

function option_stage(o: option_t): stage_t;
var
  st: stage_t;
  s: source_t;
begin
  for l: lane_t do
    empty_slot(st[l]);
    if l = 0 then
      s := lane0_of(o);
    else
      s := lane1_of(o);
    end;
    if s = SRC_CMD then
      fill_slot(st[l], command.kind, command.index);
    elsif s != SRC_NONE then
      fill_slot(st[l], K_RECORD, queue[src_feed(s)].index[src_pos(s)]);
    end;
  end;
  return st;
end;

-- a feed head that waits for a reservation in a full bank
function head_blocked(f: feed_t): boolean;
var
  x: index_t;
begin
  if queue[f].count = 0 then
    return false;
  end;
  x := queue[f].index[0];
  return !reserved(x) & reservations(bank_of(x)) >= BUFFER;
end;

function option_ok(o: option_t): boolean;
var
  st: stage_t;
  s: source_t;
  f: feed_t;
begin
  if o = OPT_NONE | !src_available(lane0_of(o)) | !src_available(lane1_of(o)) then
    return false;
  end;
  st := option_stage(o);
  if !legal(st) then
    return false;
  end;

  -- a bank in which the other feed's head waits for a reservation takes no record
  if CLOSE_BANK = 1 then
    for l: lane_t do
      if l = 0 then
        s := lane0_of(o);
      else
        s := lane1_of(o);
      end;
      if s != SRC_NONE & s != SRC_CMD then
        f := 1 - src_feed(s);
        if head_blocked(f) then
          if bank_of(queue[f].index[0]) = bank_of(st[l].index) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- both heads first; otherwise the feeds alternate, each taking its first
-- two when it can and its head alone when it cannot
function candidates(): choice_t;
var
  ok: array [option_t] of boolean;
  c: choice_t;
  mine: option_t;
begin
  for o: option_t do
    ok[o] := option_ok(o);
  end;
  c.best := OPT_NONE;
  c.alt := OPT_NONE;
  if ok[OPT_AB] then
    c.best := OPT_AB;
  elsif ok[OPT_CA] | ok[OPT_CB] then
    if ok[OPT_CA] then
      c.best := OPT_CA;
      if ok[OPT_CB] then
        c.alt := OPT_CB;
      end;
    else
      c.best := OPT_CB;
    end;
  elsif ok[OPT_C] then
    c.best := OPT_C;
  else
    for f: feed_t do
      mine := OPT_NONE;
      if f = 0 then
        if ok[OPT_AA] then mine := OPT_AA; elsif ok[OPT_A] then mine := OPT_A; end;
      else
        if ok[OPT_BB] then mine := OPT_BB; elsif ok[OPT_B] then mine := OPT_B; end;
      end;
      if mine != OPT_NONE then
        if c.best = OPT_NONE then
          c.best := mine;
        else
          c.alt := mine;
        end;
      end;
    end;
  end;
  return c;
end;

function choose(c: choice_t; pick: 0..1): option_t;
begin
  if c.alt = OPT_NONE then
    return c.best;
  end;
  if ALTERNATE_TIES = 1 then
    if feed_first(c.best) = turn then
      return c.best;
    else
      return c.alt;
    end;
  end;
  if pick = 0 then
    return c.best;
  else
    return c.alt;
  end;
end;

function tied(): boolean;
var
  c: choice_t;
begin
  c := candidates();
  return c.alt != OPT_NONE;
end;

procedure pop_queue(f: feed_t);
begin
  for k: qslot_t do
    if k < queue[f].count - 1 then
      queue[f].index[k] := queue[f].index[k + 1];
    end;
  end;
  undefine queue[f].index[queue[f].count - 1];
  queue[f].count := queue[f].count - 1;
end;

-- a write at compare leaves every other copy of the index behind
procedure make_stale(x: index_t);
begin
  if TRACK_DATA = 1 then
    sram[x] := false;
    for k: bslot_t do
      if k < buffer[bank_of(x)].count then
        if buffer[bank_of(x)].item[k].addr = addr_of(x) then
          buffer[bank_of(x)].item[k].fresh := false;
        end;
      end;
    end;
    for l: lane_t do
      if s2[l].valid then
        if s2[l].index = x & !isundefined(s2[l].fresh) then s2[l].fresh := false; end;
      end;
      if s3[l].valid then
        if s3[l].index = x & !isundefined(s3[l].fresh) then s3[l].fresh := false; end;
      end;
      if fwd[l].valid then
        if fwd[l].index = x then fwd[l].fresh := false; end;
      end;
    end;
  end;
end;

-- one clock edge: compare, sram read, drain, shift, output, host
procedure clock(issue: stage_t; w0: boolean; w1: boolean);
var
  result: array [lane_t] of boolean;
  next_fwd: array [lane_t] of forward_t;
  before: boolean;
  writes: boolean;
  pushes: 0..2;
  wr_valid: array [bank_t] of boolean;
  wr_addr: array [bank_t] of addr_t;
  read_bank: array [bank_t] of boolean;
  noread: array [lane_t] of boolean;
  drain: array [bank_t] of 0..BUFFER;
  merge: 0..BUFFER;
  drained: bentry_t;
  hit: boolean;
  b: bank_t;
begin
  if host_gap > 0 then
    host_gap := host_gap - 1;
  end;

  -- compare: lane 0 of this cycle, then the last compare, then the read register
  pushes := 0;
  for c: bank_t do
    wr_valid[c] := false;
    undefine wr_addr[c];
  end;
  for l: lane_t do
    undefine result[l];
  end;
  for l: lane_t do
    if s3[l].valid then
      if TRACK_DATA = 1 then
        if l = 1 & s3[0].valid & s3[0].index = s3[1].index then
          before := result[0];
        elsif fwd[1].valid & fwd[1].index = s3[l].index then
          before := fwd[1].fresh;
        elsif fwd[0].valid & fwd[0].index = s3[l].index then
          before := fwd[0].fresh;
        else
          before := s3[l].fresh;
        end;
        assert before "compare saw a value other than the serial model's";
      end;

      writes := s3[l].kind = K_INSTALL | (writable(s3[l]) & ((l = 0 & w0) | (l = 1 & w1)));
      if writes then
        make_stale(s3[l].index);
        if TRACK_DATA = 1 then
          if l = 1 & s3[0].valid & s3[0].index = s3[1].index then
            result[0] := false;
          end;
          result[l] := true;
        end;
        b := bank_of(s3[l].index);
        if wr_valid[b] then
          assert wr_addr[b] = addr_of(s3[l].index) "two lanes write two addresses of one bank";
        end;
        wr_valid[b] := true;
        wr_addr[b] := addr_of(s3[l].index);
      elsif TRACK_DATA = 1 then
        result[l] := before;
      end;

      if s3[l].kind = K_RECORD then
        pushes := pushes + 1;
      else
        assert command.state = C_ISSUED "command result without a command";
        command.state := C_NONE;
        if CHECK_WAIT = 1 then
          host_gap := HOST_GAP;
        end;
        undefine command.kind;
        undefine command.index;
      end;
    end;
  end;

  -- a slot that matched one in flight at issue reads nothing and takes a
  -- forwarded value; those slots are now in the next two stages
  for l: lane_t do
    noread[l] := false;
    if s1[l].valid then
      for m: lane_t do
        if s2[m].valid then
          if s2[m].index = s1[l].index then noread[l] := true; end;
        end;
        if s3[m].valid then
          if s3[m].index = s1[l].index then noread[l] := true; end;
        end;
      end;
    end;
  end;
  if s1[0].valid & s1[1].valid then
    if s1[0].index = s1[1].index then
      noread[1] := true;
    end;
  end;

  -- sram read: a slot reads its bank unless forwarded or found in the buffer
  for c: bank_t do
    read_bank[c] := false;
  end;
  for l: lane_t do
    if s1[l].valid then
      b := bank_of(s1[l].index);
      hit := false;
      for k: bslot_t do
        if k < buffer[b].count then
          if buffer[b].item[k].addr = addr_of(s1[l].index) then
            hit := true;
            if TRACK_DATA = 1 then
              s1[l].fresh := buffer[b].item[k].fresh;
            end;
          end;
        end;
      end;
      if noread[l] then
        undefine s1[l].fresh;
      elsif !hit then
        if TRACK_DATA = 1 then
          s1[l].fresh := sram[s1[l].index];
        end;
        read_bank[b] := true;
      end;
    end;
  end;

  -- drain the oldest entry of a bank that is not read
  for c: bank_t do
    drain[c] := BUFFER;
    if !read_bank[c] then
      for k: bslot_t do
        if drain[c] = BUFFER & k < buffer[c].count then
          if DRAIN_SKIPS_WRITTEN = 0 | !wr_valid[c] then
            drain[c] := k;
          elsif buffer[c].item[k].addr != wr_addr[c] then
            drain[c] := k;
          end;
        end;
      end;
    end;
  end;

  -- buffer write merges by address; a drained entry leaves at the same edge
  for c: bank_t do
    merge := BUFFER;
    undefine drained;
    if drain[c] < BUFFER then
      drained := buffer[c].item[drain[c]];
    end;
    if wr_valid[c] then
      for k: bslot_t do
        if k < buffer[c].count then
          if buffer[c].item[k].addr = wr_addr[c] then
            merge := k;
          end;
        end;
      end;
      if merge = BUFFER then
        assert buffer[c].count < BUFFER "write into a full buffer";
        buffer[c].item[buffer[c].count].addr := wr_addr[c];
        if TRACK_DATA = 1 then
          buffer[c].item[buffer[c].count].fresh := true;
        end;
        buffer[c].count := buffer[c].count + 1;
      elsif TRACK_DATA = 1 then
        buffer[c].item[merge].fresh := true;
      end;
    end;
    if drain[c] < BUFFER then
      assert !read_bank[c] "bank read and written in one cycle";
      if TRACK_DATA = 1 then
        sram[index_of(c, drained.addr)] := drained.fresh;
      end;
      for k: bslot_t do
        if k >= drain[c] & k < buffer[c].count - 1 then
          buffer[c].item[k] := buffer[c].item[k + 1];
        end;
      end;
      undefine buffer[c].item[buffer[c].count - 1];
      buffer[c].count := buffer[c].count - 1;
    end;
  end;

  -- compare results go to the forwarding register
  for l: lane_t do
    undefine next_fwd[l];
    next_fwd[l].valid := false;
    if s3[l].valid then
      next_fwd[l].valid := true;
      next_fwd[l].index := s3[l].index;
      if TRACK_DATA = 1 then
        next_fwd[l].fresh := result[l];
      end;
    end;
  end;

  -- read register takes a forwarded value when it matches
  for l: lane_t do
    s3[l] := s2[l];
    if s3[l].valid & FORWARD_AT_READ_REGISTER = 1 & TRACK_DATA = 1 then
      if fwd[1].valid & fwd[1].index = s3[l].index then
        s3[l].fresh := fwd[1].fresh;
      elsif fwd[0].valid & fwd[0].index = s3[l].index then
        s3[l].fresh := fwd[0].fresh;
      end;
    end;
  end;
  for l: lane_t do
    s2[l] := s1[l];
    s1[l] := issue[l];
    fwd[l] := next_fwd[l];
  end;

  -- output queue
  if ROOM_AFTER_EDGE = 0 then
    out_seen := out_count;
  end;
  if CHECK_OUTPUT = 1 then
    assert out_count + pushes <= OUT_DEPTH "record into a full output queue";
    out_count := out_count + pushes;
  end;

  if issue[0].valid & issue[0].kind != K_RECORD then
    command.state := C_ISSUED;
  end;
end;

startstate
begin
  undefine queue;
  undefine command;
  for f: feed_t do
    queue[f].count := 0;
  end;
  for w: 0..2 do
    wait[w] := 0;
  end;
  command.state := C_NONE;
  for l: lane_t do
    empty_slot(s1[l]);
    empty_slot(s2[l]);
    empty_slot(s3[l]);
    undefine fwd[l];
    fwd[l].valid := false;
  end;
  undefine sram;
  if TRACK_DATA = 1 then
    for x: index_t do
      sram[x] := true;
    end;
  end;
  undefine buffer;
  for b: bank_t do
    buffer[b].count := 0;
  end;
  out_count := 0;
  out_seen := 0;
  turn := 0;
  host_gap := 0;
end;

function free_stage(lane0: 0..INDEXES+1; lane1: 0..INDEXES): stage_t;
var
  st: stage_t;
begin
  for l: lane_t do
    empty_slot(st[l]);
  end;
  if lane0 = INDEXES + 1 then
    fill_slot(st[0], command.kind, command.index);
  elsif lane0 > 0 then
    fill_slot(st[0], K_RECORD, lane0 - 1);
  end;
  if lane1 > 0 then
    fill_slot(st[1], K_RECORD, lane1 - 1);
  end;
  return st;
end;

-- the host, the book builder and the feeds act between clock edges
ruleset kind: kind_t; x: index_t do
  rule "host command"
    kind != K_RECORD & command.state = C_NONE & host_gap = 0
  ==>
  begin
    command.state := C_PENDING;
    command.kind := kind;
    command.index := x;
  end;
endruleset;

ruleset n: 1..2 do
  rule "records leave"
    out_count >= n
  ==>
  begin
    out_count := out_count - n;
  end;
endruleset;

ruleset f: feed_t; x: index_t do
  rule "record arrives"
    FREE_ISSUE = 0 & queue[f].count < QUEUE_DEPTH
  ==>
  begin
    queue[f].index[queue[f].count] := x;
    queue[f].count := queue[f].count + 1;
  end;
endruleset;

-- any legal issue, records of any index
ruleset lane0: 0..INDEXES+1; lane1: 0..INDEXES; w0: boolean; w1: boolean do
  rule "clock, free issue"
    FREE_ISSUE = 1
    & (lane1 = 0 | lane0 > 0)
    & (lane0 != INDEXES + 1 | command.state = C_PENDING)
    & (!w0 | writable(s3[0]))
    & (!w1 | writable(s3[1]))
    & legal(free_stage(lane0, lane1))
  ==>
  begin
    clock(free_stage(lane0, lane1), w0, w1);
  end;
endruleset;

-- entry queues and the pairing policy
ruleset w0: boolean; w1: boolean; pick: 0..1 do
  rule "clock, queues"
    FREE_ISSUE = 0
    & (!w0 | writable(s3[0]))
    & (!w1 | writable(s3[1]))
    & (pick = 0 | (ALTERNATE_TIES = 0 & tied()))
  ==>
  var
    choice: choice_t;
    opt: option_t;
    p: source_t;
    q: source_t;
    issued: array [feed_t] of boolean;
    waiting: array [0..2] of boolean;
    room_limited: boolean;
    command_active: boolean;
  begin
    choice := candidates();
    opt := choose(choice, pick);
    p := lane0_of(opt);
    q := lane1_of(opt);
    room_limited := OUT_DEPTH - out_count < records_in_flight() + 1;
    command_active := command.state != C_NONE;
    clock(option_stage(opt), w0, w1);

    for f: feed_t do
      issued[f] := false;
    end;
    if p != SRC_NONE & p != SRC_CMD then
      issued[src_feed(p)] := true;
      pop_queue(src_feed(p));
    end;
    if q != SRC_NONE then
      issued[src_feed(q)] := true;
      pop_queue(src_feed(q));
    end;

    -- progress: a feed head counts the cycles it waits with output room and
    -- no command about, a command every cycle it waits
    waiting[0] := queue[0].count > 0 & !issued[0];
    waiting[1] := queue[1].count > 0 & !issued[1];
    waiting[2] := command.state = C_PENDING;
    for w: 0..2 do
      if !waiting[w] | CHECK_WAIT = 0 then
        wait[w] := 0;
      elsif w = 2 | (!room_limited & !command_active & (ALTERNATE_TIES = 1 | opt = OPT_NONE)) then
        assert wait[w] < WAIT_LIMIT "issue starved";
        wait[w] := wait[w] + 1;
      end;
    end;

    if choice.alt != OPT_NONE & ALTERNATE_TIES = 1 then
      turn := 1 - feed_first(opt);
    end;
  end;
endruleset;

