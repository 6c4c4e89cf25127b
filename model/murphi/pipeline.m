-- sequencer pipeline and state banks, one rule firing per clock edge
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
  BANKS: 1;
  ADDRS: 3;
  INDEXES: 3;
  QUEUE_DEPTH: 2;
  BUFFER: 1;
  OUT_DEPTH: 8;
  WAIT_LIMIT: 11;
  HOST_GAP: 8;

  FREE_ISSUE: 1;
  FEEDS: 2;
  SPLIT_FEEDS: 0;
  HOST_COMMANDS: 1;
  TRACK_DATA: 1;
  CHECK_WAIT: 0;
  CHECK_OUTPUT: 0;

  -- 1 as built, 0 for a wrong rule that the run must stop on
  READ_BUFFERED: 1;
  MERGE_STAYS_DIRTY: 1;
  SKIP_EVICTABLE: 1;
  READ_WAIT: 1;
  FORWARD_AT_READ_REGISTER: 1;
  ROOM_AFTER_EDGE: 1;
  HOLD_PASSED_MARK: 1;

  -- 1 stores each state with the two indexes swapped when the first one
  -- found in it is 1; exact for one bank of two addresses with no values
  -- tracked and no split feeds, where indexes are only compared for equality
  CANONICAL_INDEXES: 0;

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
  entry_t: 0..BUFFER-1;

  kind_t: enum { K_RECORD, K_COMMAND };

  slot_t: record
    valid: boolean;
    kind: kind_t;
    index: index_t;
    fresh: boolean;
  end;

  stage_t: array [lane_t] of slot_t;

  result_t: record
    valid: boolean;
    kind: kind_t;
    index: index_t;
    fresh: boolean;
    wrote: boolean;
  end;

  buffered_t: record
    present: boolean;
    dirty: boolean;
    addr: addr_t;
    fresh: boolean;
  end;

  bank_state_t: record
    item: array [entry_t] of buffered_t;
    read: boolean;
    drain: boolean;
    drain_entry: entry_t;
    drain_addr: addr_t;
    due_match: array [entry_t] of boolean;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    index: array [qslot_t] of index_t;
  end;

  choice_t: record
    option: option_t;
    tie: boolean;
  end;

  cstate_t: enum { C_NONE, C_PENDING, C_ISSUED };

  command_t: record
    state: cstate_t;
    index: index_t;
  end;

var
  queue: array [feed_t] of queue_t;
  command: command_t;
  issue_stage: stage_t;
  read_stage: stage_t;
  compare_stage: stage_t;
  result_stage: array [lane_t] of result_t;
  sram: array [index_t] of boolean;
  state_bank: array [bank_t] of bank_state_t;
  out_count: 0..OUT_DEPTH;
  out_seen: 0..OUT_DEPTH;
  turn: feed_t;
  waited: array [feed_t] of boolean;
  wait: array [0..2] of 0..WAIT_LIMIT;
  host_gap: 0..HOST_GAP;

  -- a function of the registers, kept to spare the rule guards
  read_ok: array [bank_t] of boolean;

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

function records_in_flight(): 0..6;
var
  n: 0..6;
begin
  n := 0;
  for l: lane_t do
    if issue_stage[l].valid then
      if issue_stage[l].kind = K_RECORD then n := n + 1; end;
    end;
    if read_stage[l].valid then
      if read_stage[l].kind = K_RECORD then n := n + 1; end;
    end;
    if compare_stage[l].valid then
      if compare_stage[l].kind = K_RECORD then n := n + 1; end;
    end;
  end;
  return n;
end;

-- bank write of this cycle, lane 1 carrying the newer value
function write_valid(b: bank_t): boolean;
begin
  for l: lane_t do
    if result_stage[l].valid then
      if result_stage[l].wrote & bank_of(result_stage[l].index) = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function write_lane(b: bank_t): lane_t;
begin
  if result_stage[1].valid then
    if bank_of(result_stage[1].index) = b then
      return 1;
    end;
  end;
  return 0;
