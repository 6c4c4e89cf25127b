-- feed, instrument table and host protocol of the sequencer

const
  INSTRUMENTS: 2;
  SEQS: 4;
  TABLE_SIZE: 1;
  FEED_DEPTH: 2;
  QUEUE_DEPTH: 1;

  -- 1 as specified, 0 for the rules that were replaced
  REQUEST_EVERY_GAP: 1;
  RESYNC_CLEARED: 1;
  CLEAR_BY_COMMAND: 1;

type
  inst_t: 1..INSTRUMENTS;
  seq_t: 0..SEQS;
  pos_t: 1..SEQS;
  feed_t: 0..1;
  index_t: 0..TABLE_SIZE-1;
  slot_t: 0..FEED_DEPTH-1;
  qslot_t: 0..QUEUE_DEPTH-1;

  record_t: record
    inst: inst_t;
    seq: pos_t;
  end;

  fifo_t: record
    count: 0..FEED_DEPTH;
    item: array [slot_t] of record_t;
  end;

  entry_t: record
    valid: boolean;
    tag: inst_t;
    last: seq_t;
    gap: boolean;
    recovery: boolean;
  end;

  request_t: record
    inst: inst_t;
    expected: pos_t;
    received: pos_t;
  end;

  op_t: enum { OP_INSTALL, OP_READ, OP_CLEAR };

  command_t: record
    full: boolean;
    op: op_t;
    inst: inst_t;
    seq: seq_t;
  end;

  response_t: record
    full: boolean;
    op: op_t;
    before: entry_t;
  end;

  host_t: enum {
    HOST_IDLE,
    HOST_INSTALL,
    HOST_CLEAR,
    HOST_CLEAR_READ,
    HOST_CLEAR_WRITE,
    HOST_RESYNC_READ,
    HOST_RESYNC_CLEAR
  };

var
  published: array [inst_t] of seq_t;
  feed: array [feed_t] of fifo_t;
  table: array [index_t] of entry_t;
  queue: record
    count: 0..QUEUE_DEPTH;
    item: array [qslot_t] of request_t;
  end;
  command: command_t;
  response: response_t;

  -- host view
  host: host_t;
  host_inst: inst_t;
  host_seq: seq_t;
  dropped: boolean;
  cleared: array [inst_t] of boolean;
  known: array [inst_t] of array [pos_t] of boolean;

  -- highest last sequence since the instrument was installed
  floor: array [inst_t] of seq_t;

function index(i: inst_t): index_t;
begin
  return (i - 1) % TABLE_SIZE;
end;

function tracked(i: inst_t): boolean;
begin
  return table[index(i)].valid & table[index(i)].tag = i;
end;

function highest_known(i: inst_t): seq_t;
var
  h: seq_t;
begin
  h := 0;
  for s: pos_t do
    if known[i][s] then
      h := s;
    end;
  end;
  return h;
end;

procedure recover(i: inst_t; first: seq_t; last: seq_t);
begin
  for s: pos_t do
    if s >= first & s <= last then
      known[i][s] := true;
    end;
  end;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.tag;
  undefine e.last;
  undefine e.gap;
  undefine e.recovery;
end;

procedure pop_feed(f: feed_t);
begin
  for k: slot_t do
    if k < FEED_DEPTH - 1 then
      feed[f].item[k] := feed[f].item[k + 1];
    end;
  end;
  undefine feed[f].item[FEED_DEPTH - 1];
  feed[f].count := feed[f].count - 1;
end;

procedure push_feed(f: feed_t; i: inst_t; s: pos_t);
begin
  feed[f].item[feed[f].count].inst := i;
  feed[f].item[feed[f].count].seq := s;
  feed[f].count := feed[f].count + 1;
end;

procedure send(op: op_t; i: inst_t; s: seq_t);
begin
  assert !command.full "command sent while one is pending";
  command.full := true;
  command.op := op;
  command.inst := i;
  command.seq := s;
end;

procedure take_response(op: op_t);
begin
  if !response.full | response.op != op then
    error "host got a response that it does not expect";
  end;
  response.full := false;
  undefine response.op;
  undefine response.before;
