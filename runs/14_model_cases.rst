Directed tests for the models' counterexamples
==============================================

The testbench's ``counterexamples`` test drives one scenario for each of the
eight model counterexamples that had no directed test. Six come from the
pipeline model and two from the protocol model. Every scenario is sent at the
ports on feed A, or on both feeds for the output queue, with instruments
installed for it alone. The reference model, the counter check and the
request check judge the records, as in every other test. Because the records
of one feed reach the sequencer one a cycle at line rate, the place of an
entry in its message sets its issue cycle, and a record reads its bank in the
cycle after issue and writes it four cycles after issue. The scenarios use
this to place two records of one index, or of one bank, a chosen number of
cycles apart.

Sign-off takes twelve bench runs at most and the bench already had twelve.
The bank run therefore names the test as a second one
(``+test=bank +then=counterexamples``), and ``+test=counterexamples`` runs it
alone. The test has no entry in ``tests/cases``, which indexes the cases of
the reference model only.

Scenarios and probes
--------------------

The sign-off bench may not reach inside the design, because it also runs on
the flat netlists. The probes that count each scenario in the design are
therefore bound into the RTL units only by ``make check-scenarios``, which
runs the test in the simulator and fails when any count of a scenario's own
part of the test is zero. In the sign-off bench the test notes that the
scenarios are not counted. The counts below come from run 26
(``make check-scenarios``, seed 1). Seeds 2 to 7 gave the same counts,
because the scenarios are set by the order of the entries and not by their
random fields.

.. list-table::
   :header-rows: 1
   :widths: 17 14 31 28 5 5

   * - counterexample
     - model run
     - event counted in the design
     - scenario
     - count
     - result
   * - ``write_meets_read``
     - ``pipeline_wrong_buffer_read``
     - a state bank stores a write in its buffer in the cycle in which it
       reads the same address
     - 32 new instruments, each sent twice with 1 to 4 records of other
       banks between
     - 9
     - pass
   * - ``merge_beside_read``
     - ``pipeline_wrong_merge``
     - a write merges into a clean buffer entry while its bank is read
     - x sent twice three apart, drained, sent again with y of the same bank
       2 to 4 records behind, then z twice and x
     - 36
     - pass
   * - ``due_write_after_evict``
     - ``pipeline_wrong_evict``
     - a store takes a clean entry of another address whose write is due in
       the next cycle
     - p buffered and drained, then w, p and z of the same bank, z read as
       the write of w arrives
     - 7
     - pass
   * - ``buffer_full_read_wait``
     - ``pipeline_wrong_wait``
     - a ready head waits because its bank refuses a read (cycles)
     - ten new addresses of one bank in a row, in banks 0, 3 and 6
     - 9
     - pass
   * - ``forward_two_ahead``
     - ``pipeline_old_forward``
     - a record takes the result of one two cycles ahead into its read
       register
     - an instrument three times, two and two or three records apart
     - 36
     - pass
   * - ``output_room_burst``
     - ``pipeline_old_room``
     - the output queue fills to its eighth entry (once a fill)
     - six bursts of 6 to 8 records on each feed while ``rec_ready`` is low
       for 60 to 110 cycles
     - 6
     - pass
   * - ``gap_during_recovery``
     - ``protocol_old_request``
     - a gap record finds the recovery bit of its entry set
     - two gaps of one instrument, adjacent and six records apart; the
       reference expects a request for each
     - 2
     - pass
   * - ``rq_dropped_after_clear``
     - ``protocol_old_resync``
     - a clear flags command ends on an instrument whose request the
       recovery queue dropped
     - fifteen gaps and then two gaps of x, so that the second request of x
       is dropped; x is cleared after its first request is popped
     - 1
     - pass

In ``rq_dropped_after_clear`` the test also checks that RQ_DROPPED moved by
one, that the clear returned the sequence number of the dropped gap as the
last one and that the recovery and gap bits of x are clear afterwards. The
rule of that counterexample belongs to the host, so the test shows only that
the block gives the host what the rule needs.

The existing runs
-----------------

The twelve runs of the sign-off bench, without the new test, were repeated
in the simulator with the probes bound. Seven of the eight events already
occurred in passing, but no test asserted any of them. The read wait occurred only in ``bank``, a full output queue only
once, in ``commands``, and ``rq_dropped_after_clear`` in no run.

.. list-table::
   :header-rows: 1

   * - run
     - write meets read
     - merge beside read
     - due write after evict
     - buffer full wait
     - forward two ahead
     - output room burst
     - gap in recovery
   * - ``workload``
     - 134
     - 858
     - 28
     - 0
     - 3,739
     - 0
     - 338
   * - ``latency``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``header_dense``
     - 119
     - 748
     - 23
     - 0
     - 1,537
     - 0
     - 0
   * - ``model_cases``
     - 31
     - 32
     - 4
     - 0
     - 182
     - 0
     - 9
   * - ``fields``
     - 19
     - 24
     - 3
     - 0
     - 41
     - 0
     - 0
   * - ``bank``
     - 34
     - 74
     - 19
     - 117
     - 10,621
     - 0
     - 5
   * - ``commands``
     - 28
     - 24
     - 1
     - 0
     - 168
     - 1
     - 21
   * - ``core_reset``
     - 24
     - 64
     - 5
     - 0
     - 568
     - 0
     - 0
   * - ``fabric_reset``
     - 10
     - 16
     - 0
     - 0
     - 538
     - 0
     - 161
   * - ``malformed``
     - 52
     - 72
     - 6
     - 0
     - 101
     - 0
     - 331
   * - ``backpressure``
     - 11
     - 140
     - 1
     - 0
     - 827
     - 0
     - 0
   * - ``mixed``
     - 68
     - 329
     - 8
     - 0
     - 2,388
     - 0
     - 122