end;

-- the first entry that is not dirty, entry 0 when all are
function free_entry(b: bank_t): entry_t;
begin
  for e: entry_t do
    if !state_bank[b].item[e].dirty then
      return e;
    end;
  end;
  return 0;
end;

function dirty_count(b: bank_t): 0..BUFFER;
var
  n: 0..BUFFER;
begin
  n := 0;
  for e: entry_t do
    if state_bank[b].item[e].dirty then n := n + 1; end;
  end;
  return n;
end;

-- an entry that a store may take in this cycle is not offered to issue
function entry_ready(b: bank_t; e: entry_t): boolean;
begin
  if !state_bank[b].item[e].present then
    return false;
  end;
  if SKIP_EVICTABLE = 1 & write_valid(b) & state_bank[b].read & free_entry(b) = e then
    return false;
  end;
  return true;
end;

function cached(x: index_t): boolean;
var
  b: bank_t;
begin
  b := bank_of(x);
  for e: entry_t do
    if entry_ready(b, e) then
      if state_bank[b].item[e].addr = addr_of(x) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a read issued now meets the write of the slot now at compare, which
-- needs an entry unless it merges
function read_allowed(b: bank_t): boolean;
var
  due: boolean;
  drain_sure: boolean;
  full_next: boolean;
  n: 0..BUFFER;
begin
  if READ_WAIT = 0 then
    return true;
  end;

  due := false;
  for l: lane_t do
    if compare_stage[l].valid then
      if bank_of(compare_stage[l].index) = b then due := true; end;
    end;
  end;
  if !due then
    return true;
  end;

  n := dirty_count(b);
  drain_sure := false;
  if state_bank[b].drain then
    drain_sure := state_bank[b].item[state_bank[b].drain_entry].dirty
                  & !state_bank[b].read & !write_valid(b);
  end;
  full_next := (n = BUFFER & !drain_sure)
               | (n = BUFFER - 1 & write_valid(b) & state_bank[b].read);
  if !full_next then
    return true;
  end;

  for e: entry_t do
    if state_bank[b].due_match[e] & entry_ready(b, e) then
      return true;
    end;
  end;
  return false;
end;

-- a slot matching one in the issue or read registers takes a forwarded value
function ahead(x: index_t): boolean;
begin
  for l: lane_t do
    if issue_stage[l].valid then
      if issue_stage[l].index = x then return true; end;
    end;
    if read_stage[l].valid then
      if read_stage[l].index = x then return true; end;
    end;
  end;
  return false;
end;

-- a slot in the issue register whose value will come from a slot ahead of
-- it, or from lane 0 at compare; what it finds in the bank is never used
function skips_value(l: lane_t): boolean;
var
  x: index_t;
begin
  x := issue_stage[l].index;
  if l = 1 & issue_stage[0].valid & issue_stage[0].index = x then
    return true;
  end;
  for m: lane_t do
    if read_stage[m].valid then
      if read_stage[m].index = x then return true; end;
    end;
    if compare_stage[m].valid then
      if compare_stage[m].index = x then return true; end;
    end;
  end;
  return false;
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

  -- every slot needs its bank's read permission
  if !read_ok[bank_of(x)] then
    return false;
  end;
  if issue[1].valid then
    if !read_ok[bank_of(y)] then
      return false;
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
      fill_slot(st[l], K_COMMAND, command.index);
    elsif s != SRC_NONE then
      fill_slot(st[l], K_RECORD, queue[src_feed(s)].index[src_pos(s)]);
    end;
  end;
  return st;
end;

function option_ok(o: option_t): boolean;
begin
  if o = OPT_NONE | !src_available(lane0_of(o)) | !src_available(lane1_of(o)) then
    return false;
  end;
  return legal(option_stage(o));
end;

-- a head passed over goes first, then the command, then
-- both heads, then the first two of one feed, then one head; a tie between
-- the feeds goes to the feed whose turn it is
function pick_option(): choice_t;
var
  ok: array [option_t] of boolean;
  c: choice_t;
