# Model checking of the sequencer

Two Murphi models check the sequencer with Rumur: `protocol.m`, the feed,
instrument table and host protocol with one step per record or command,
and `pipeline.m`, the sequencer pipeline with one step per clock edge.
`make model` generates each verifier with two threads, compiles it with
`cc -O2 -mcx16` and runs it. Every run is at the
smallest size at which the requests meet, and every run finishes in under
five minutes. Each rule that the models forced is listed below with the
counterexample that showed it, and each counterexample has a directed test
name for the testbench. Some runs keep a replaced rule (a constant set to
0) and must stop on the error. These show that the checks fail on a bad
design.

The pipeline model describes the first sequencer scheme: four stages
(issue, SRAM read, read register, compare) and a write buffer in which
every address in flight holds a reservation from issue on. The sequencer
as built writes through to the SRAM, buffers only a write that meets a
read, and has no read register stage. That scheme is not model-checked
here, and rules 1, 2, 5 and 8 below do not carry over to it as written.
The hazards behind rules 3, 4, 6, 7 and 9 (a buffered entry that drains
in the cycle it is updated, two lanes on one address, a late room figure,
the command ahead of records, and the tie between the feeds) exist in
both schemes, and their directed tests apply to it.

## Results

Run times are wall-clock seconds on a shared machine with two threads.

| run | model and size | result | states | time, s |
|---|---|---|---|---|
| protocol_collide | 2 instruments on one table entry, 4 sequence numbers each, feeds 2 deep, request queue 1 | pass | 10,244,956 | 120 |
| protocol_split | 2 instruments on two entries, otherwise as above | pass | 2,708,774 | 37 |
| protocol_deep | 1 instrument, 5 sequence numbers, feeds 3 deep, request queue 2 | pass | 12,165 | 0 |
| protocol_old_request | request only when the recovery bit is clear | stops: no record lost unflagged | 600 | 0 |
| protocol_old_resync | host resynchronizes only instruments with the recovery bit set | stops: no record lost unflagged | 1,202 | 0 |
| protocol_old_clear | host clears flags by reading the entry and installing it back | stops: clear flags rolled the sequence back | 1,040 | 0 |
| pipeline_data | 2 banks of 2 addresses, buffer 1, any legal issue, values tracked | pass | 1,305,013 | 216 |
| pipeline_data_buffer2 | 1 bank of 2 addresses, buffer 2, otherwise as above | pass | 33,461 | 3 |
| pipeline_room | 2 banks of 1 address, output queue 8, any legal issue | pass | 438,753 | 32 |
| pipeline_progress | 1 bank of 2 addresses, queues 2 deep, output queue 4, pairing policy, bounded waits | pass | 3,892,128 | 104 |
| pipeline_old_drain | the drain may take an entry that is written in the same cycle (1 bank) | stops: compare saw a stale value | 9,117 | 0 |
| pipeline_old_forward | no forwarding into the read register | stops: read of an undefined value | 108,950 | 2 |
| pipeline_old_room | output room taken from the count one cycle late | stops: record into a full output queue | 964,386 | 35 |
| pipeline_old_close | a head that waits for a reservation does not close its bank | stops: issue starved | 2,696,917 | 41 |
| pipeline_old_ties | ties between the feeds always go to feed A | stops: issue starved | 1,908,344 | 70 |

The whole set takes about 14 minutes. With two threads the passing runs
explore the same states every time, while a run that stops can stop after
a different number of states and on a different trace of the same fault.

## Protocol model

The exchange publishes sequence numbers 1 to 4 for each instrument. Each
record goes out on feed A, feed B, both or neither, so loss on one feed,
loss on both (a gap), and the late copy from the other feed (a duplicate)
all occur. Each feed is a FIFO. The sequencer takes the head of either
feed in any order, one record at a time, and applies the classification
table of the specification. An instrument that is not installed, or whose
entry holds the other instrument's tag, is untracked. Recovery requests go
to a queue of one request, and a request that finds it full is dropped
and counted. Table commands (install, read, clear flags) travel to the
sequencer as messages through a one-place channel and are taken between
two records, so records move the entry while the host waits. A response
that the host does not wait for, or of another operation, is an error.