end;

procedure finish_host();
begin
  host := HOST_IDLE;
  undefine host_inst;
  undefine host_seq;
end;

startstate
begin
  undefine feed;
  undefine queue;
  undefine command;
  undefine response;
  for f: feed_t do
    feed[f].count := 0;
  end;
  queue.count := 0;
  command.full := false;
  response.full := false;
  for x: index_t do
    clear_entry(table[x]);
  end;
  for i: inst_t do
    published[i] := 0;
    cleared[i] := false;
    floor[i] := 0;
    for s: pos_t do
      known[i][s] := false;
    end;
    if !table[index(i)].valid then
      table[index(i)].valid := true;
      table[index(i)].tag := i;
      table[index(i)].last := 0;
      table[index(i)].gap := false;
      table[index(i)].recovery := false;
    end;
  end;
  dropped := false;
  host := HOST_IDLE;
  undefine host_inst;
  undefine host_seq;
end;

-- exchange: each record goes out on A, B, both or neither
ruleset i: inst_t; copies: 0..3 do
  rule "publish"
    published[i] < SEQS
    & ((copies != 1 & copies != 3) | feed[0].count < FEED_DEPTH)
    & ((copies != 2 & copies != 3) | feed[1].count < FEED_DEPTH)
  ==>
  begin
    published[i] := published[i] + 1;
    if copies = 1 | copies = 3 then
      push_feed(0, i, published[i]);
    end;
    if copies = 2 | copies = 3 then
      push_feed(1, i, published[i]);
    end;
  end;
endruleset;

-- sequencer, one record at a time
ruleset f: feed_t do
  rule "record"
    feed[f].count > 0
  ==>
  var
    r: record_t;
    x: index_t;
  begin
    r := feed[f].item[0];
    pop_feed(f);
    x := index(r.inst);

    if !tracked(r.inst) then
      -- untracked: delivered, no state change

    elsif r.seq = table[x].last + 1 then
      assert !known[r.inst][r.seq] "tracked record delivered twice";
      known[r.inst][r.seq] := true;
      table[x].last := r.seq;

    elsif r.seq <= table[x].last then
      -- duplicate: dropped

    else
      assert !known[r.inst][r.seq] "tracked record delivered twice";
      known[r.inst][r.seq] := true;
      if REQUEST_EVERY_GAP = 1 | !table[x].recovery then
        if queue.count < QUEUE_DEPTH then
          queue.item[queue.count].inst := r.inst;
          queue.item[queue.count].expected := table[x].last + 1;
          queue.item[queue.count].received := r.seq;
          queue.count := queue.count + 1;
        else
          dropped := true;
        end;
      end;
      table[x].last := r.seq;
      table[x].gap := true;
      table[x].recovery := true;
    end;

    if tracked(r.inst) then
      assert table[x].last >= floor[r.inst] "last sequence moved back";
      floor[r.inst] := table[x].last;
    end;
  end;
endruleset;

-- sequencer, one table command between records
rule "command"
  command.full & !response.full
==>
var
  x: index_t;
begin
  x := index(command.inst);
  response.full := true;
  response.op := command.op;
  response.before := table[x];

  switch command.op
  case OP_INSTALL:
    table[x].valid := true;
    table[x].tag := command.inst;
    table[x].last := command.seq;
    table[x].gap := false;
    table[x].recovery := false;
    floor[command.inst] := command.seq;

  case OP_READ:

  case OP_CLEAR:
    if tracked(command.inst) then
      table[x].gap := false;
      table[x].recovery := false;
    end;
  end;

  command.full := false;
  undefine command.op;
  undefine command.inst;
  undefine command.seq;
end;

-- host installs an instrument from its own snapshot
ruleset i: inst_t do
  rule "install"
    host = HOST_IDLE & !tracked(i)
  ==>
  begin
    host_seq := highest_known(i);
    recover(i, 1, host_seq);
    host_inst := i;
    host := HOST_INSTALL;
    send(OP_INSTALL, i, host_seq);
  end;
endruleset;

rule "install done"
  host = HOST_INSTALL & response.full