begin
  for o: option_t do
    ok[o] := option_ok(o);
  end;
  if waited[1] & (ok[OPT_AB] | ok[OPT_BB] | ok[OPT_B]) then
    ok[OPT_AA] := false;
    ok[OPT_A] := false;
  end;
  if waited[0] & (ok[OPT_AB] | ok[OPT_AA] | ok[OPT_A]) then
    ok[OPT_BB] := false;
    ok[OPT_B] := false;
  end;

  c.option := OPT_NONE;
  c.tie := false;
  if ok[OPT_CA] | ok[OPT_CB] then
    c.tie := ok[OPT_CA] & ok[OPT_CB];
    if ok[OPT_CA] & (!ok[OPT_CB] | turn = 0) then
      c.option := OPT_CA;
    else
      c.option := OPT_CB;
    end;
  elsif ok[OPT_C] then
    c.option := OPT_C;
  elsif ok[OPT_AB] then
    c.option := OPT_AB;
  elsif ok[OPT_AA] | ok[OPT_BB] then
    c.tie := ok[OPT_AA] & ok[OPT_BB];
    if ok[OPT_AA] & (!ok[OPT_BB] | turn = 0) then
      c.option := OPT_AA;
    else
      c.option := OPT_BB;
    end;
  elsif ok[OPT_A] | ok[OPT_B] then
    c.tie := ok[OPT_A] & ok[OPT_B];
    if ok[OPT_A] & (!ok[OPT_B] | turn = 0) then
      c.option := OPT_A;
    else
      c.option := OPT_B;
    end;
  end;
  return c;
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
var
  b: bank_t;
begin
  if TRACK_DATA = 1 then
    b := bank_of(x);
    sram[x] := false;
    for e: entry_t do
      if state_bank[b].item[e].present then
        if state_bank[b].item[e].addr = addr_of(x) then
          state_bank[b].item[e].fresh := false;
        end;
      end;
    end;
    for l: lane_t do
      if read_stage[l].valid then
        if read_stage[l].index = x & !isundefined(read_stage[l].fresh) then
          read_stage[l].fresh := false;
        end;
      end;
      if compare_stage[l].valid then
        if compare_stage[l].index = x & !isundefined(compare_stage[l].fresh) then
          compare_stage[l].fresh := false;
        end;
      end;
      if result_stage[l].valid then
        if result_stage[l].index = x then
          result_stage[l].fresh := false;
        end;
      end;
    end;
  end;
end;

-- one clock edge: issue reads, compare, bank, shift, output
procedure clock(issue: stage_t; w0: boolean; w1: boolean; second: boolean);
var
  reads: array [bank_t] of boolean;
  head: boolean;
  found: boolean;
  pair: boolean;
  writes: boolean;
  result: array [lane_t] of boolean;
  wrote: array [lane_t] of boolean;
  pushes: 0..2;
  wv: boolean;
  wa: addr_t;
  wf: boolean;
  rd: boolean;
  free: entry_t;
  merge: boolean;
  merge_entry: entry_t;
  through: boolean;
  store: boolean;
  drain_now: boolean;
  allocated: array [entry_t] of boolean;
  written: array [entry_t] of boolean;
  drained: array [entry_t] of boolean;
  offered: array [entry_t] of boolean;
  hits: 0..BUFFER;
  due: boolean;
  due_addr: addr_t;
  next_read: array [lane_t] of slot_t;
  next_compare: stage_t;
  next_result: array [lane_t] of result_t;