The host has its own view of each instrument: the sequence numbers that it
has received as tracked records, fetched for a recovery request, or
covered by a snapshot. It installs an instrument that is not tracked with
the highest number it has, pops a request, fetches its range and clears
the instrument's flags, and watches RQ_DROPPED. When RQ_DROPPED has moved it
reads every instrument and, for those it must resynchronize, clears the
flags and fetches everything up to the last sequence number that the clear
returned.

Checks:

- no record is delivered twice as in order or gap, and none is delivered
  after the host already has it from a request or a snapshot;
- no record is lost unflagged: whenever the feeds, the request queue and
  the host are idle and RQ_DROPPED has not moved, the host has every
  sequence number up to the last of each tracked instrument;
- every gap gives a request or a counted drop (by the rule above, since a
  gap that gives neither loses its range);
- the last sequence number of a tracked instrument never moves back between
  installs, and clear flags never rolls it back;
- every state can reach the idle state (a liveness property).

Left out: sequence numbers are compared as integers, so the 65535-number
duplicate window, the wrap at 2^32 and large jumps back are not in the
model. Those are directed cases. Parity errors and the recovery queue's
depth of 16 are left out.

## Pipeline model

The model follows the stages issue, SRAM read, read register and compare
for both lanes. A stored table entry is reduced to one bit, fresh or
stale: every write at compare marks every other copy of that index stale
(the SRAM word, a buffered entry, a read register, the forwarding
register), so a compare that uses a stale copy has missed an update. The
pipeline is in order, so the order of compare is the serial order, and the
check compares each record's value with the serial model's. Whether a
record or a clear flags command writes is chosen freely at compare. Host
commands, arrivals into the entry queues and the book builder taking
records act between clock edges.

The data runs leave the entry queues out and take any issue that the
rules allow each cycle (one record, two records, the command, or the
command and a record). That covers every queue content and every pairing
policy. The progress run has the queues and the pairing policy and does
not track values.

Checks:

- data: every compare sees the serial model's value (the fresh bit), and
  no compare reads a value that was never captured;
- ownership: one buffer write per bank and cycle after merging, never two
  addresses of one bank in one cycle, never a read of the macro and a
  drain in one cycle;
- no write into a full buffer;
- no record into a full output queue;
- order: per-feed order and command order hold by construction in the model
  (heads leave in order, lane 0 before lane 1, one command at a time and
  ahead of every record), so they are checked only through the data check;
- progress, which stands for deadlock freedom: a feed head never waits more
  than 11 cycles in which the output queue has room and no command is
  about, and a pending command never waits more than 11 cycles. The longest
  wait in the checked design is 10 such cycles (the run fails with a limit
  of 9 and passes with 10). A stalled book builder or a stream of commands
  can hold a record back for longer, which is expected.

The sizes are scaled down. A bank has two addresses, so a buffer of four
could never fill, and the buffer is one entry. The second data run has a
buffer of two on a single bank, which checks the drain order and merging
with two entries.
The output queue is eight in the data and room runs and four in the
progress run. The progress run has a single bank, because two banks with
queues, the policy and the wait counters did not finish in five minutes
(more than 23 million states). The room run has two banks of one address.
A data run with a buffer of two on two banks did not finish in five
minutes either and is not part of `make model`.
A host command can follow the last one 8 cycles after its result at the
earliest, because every command is an AHB write that crosses into clk and
back. Left out: the post-reset sweep, parity, the classification itself
(only write or no write), record contents, and the output queue's bypass
and port registers (only its count is kept).

## Rules the models forced

These are the rules that the checked design follows. The sequencer must
keep to them or to a rule that is shown to be equivalent.

1. Forwarding. A slot whose index matches a slot issued one or two cycles
   earlier, or lane 0 of its own cycle, does not read the bank. Its value
   comes, youngest first, from lane 0 of its own compare cycle, from the
   compare of the cycle before (lane 1 ahead of lane 0), or from the
   compare two cycles before, which the read register takes instead of the
   SRAM data. A slot three or more cycles behind a write finds the value in
   the write buffer.
2. A slot whose address is in the write buffer takes the buffered value and
   does not read the macro, so the bank can drain in that cycle.
3. A bank drains its oldest entry in a cycle in which no slot reads the
   macro, but never the entry whose address the compare writes in the same
   cycle; it takes the next oldest or none.
4. When both lanes write one address, one buffer write is made, with lane
   1's value.
