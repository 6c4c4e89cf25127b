Runs 130 to 138: the latency goal on every record, the table of rates, and the wait of a write to CMD
========================================================================================================

The layout, RTL and constraints are release 1.5's (run 117's routed DEF). These runs change what the
testbench measures and what the documents state.

Latency goal
------------

The ``latency`` run's ``FIGURE latency_cycles`` had covered messages that keep their template or change to
a one-group template, and printed the changes to two- and three-group templates without judging them. The
figure is now the largest latency of every record that the run measures, all six message kinds included.
Run 130 (``signoff run --only bench,goals``) reads it in the sign-off's own build of the testbench:

.. code-block:: text

   latency of messages that keep their template: at most 10 cycles
   latency of changes to one group: at most 12 cycles
   latency of changes to two groups: at most 15 cycles
   latency of messages after a change to two groups: at most 13 cycles
   latency of changes to three groups: at most 15 cycles
   latency of messages after a change to three groups: at most 14 cycles
   FIGURE latency_cycles 15
   fail bench_latency_cycles: 15 (at most 13) [open: ...]

The goal stands in ``signoff/pending``, so the whole sign-off ends in SIGNOFF OPEN and the block is not
signed off on it.

Run 134 tried a walker change in simulation only, with the project's simulator. A trace of seed 1's packet 364
(three messages, each changing to another three-group template, one 16-byte entry a group) shows the schema
port reading in every cycle from the beat that holds the first template ID (20 reads, 7 + 7 + 6) to the late
entry. Each message needs its template word, then word a of a group before its header can be taken and word b
before its entry issues. A record leaves 7 cycles after the walker takes its entry, so the packet cannot go
below 14 cycles on one port, and another packet of the same shape not below 15. Of the 58 records over 13
cycles at seed 1, 57 had no idle schema cycle between their packet's first read and their entry. Reading the
whole next template ahead therefore has no cycle to use. The change that was tried keeps the template before
in a second set of words, taken back without reads (8 of the 58 records were in packets that return to a
template), and reads word a of the next group ahead of word b of the group before, so that the next group
header goes with the last entry. It is kept as ``runs/40_walker_attempt.patch`` (the difference of
``rtl/msg_walker.sv`` from release 1.5, written by ``git diff``).

.. list-table::
   :header-rows: 1

   * - figure, seeds 1 / 2 / 3 / 4
     - release 1.5
     - run 134
   * - ``latency_cycles``, every record
     - 15 / 15 / 15 / 15
     - 15 / 15 / 15 / 15
   * - changes to two-group templates
     - 15 / 15 / 15 / 15
     - 13 / 14 / 14 / 14
   * - changes to three-group templates
     - 15 / 15 / 15 / 15
     - 15 / 15 / 15 / 15
   * - records over 13 cycles, four seeds
     - 240
     - 125
   * - ``feed_gbps``
     - 103.12
     - 103.12
   * - walker cells, feed A, at synthesis
     - 3,779 (1,087 flops)
     - 4,313 (1,276 flops)
   * - worst slack estimate at synthesis, before repair
     - -281 ps
     - -335 ps, now in the walker (``state`` to ``avail``)