begin
  if host_gap > 0 then
    host_gap := host_gap - 1;
  end;

  -- bank reads requested at issue; only a first head may use a ready entry
  for c: bank_t do
    reads[c] := false;
  end;
  for l: lane_t do
    if issue[l].valid then
      if l = 0 then
        head := issue[0].kind = K_RECORD;
      else
        head := issue[0].kind != K_RECORD | !second;
      end;
      if !ahead(issue[l].index) & !(head & cached(issue[l].index)) then
        reads[bank_of(issue[l].index)] := true;
      end;
    end;
  end;

  -- compare: lane 0 of this cycle, then the result registers, then the base
  pushes := 0;
  for l: lane_t do
    undefine result[l];
    wrote[l] := false;
  end;
  for l: lane_t do
    if compare_stage[l].valid then
      pair := l = 1 & compare_stage[0].valid & compare_stage[0].index = compare_stage[1].index;
      if TRACK_DATA = 1 then
        if pair then
          found := result[0];
        elsif result_stage[1].valid & result_stage[1].index = compare_stage[l].index then
          found := result_stage[1].fresh;
        elsif result_stage[0].valid & result_stage[0].index = compare_stage[l].index then
          found := result_stage[0].fresh;
        else
          found := compare_stage[l].fresh;
        end;
        assert found "compare saw a value other than the serial model's";
      end;

      writes := (l = 0 & w0) | (l = 1 & w1);
      wrote[l] := writes;
      if writes then
        make_stale(compare_stage[l].index);
        if TRACK_DATA = 1 then
          if pair then
            result[0] := false;
          end;
          result[l] := true;
        end;
      elsif TRACK_DATA = 1 then
        result[l] := found;
      end;

      if compare_stage[l].kind = K_RECORD then
        pushes := pushes + 1;
      end;
    end;
  end;

  -- read stage: the result two cycles ahead, else the predecessor's
  -- value at compare, else the bank
  for l: lane_t do
    next_compare[l] := read_stage[l];
    if read_stage[l].valid & TRACK_DATA = 1 then
      if FORWARD_AT_READ_REGISTER = 1 & result_stage[1].valid & result_stage[1].index = read_stage[l].index then
        next_compare[l].fresh := result_stage[1].fresh;
      elsif FORWARD_AT_READ_REGISTER = 1 & result_stage[0].valid & result_stage[0].index = read_stage[l].index then
        next_compare[l].fresh := result_stage[0].fresh;
      elsif (compare_stage[0].valid & compare_stage[0].index = read_stage[l].index)
            | (compare_stage[1].valid & compare_stage[1].index = read_stage[l].index) then
        undefine next_compare[l].fresh;
      end;
      if l = 1 & read_stage[0].valid & read_stage[0].index = read_stage[1].index then
        undefine next_compare[l].fresh;
      end;
    end;
  end;

  -- banks: the read wins the port over the write, the write over the drain
  for l: lane_t do
    next_read[l] := issue_stage[l];
  end;
  for c: bank_t do
    wv := write_valid(c);
    undefine wa;
    undefine wf;
    if wv then
      wa := addr_of(result_stage[write_lane(c)].index);
      if TRACK_DATA = 1 then
        wf := result_stage[write_lane(c)].fresh;
      end;
    end;
    rd := state_bank[c].read;
    free := free_entry(c);

    merge := false;
    undefine merge_entry;
    if wv then
      for e: entry_t do
        if state_bank[c].item[e].present then
          if state_bank[c].item[e].addr = wa then
            merge := true;
            merge_entry := e;
          end;
        end;
      end;
    end;
    through := wv & !rd;
    store := wv & !merge & rd;
    drain_now := false;
    if state_bank[c].drain & !rd & !wv then
      drain_now := state_bank[c].item[state_bank[c].drain_entry].dirty;
    end;
    if store then
      assert !state_bank[c].item[free].dirty "write into a full buffer";
    end;

    for e: entry_t do
      allocated[e] := store & free = e;
      written[e] := allocated[e];
      if merge then
        if merge_entry = e then written[e] := true; end;
      end;
      drained[e] := false;
      if drain_now then
        drained[e] := state_bank[c].drain_entry = e;
      end;
      offered[e] := state_bank[c].item[e].dirty & !drained[e];
    end;

    -- macro port
    if through then
      if TRACK_DATA = 1 then
        sram[index_of(c, wa)] := wf;
      end;
    elsif drain_now then
      if TRACK_DATA = 1 then
        sram[index_of(c, state_bank[c].drain_addr)] := state_bank[c].item[state_bank[c].drain_entry].fresh;
      end;
    end;

    -- the issue register's slots of this bank take the buffer as it stands
    -- after this edge, else the macro when it was read
    for l: lane_t do
      if issue_stage[l].valid & !skips_value(l) then
        if bank_of(issue_stage[l].index) = c then
          undefine next_read[l].fresh;
          hits := 0;
          for e: entry_t do
            if (allocated[e] & wa = addr_of(issue_stage[l].index))
               | (!allocated[e] & state_bank[c].item[e].present
                  & state_bank[c].item[e].addr = addr_of(issue_stage[l].index)) then
              hits := hits + 1;
              if TRACK_DATA = 1 & (READ_BUFFERED = 1 | !rd) then
                if written[e] then
                  next_read[l].fresh := wf;
                else
                  next_read[l].fresh := state_bank[c].item[e].fresh;
                end;
              end;
            end;
          end;
          assert hits <= 1 "address buffered twice";
          if rd & TRACK_DATA = 1 & (hits = 0 | READ_BUFFERED = 0) then
            next_read[l].fresh := sram[issue_stage[l].index];
          end;
        end;
      end;
    end;

    -- due write of the next cycle, from the read stage
    due := false;
    undefine due_addr;
    if read_stage[1].valid & bank_of(read_stage[1].index) = c then
      due := true;
      due_addr := addr_of(read_stage[1].index);
    elsif read_stage[0].valid & bank_of(read_stage[0].index) = c then
      due := true;
      due_addr := addr_of(read_stage[0].index);
    end;

    -- buffer and interface registers
    state_bank[c].drain := false;
    undefine state_bank[c].drain_entry;
    undefine state_bank[c].drain_addr;
    for e: entry_t do
      if offered[e] & !state_bank[c].drain then
        state_bank[c].drain := true;
        state_bank[c].drain_entry := e;
        state_bank[c].drain_addr := state_bank[c].item[e].addr;
      end;
    end;

    for e: entry_t do
      if written[e] then
        state_bank[c].item[e].dirty := !through & (MERGE_STAYS_DIRTY = 1 | allocated[e]);
        if TRACK_DATA = 1 then
          state_bank[c].item[e].fresh := wf;
        end;
      elsif drained[e] then
        state_bank[c].item[e].dirty := false;
      end;
      if allocated[e] then
        state_bank[c].item[e].present := true;
        state_bank[c].item[e].addr := wa;
      end;

      state_bank[c].due_match[e] := false;
      if due & state_bank[c].item[e].present then
        state_bank[c].due_match[e] := state_bank[c].item[e].addr = due_addr;
      end;
    end;
    state_bank[c].read := reads[c];
  end;

  -- compare results go to the result registers
  for l: lane_t do
    undefine next_result[l];
    next_result[l].valid := false;
    if compare_stage[l].valid then
      next_result[l].valid := true;
      next_result[l].kind := compare_stage[l].kind;
      next_result[l].index := compare_stage[l].index;
      next_result[l].wrote := wrote[l];
      if TRACK_DATA = 1 then
        next_result[l].fresh := result[l];
      end;
    end;
  end;

  -- the command is done when its result is registered
  if result_stage[0].valid then
    if result_stage[0].kind != K_RECORD then
      assert command.state = C_ISSUED "command result without a command";
      command.state := C_NONE;
      if CHECK_WAIT = 1 then
        host_gap := HOST_GAP;
      end;
      undefine command.index;
    end;
  end;

  for l: lane_t do
    result_stage[l] := next_result[l];
    compare_stage[l] := next_compare[l];
    read_stage[l] := next_read[l];
    issue_stage[l] := issue[l];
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
    undefine command.index;
  end;

  for c: bank_t do
    read_ok[c] := read_allowed(c);
  end;
