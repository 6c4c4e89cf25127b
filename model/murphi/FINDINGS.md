# Model checking of the sequencer

Two Murphi models check the sequencer with Rumur: `protocol.m`, the feed,
instrument table and host protocol with one step per record or command,
and `pipeline.m`, the sequencer pipeline with one step per clock edge.
`make model` generates each verifier with two threads, compiles it with
`cc -O2 -mcx16` and runs it. Every run is at the
smallest size at which the requests meet, and every run finishes in under
five minutes. Some runs keep a replaced rule (a constant set to 0) and
must stop on the error. These show that the checks fail on a bad design.

This file covers the protocol model. The pipeline model checks the
write-through state banks of the sequencer as built; its runs, sizes,
rules and counterexamples are in the model README, section Pipeline
model, and in the specification, section Pipeline model check. An earlier
version of it checked the first scheme, with buffer reservations, which
the sequencer no longer has.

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

The protocol runs take about three minutes. With two threads the passing runs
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

## Counterexamples and directed tests

| found by | what happened | rule | directed test |
|---|---|---|---|
| protocol_old_request | Feed B lost record 1 and both feeds lost record 3. Record 2 on B raised a request for 1 and set the recovery bit. Record 4 found the bit set and raised no request. The host fetched record 1 and cleared the flags, and record 3 was never asked for. | every gap queues a request whatever the recovery bit holds | gap_during_recovery |
| protocol_old_resync | Both feeds lost records 1 and 3. With a request queue of one, the request of record 2 was queued and the request of record 4 was dropped and counted. The host handled the first, cleared the flags, then saw RQ_DROPPED move and read the entry. The recovery bit was clear, so it skipped the instrument and record 3 was lost. | when RQ_DROPPED has moved, the host resynchronizes every instrument whose recovery bit is set and every instrument whose flags it cleared since it last read RQ_DROPPED unchanged | rq_dropped_after_clear |
| protocol_old_clear | Record 3 raised a request. The host read the entry (last 3) to clear its flags, record 4 moved last to 4, and the host wrote last 3 back. A late copy of record 4 from feed A would then be delivered twice. | clear flags is a command on the current value | clear_flags_during_traffic |

The first two are scenarios of the testbench's `counterexamples` test.
`gap_during_recovery` sends two gaps of one instrument, adjacent and six
records apart, and the reference model expects a request for each.
`rq_dropped_after_clear` fills the recovery queue so that the second
request of one instrument is dropped, clears the instrument's flags after
its first request, and checks that RQ_DROPPED has moved by one, that the
clear returned the last sequence number of the dropped gap and that the
recovery bit is clear. The rule itself belongs to the host, so the test
shows only that the block gives the host what the rule needs.
`clear_flags_during_traffic` has no test of its own and is exercised by the
`commands` run.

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