All twelve bench runs passed at seeds 1 to 4 on the changed RTL, and ``make bench-rates`` in its separate-feed
form of the time found no layout worse. ``make prove-mutants`` failed on it (mutants 26 and 101 fail the
miter's induction, since the miter does not pair the second set of words), and ``make equiv-mutants-walker``
found mutant 26 not equivalent from registers without reset. The change misses the goal and was not taken.
Counting misses at seed 1 by the number of templates held in flops gives 1,089 of 1,696 messages with one,
433 with eight and 18 with twelve, so only a copy of every template removes the reads from the path.

Table of rates
--------------

The rates run now sends the A and B copies: the same 40 packets on both feeds, each record on one of 64
tracked instruments at random, eight to a bank, and every rate at seeds 1 to 8. The seed draws the
instruments, the field values, the group header formats of the run's own templates, each feed's idle phase
and feed B's start (0 to 63 cycles after A). A feed's loss is read from its ``ENTRIES`` counter against the
entries sent, because the other copy fills in at the ports, and a rate holds only where no seed dropped a
packet or lost an entry on either feed. Five layouts were added for shapes that the interface
specification's table named but the run did not send: ``nested_change_extract`` (the nested entries
extracted), ``empty_all`` (three empty groups), ``empty_one`` (one entry in one of three groups),
``empty_nested_one`` (three parents with one empty nested group each, no root block) and
``empty_nested_two`` (two empty nested groups each). ``make bench-rates-bad`` now also fails a table with a
seed's log missing, one where one seed of two drops, and one where a seed lost entries with ``DROPPED`` at 0.

Run 133 is ``make -j 6 bench-rates`` at commit 99b96b8: 1,824 rate runs and 32 after idle time in 3 min 56 s,
every run passing every check of the testbench.

.. code-block:: text

   layout                 n          Gb/s    seeds dropping above  DROPPED above, A/B  latency
   single                 8          91.68   8 of 8 at 93.77       2/2                 12
   single_change          1          51.58   4 of 8 at 68.76       5/5                 11
   two_change_1           1          51.58   8 of 8 at 68.76       37/20               11
   two_change_2           line rate  103.14  none higher                               14
   three_change_1         1          51.58   8 of 8 at 68.76       20/20               11
   three_change_2         line rate  103.14  none higher                               13
   empty_groups           1          51.58   8 of 8 at 68.76       40/40               14
   empty_all              none               8 of 8 at the lowest  40/40
   empty_one              none               8 of 8 at the lowest  40/40
   empty_nested           12         95.21   8 of 8 at 97.08       2/2                 12
   empty_nested_one       6          88.39   2 of 8 at 91.68       6/6                 12
   empty_nested_two       none               8 of 8 at the lowest  40/40
   dense                  line rate  103.14  none higher                               13
   book                   line rate  103.14  none higher                               11
   groups                 line rate  103.14  none higher                               12
   nested                 line rate  103.14  none higher                               11
   two_entry_change       line rate  103.14  none higher                               13
   nested_change          6          88.40   8 of 8 at 91.67       5/3                 15
   nested_change_extract  2          68.76   6 of 8 at 77.35       6/6                 14

The interface specification's table and the README's second table take these rows. Parents of three entries
with one empty nested group each hold 88.4 Gb/s, not the 95.2 Gb/s that run 122 gave for the same shape with a
4-byte root block. With the nested entries extracted, parents that change template hold 68.8 Gb/s against
88.4 Gb/s when they are not. The latencies now include the waits of the two copies' records for their common
bank, so they are not the latency rule's case without a bank conflict. The idle-feed table is unchanged (12,
15, 17 and 12 cycles at the third message). Not run: rates below an idle cycle after every beat, skews above
63 cycles, ``EXTRACTORS`` of 1 and 3, output back-pressure. At all but four points either every seed dropped
or none did.

Wait states of a write to CMD
-----------------------------

The interface gave eight to nine wait states for a write to ``CMD``. By the RTL the command waits as a
sequencer candidate only while its bank's ``read_ok`` is low, which needs a record's write due into a full
write buffer. Every record option is gated while the command waits, and the paired options need the command
accepted, so only the operations picked in the three cycles before it can hold it, and it waits at most three
``clk`` cycles. Output room and ``rec_ready`` do not hold it, and ``table_ready`` and the command-busy flag
cannot. The write spans 10 + S ``clk`` cycles from the first edge that samples the request to the acknowledge
toggle, which gives eight or nine wait states with no wait, nine or ten with two and ten with three, with
clean samples; the layout's crossing delays (about 0.17 ns each at SS) can make three cycles of wait take
eleven.