end;

function swapped(x: index_t): index_t;
begin
  return 1 - x;
end;

procedure swap_slot(var s: slot_t);
begin
  if s.valid then
    s.index := swapped(s.index);
  end;
end;

-- the order of the search depends only on what is valid, which a swap keeps
function first_index(): 0..INDEXES;
begin
  for f: feed_t do
    if queue[f].count > 0 then
      return queue[f].index[0];
    end;
  end;
  if !isundefined(command.index) then
    return command.index;
  end;
  for l: lane_t do
    if issue_stage[l].valid then return issue_stage[l].index; end;
    if read_stage[l].valid then return read_stage[l].index; end;
    if compare_stage[l].valid then return compare_stage[l].index; end;
    if result_stage[l].valid then return result_stage[l].index; end;
  end;
  for b: bank_t do
    for e: entry_t do
      if state_bank[b].item[e].present then
        return state_bank[b].item[e].addr;
      end;
    end;
  end;
  return INDEXES;
end;

procedure canonicalize();
begin
  if CANONICAL_INDEXES = 1 & first_index() = 1 then
    for f: feed_t do
      for k: qslot_t do
        if k < queue[f].count then
          queue[f].index[k] := swapped(queue[f].index[k]);
        end;
      end;
    end;
    if !isundefined(command.index) then
      command.index := swapped(command.index);
    end;
    for l: lane_t do
      swap_slot(issue_stage[l]);
      swap_slot(read_stage[l]);
      swap_slot(compare_stage[l]);
      if result_stage[l].valid then
        result_stage[l].index := swapped(result_stage[l].index);
      end;
    end;
    for b: bank_t do
      for e: entry_t do
        if state_bank[b].item[e].present then
          state_bank[b].item[e].addr := swapped(state_bank[b].item[e].addr);
        end;
      end;
      if state_bank[b].drain then
        state_bank[b].drain_addr := swapped(state_bank[b].drain_addr);
      end;
    end;
  end;