5. An address holds a reservation while it is buffered or while a slot in
   flight may write it (a record, an install or a clear flags; a read
   command holds none). A slot that needs a new address waits while its
   bank has as many reserved addresses as buffer entries, and a drain in
   the same cycle is not counted. Lane 1 of a pair on one index shares lane
   0's reservation, except behind a read command.
6. The output room that issue uses is the free count after the last edge.
7. A pending command takes lane 0 and every record waits behind it. Lane 1
   can carry a record of the same index or of another bank. The command
   needs no output room but needs its reservation.
8. A feed head that waits for a reservation closes its bank to the other
   feed's records until it has issued.
9. When the two heads cannot issue together, the feeds take turns, and the
   feed whose turn it is issues its first two records, or its head alone.
   A pair of one feed must never win over the other feed's single record
   every cycle.

## Counterexamples and directed tests

| found by | what happened | rule | directed test |
|---|---|---|---|
| protocol_old_request | Feed B lost record 1 and both feeds lost record 3. Record 2 on B raised a request for 1 and set the recovery bit. Record 4 found the bit set and raised no request. The host fetched record 1 and cleared the flags, and record 3 was never asked for. | every gap queues a request whatever the recovery bit holds | gap_during_recovery |
| protocol_old_resync | Both feeds lost records 1 and 3. With a request queue of one, the request of record 2 was queued and the request of record 4 was dropped and counted. The host handled the first, cleared the flags, then saw RQ_DROPPED move and read the entry. The recovery bit was clear, so it skipped the instrument and record 3 was lost. | when RQ_DROPPED has moved, the host resynchronizes every instrument whose recovery bit is set and every instrument whose flags it cleared since it last read RQ_DROPPED unchanged | rq_dropped_after_clear |
| protocol_old_clear | Record 3 raised a request. The host read the entry (last 3) to clear its flags, record 4 moved last to 4, and the host wrote last 3 back. A late copy of record 4 from feed A would then be delivered twice. | clear flags is a command on the current value | clear_flags_during_traffic |
| pipeline_old_drain | Two records of one instrument wrote in consecutive compare cycles with their bank idle. The first write was buffered. In the next cycle the bank drained that entry while the second write merged into it, so the SRAM kept the first value and the buffer lost the second. A record three cycles later read the SRAM and saw the older value. | rule 3 | merge_during_drain |
| pipeline_old_forward | A record issued two cycles after a record of the same index did not read the bank, and no value reached its read register. | rule 1 | forward_two_ahead |
| pipeline_old_room | With a room figure one cycle late, issue counted room that the last compare had filled, and two records entered a full output queue while rec_ready was low. | rule 6 | output_room_burst |
| pipeline_old_close | Feed A issued a record of one address every three cycles, so that address always held the bank's only reservation, and feed B's head, which needed the other address, never found one free. | rule 8 | bank_hog_other_feed |
| pipeline_old_ties | Both heads needed a reservation in one bank. Each time the entry came free the tie went to feed A, and feed A always had a new record, so feed B's head waited without end. | rule 9 | tie_alternation |
| pipeline_progress, first policy | Pairs of one feed ranked above a single record of the other. Feed A had two records of the bank each cycle and feed B had one, so B's head waited without end. | rule 9 | pair_versus_single |
| pipeline_progress, first host | The host was allowed a new command in the cycle after each result. Commands back to back held the only buffer entry and kept the records of the other address out. | commands are at least 8 cycles apart, which the AHB crossing gives | none (a limit of the host interface) |

## Decisions for the specification

- Untracked records are delivered from both feeds, so the statement that
  duplicates are never delivered holds only for tracked instruments. The
  specification should say that an untracked instrument's A and B copies
  are both delivered, with class untracked.
- The host rule for RQ_DROPPED needs the second half of the rule in the
  table above: an instrument whose flags the host cleared after the drop
  has its recovery bit clear and must be resynchronized too. A host that
  reads RQ_DROPPED after each clear flags command, and resynchronizes the
  instrument it cleared when the counter moved, meets the rule.
- A command can wait for a buffer reservation of its bank, a few cycles at
  most, but never for output room.
- The fairness rules 8 and 9 bound a head's wait while the output queue has
  room and no command is about; a bank that the other feed keeps busy no
  longer starves a feed.