Run 131 is a directed test in a copy of the testbench, outside the repository and not kept: ten, 16, 24 or 40
instruments of one bank, or four with idle beats between packets, on both feeds at one beat a cycle with
entries of 8 bytes, ``rec_ready`` high, random or in bursts, and writes to ``CMD`` (opcodes 1, 2 and 3) between
packets. Over 350 seeds and 49,590 writes the wait was 8 (3,176), 9 (43,943) or 10 (2,471), with the command's
own wait at most three cycles and caused by ``read_ok`` every time. A copy of the sequencer that lets records
issue past a waiting command reached 55 wait states, so the test sees longer waits. In the runs with opcode 3
(clear flags) in traffic the reference model reported 616 errors on the recovery bit; the two that were traced
were the model's placement of a clear that no record matches, and the others were not traced.

Sign-off
--------

Run 132 is the whole sign-off at commit 0e2f05e (``signoff run signoff/mdd.toml -j 4``), before the
record was renewed: 29 passed, the goal open, and the record check failed on the one figure that moved.

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_latency_cycles: 15 (at most 13) [open: 15 cycles against at most 13: ...]
   FAIL  record       16 of 17 items passed, 0 s
           fail bench_latency_cycles: 15, recorded as 12 (within 0.24)
   SIGNOFF FAIL mdd (not signed off): 29 passed; failed: record; open: goals; not applicable: frozen, antenna, levels

Run 135 is ``make checks`` at commit d6119a0: every check passed and every bad input failed as it should,
``bench-rates-bad`` with its new cases included, in 711 s. Run 136 is the record run, ``make signoff-full
SIGNOFF_RECORD=1`` at the same commit, 3,269 s at -j 4:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_latency_cycles: 15 (at most 13) [open: 15 cycles against at most 13, at messages ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mdd (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

Of the recorded figures only ``bench_latency_cycles`` moved, from 12 to 15. Setup +169.5 ps at SS, hold
+40.1, +27.9 and +17.7 ps at SS, TT and FF, 97.04 mW, IR drop 1.19% and 0 router violations are release 1.5's.
The mutants check drew the same mutants as run 124 and caught 26 of 30 and 18 of 20 in control, against 26 and
19 there and 27 and 19 in run 132. The difference lies in the check's own proofs of equivalence, which decided
28, 102 and 110 in run 132, 102 and 110 in run 124, and 102 alone in run 136, so run 136's survivors are 3, 9, 26
and 28, and 101 and 110 in control.

Mutant 110 drops the short-template test of ``S_ENT`` (``!verified && template_short``) from the logic of
``parent_left_count_n`` alone. In that cycle the walker drops the packet, ``in_nested`` is 0 because a nested
walk needs a verified template, and ``parent_left_count`` is reloaded with ``in_nested`` before it is read
again, so the mutant cannot be seen. Run 137 gave it ``tests/mutants/mutant_110.patch``: ``make
equiv-mutant-walker MUTANT=110`` has no answer (the equivalence checker finds no relation for the register,
474 s), and ``make prove-mutants PROVE_MUTANTS=110`` proves it at the walker's ports by k-induction with the
miter's invariants, which ask ``parent_left_count`` to be equal only while ``in_nested`` is set (77 s).
``PROVE_MUTANTS`` now holds 26, 101 and 110, and ``make prove-mutants`` passes with them (244 s). In the
same run ``make equiv-mutant-walker MUTANT=28`` proved 28 equivalent again (109 s).

CI
--

Run 138 is ``.ci/run`` with an empty ``HOME`` in a clean clone of commit 7c061ce with an empty build folder:
synthesis, the sign-off command's lock, design, bench, coverage and mutants checks (SIGNOFF PARTIAL, 5 passed),
``check-scenarios``, ``layout-ci``, ``equiv``, the early sign-off and ``check-floorplan`` passed, ``ci: PASS``
in 12 min 12 s. CI does not run the goals check, so the open latency goal does not show there.