The wrong rules in the RTL
--------------------------

Each wrong rule of the pipeline model and the request rule of the protocol
model were written into a copy of the RTL outside the repository, one at a
time, and every run was repeated on the copy in the simulator. The
``counterexamples`` test fails on each copy, always in the scenario of that
counterexample and for some copies in other scenarios too. The rule of ``protocol_old_resync`` is the host's and has no
RTL copy.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - model run
     - change in the RTL copy
     - ``counterexamples``
     - existing runs that fail
   * - ``pipeline_wrong_buffer_read``
     - the entry that a write takes in a read cycle is not matched by the
       read
     - fails, 31 errors in ``write_meets_read``
     - 11 (all but ``latency``)
   * - ``pipeline_wrong_merge``
     - every merge marks its entry clean
     - fails, 42 errors in ``merge_beside_read``
     - 10
   * - ``pipeline_wrong_evict``
     - the entry that a store can take counts as ready
     - fails, 16 errors in ``merge_beside_read`` and 9 in
       ``due_write_after_evict``
     - 9
   * - ``pipeline_wrong_wait``
     - no read wait (``read_ok`` held high)
     - fails on the state bank's buffer assertion in
       ``buffer_full_read_wait``
     - ``bank`` only
   * - ``pipeline_old_forward``
     - no result two cycles ahead in the read register
     - fails, 26 errors in ``forward_two_ahead``
     - 11 (all but ``latency``)
   * - ``pipeline_old_room``
     - issue takes the output room of the cycle before
     - fails, 43 errors in ``output_room_burst``
     - ``commands`` only
   * - ``protocol_old_request``
     - a gap queues a request only when the recovery bit was clear
     - fails in ``gap_during_recovery`` (four gap records, two requests)
       and in ``rq_dropped_after_clear``
     - 7

The error counts are the lines that the bench prints, which stop at 60 for
its own errors.

Bad inputs
----------

``make check-scenarios-bad`` runs the test with ``+scenario_off``, which
drives none of the scenarios. All eight probe checks fail ("the scenario
never happened in the design"), and the target passes only then. It is part
of ``make checks-bad``. Run without the probe file
(``make check-scenarios SCENARIO_PROBES=``), the test passes with its
scenarios not counted and ``make check-scenarios`` fails on the missing
counts.

Two more bad inputs were run on a copy of the testbench that is not
committed. With the two records of ``write_meets_read`` 6 to 9 records
apart instead of 2 to 5, its probe counted nothing and the test failed, so
the probe does not count a near miss. With the expectations of
``rq_dropped_after_clear`` changed (RQ_DROPPED moved by two, the last
sequence number one lower, the recovery and gap bits set) each of its three
checks failed, and with the sought request changed to one that never comes
the test failed on the missing request.

Sign-off bench
--------------

``signoff run signoff/mdd.toml --only design,bench -j 2`` passed with the
new test in the bank run (design 14 of 14 items, bench 16 of 16 items in
58 s). The bank run grew from 24,526 to 53,149 cycles and from 6,534 to
7,723 records, which adds about 6% to the cycles of all runs together.

A second run with the coverage and mutant checks
(``--only design,bench,coverage,mutants -j 2``) passed in 1,197 s with the
same figures as run 23:

.. list-table::
   :header-rows: 1

   * - check
     - run 23
     - run 26
   * - lines covered
     - 98.7%
     - 98.7% (1,370 of 1,388)
   * - branches covered
     - 97.9%
     - 97.9% (550 of 562)
   * - mutants caught, all
     - 26 of 30
     - 26 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20

The survivors are the same five (3, 9, 26, 28 and 109), so the new test
kills none of them.

Weaknesses
----------

- The probes run only in the simulator of ``make check-scenarios``. The
  sign-off bench runs the same stimulus in Verilator without them, so there
  a scenario that drifts away is not noticed.
- The counts depend on the walker issuing one entry a cycle. A change of the
  walker's pace can move records apart by a cycle, which
  ``make check-scenarios`` then reports as a missing scenario.
- The ``due_write_after_evict`` probe counts the take-over of the due
  write's entry at any buffer level, not only with the buffer full, which is
  where the model's wrong rule failed. The buffer of four entries was never
  full in that scenario.
- ``output_room_burst`` counts fills of the output queue and does not show
  that issue was held by exactly the room of the last edge.
- ``clear_flags_during_traffic`` still has no test of its own.
- The gate-level runs of sign-off were not run with the new test.

Commands
--------

::

  make check-scenarios
  make check-scenarios-bad
  signoff run signoff/mdd.toml --only design,bench -j 2 --out build/signoff-cex
  signoff run signoff/mdd.toml --only design,bench,coverage,mutants -j 2 --out build/signoff-cex-full

The logs are ``build/checks/scenarios/counterexamples.log``,
``build/checks/scenarios_bad/counterexamples.log`` and the bench logs of
each sign-off run in its ``bench`` folder.