end;

startstate
begin
  undefine queue;
  undefine command;
  for f: feed_t do
    queue[f].count := 0;
    waited[f] := false;
  end;
  for w: 0..2 do
    wait[w] := 0;
  end;
  command.state := C_NONE;
  for l: lane_t do
    empty_slot(issue_stage[l]);
    empty_slot(read_stage[l]);
    empty_slot(compare_stage[l]);
    undefine result_stage[l];
    result_stage[l].valid := false;
  end;
  undefine sram;
  if TRACK_DATA = 1 then
    for x: index_t do
      sram[x] := true;
    end;
  end;
  undefine state_bank;
  for b: bank_t do
    for e: entry_t do
      state_bank[b].item[e].present := false;
      state_bank[b].item[e].dirty := false;
      state_bank[b].due_match[e] := false;
    end;
    state_bank[b].read := false;
    state_bank[b].drain := false;
  end;
  out_count := 0;
  out_seen := 0;
  turn := 0;
  host_gap := 0;
  for b: bank_t do
    read_ok[b] := true;
  end;

  if CANONICAL_INDEXES = 1
     & (BANKS != 1 | ADDRS != 2 | INDEXES != 2 | SPLIT_FEEDS != 0
        | TRACK_DATA != 0 | FREE_ISSUE != 0) then
    error "index swap outside its scope";
  end;
end;

function free_stage(lane0: 0..INDEXES+1; lane1: 0..INDEXES): stage_t;
var
  st: stage_t;
begin
  for l: lane_t do
    empty_slot(st[l]);
  end;
  if lane0 = INDEXES + 1 then
    fill_slot(st[0], K_COMMAND, command.index);
  elsif lane0 > 0 then
    fill_slot(st[0], K_RECORD, lane0 - 1);
  end;
  if lane1 > 0 then
    fill_slot(st[1], K_RECORD, lane1 - 1);
  end;
  return st;