==>
begin
  take_response(OP_INSTALL);
  cleared[host_inst] := false;
  finish_host();
end;

-- host takes a recovery request and fetches its range
rule "pop request"
  host = HOST_IDLE & queue.count > 0
==>
var
  r: request_t;
begin
  r := queue.item[0];
  for k: qslot_t do
    if k < QUEUE_DEPTH - 1 then
      queue.item[k] := queue.item[k + 1];
    end;
  end;
  undefine queue.item[QUEUE_DEPTH - 1];
  queue.count := queue.count - 1;

  assert r.expected < r.received & r.received <= published[r.inst] "malformed recovery request";
  recover(r.inst, r.expected, r.received - 1);
  host_inst := r.inst;
  if CLEAR_BY_COMMAND = 1 then
    host := HOST_CLEAR;
    send(OP_CLEAR, r.inst, 0);
  else
    host := HOST_CLEAR_READ;
    send(OP_READ, r.inst, 0);
  end;
end;

rule "clear done"
  host = HOST_CLEAR & response.full
==>
begin
  take_response(OP_CLEAR);
  cleared[host_inst] := true;
  finish_host();
end;

-- the replaced way to clear flags: read the entry, write it back
rule "clear read done"
  host = HOST_CLEAR_READ & response.full
==>
var
  e: entry_t;
begin
  e := response.before;
  take_response(OP_READ);
  if e.valid & e.tag = host_inst then
    host_seq := e.last;
    host := HOST_CLEAR_WRITE;
    send(OP_INSTALL, host_inst, host_seq);
  else
    finish_host();
  end;
end;

rule "clear write done"
  host = HOST_CLEAR_WRITE & response.full
==>
var
  e: entry_t;
begin
  e := response.before;
  take_response(OP_INSTALL);
  assert !e.valid | e.tag != host_inst | e.last <= host_seq "clear flags rolled the sequence back";
  cleared[host_inst] := true;
  finish_host();
end;

-- host reads RQ_DROPPED: unchanged, so earlier clears hid no drop
rule "drops unchanged"
  host = HOST_IDLE & !dropped & exists i: inst_t do cleared[i] endexists
==>
begin
  for i: inst_t do
    cleared[i] := false;
  end;
end;

-- host reads RQ_DROPPED: moved, so resynchronize
rule "resync start"
  host = HOST_IDLE & dropped
==>
begin
  dropped := false;
  host_inst := 1;
  host := HOST_RESYNC_READ;
  send(OP_READ, 1, 0);
end;

procedure resync_next();
begin
  if host_inst < INSTRUMENTS then
    host_inst := host_inst + 1;
    host := HOST_RESYNC_READ;
    send(OP_READ, host_inst, 0);
  else
    for i: inst_t do
      cleared[i] := false;
    end;
    finish_host();
  end;
end;

rule "resync read done"
  host = HOST_RESYNC_READ & response.full
==>
var
  e: entry_t;
begin
  e := response.before;
  take_response(OP_READ);
  if e.valid & e.tag = host_inst & (e.recovery | (RESYNC_CLEARED = 1 & cleared[host_inst])) then
    host := HOST_RESYNC_CLEAR;
    send(OP_CLEAR, host_inst, 0);
  else
    resync_next();
  end;
end;

rule "resync clear done"
  host = HOST_RESYNC_CLEAR & response.full
==>
var
  e: entry_t;
begin
  e := response.before;
  take_response(OP_CLEAR);
  if e.valid & e.tag = host_inst then
    recover(host_inst, 1, e.last);
  end;
  resync_next();
end;

invariant "no record lost unflagged"
  (feed[0].count = 0 & feed[1].count = 0 & queue.count = 0 & !dropped
   & host = HOST_IDLE & !command.full & !response.full)
  ->
  forall i: inst_t do
    tracked(i) ->
    forall s: pos_t do
      s <= table[index(i)].last -> known[i][s]
    endforall
  endforall;

liveness "everything drains"
  feed[0].count = 0 & feed[1].count = 0 & queue.count = 0 & !dropped
  & host = HOST_IDLE & !command.full & !response.full;