end;

-- the host, the book builder and the feeds act between clock edges
ruleset x: index_t do
  rule "host command"
    HOST_COMMANDS = 1 & command.state = C_NONE & host_gap = 0
  ==>
  begin
    command.state := C_PENDING;
    command.index := x;
    canonicalize();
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
    FREE_ISSUE = 0 & f < FEEDS & queue[f].count < QUEUE_DEPTH
    & (SPLIT_FEEDS = 0 | x = (f + 1) % INDEXES)
  ==>
  begin
    queue[f].index[queue[f].count] := x;
    queue[f].count := queue[f].count + 1;
    canonicalize();
  end;
endruleset;

-- any legal issue, records of any index; second marks a lane 1 record that
-- is the second entry of lane 0's feed, which always reads its bank
ruleset lane0: 0..INDEXES+1; lane1: 0..INDEXES; w0: boolean; w1: boolean; second: boolean do
  rule "clock, free issue"
    FREE_ISSUE = 1
    & (lane1 = 0 | lane0 > 0)
    & (!second | (lane1 > 0 & lane0 <= INDEXES & !ahead(lane1 - 1) & cached(lane1 - 1)))
    & (lane0 != INDEXES + 1 | command.state = C_PENDING)
    & (!w0 | compare_stage[0].valid)
    & (!w1 | compare_stage[1].valid)
    & legal(free_stage(lane0, lane1))
  ==>
  begin
    clock(free_stage(lane0, lane1), w0, w1, second);
  end;
endruleset;

-- entry queues and the pairing policy
ruleset w0: boolean; w1: boolean do
  rule "clock, queues"
    FREE_ISSUE = 0
    & (!w0 | compare_stage[0].valid)
    & (!w1 | compare_stage[1].valid)
  ==>
  var
    choice: choice_t;
    opt: option_t;
    p: source_t;
    q: source_t;
    issued: array [feed_t] of boolean;
    available: array [feed_t] of boolean;
    waiting: array [0..2] of boolean;
    room_limited: boolean;
    command_active: boolean;
  begin
    choice := pick_option();
    opt := choice.option;
    p := lane0_of(opt);
    q := lane1_of(opt);
    room_limited := OUT_DEPTH - out_count < records_in_flight() + 1;
    command_active := command.state != C_NONE;
    clock(option_stage(opt), w0, w1, opt = OPT_AA | opt = OPT_BB);

    for f: feed_t do
      issued[f] := false;
      available[f] := queue[f].count > 0;
    end;
    if p != SRC_NONE & p != SRC_CMD then
      issued[src_feed(p)] := true;
      pop_queue(src_feed(p));
    end;
    if q != SRC_NONE then
      issued[src_feed(q)] := true;
      pop_queue(src_feed(q));
    end;
    -- the mark of a passed head lasts until it issues
    if HOLD_PASSED_MARK = 1 then
      waited[0] := available[0] & !issued[0] & (issued[1] | waited[0]);
      waited[1] := available[1] & !issued[1] & (issued[0] | waited[1]);
    else
      waited[0] := available[0] & !issued[0] & issued[1];
      waited[1] := available[1] & !issued[1] & issued[0];
    end;

    -- progress: a feed head counts the cycles it waits with output room and
    -- no command about, a command every cycle it waits
    waiting[0] := available[0] & !issued[0];
    waiting[1] := available[1] & !issued[1];
    waiting[2] := command.state = C_PENDING;
    for w: 0..2 do
      if !waiting[w] | CHECK_WAIT = 0 then
        wait[w] := 0;
      elsif w = 2 | (!room_limited & !command_active) then
        assert wait[w] < WAIT_LIMIT "issue starved";
        wait[w] := wait[w] + 1;
      end;
    end;

    if choice.tie then
      if opt = OPT_CA | opt = OPT_AA | opt = OPT_A then
        turn := 1;
      else
        turn := 0;
      end;
    end;

    canonicalize();
  end;
endruleset;
