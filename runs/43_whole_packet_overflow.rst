Runs 157 to 163: a bench test of the walker's count for a packet that is whole as the walker takes it up
=========================================================================================================

The RTL, constraints and layout are release 1.5's (run 117's routed DEF). These runs add one test to the
bench and one fault to the sign-off file; nothing of the design changed.

Cause
-----

When the walker takes up a packet that has ended before it, or whose last beat arrives in that cycle, it
sets the empty bytes of that last beat (``next_tail`` in ``msg_walker``) into its count of the beats held
from its next unread byte, by which it drops a packet that falls eight beats behind. Deleting that
assignment passed every bench run: in the ``malformed`` and ``backpressure`` runs the walker never stood at
the drop point in such a packet with its last beat part-filled, so the count one beat short changed no output.

Changes
-------

- ``test_whole_overflow`` at the end of the ``backpressure`` run (also ``+test=whole_overflow`` alone). With
  the record port stalled, a packet of twenty 8-byte entries fills the output queue, the sequencer and the
  entry queue, so the walker holds at the first entry of the packet under test: one to eight 8-byte entries,
  three to six beats, the last beat holding one or nine bytes. A run of 12-byte unknown messages in the packet
  ahead keeps the walker behind. One to eight one-beat packets follow; then the port runs. The test expects
  the packet to be dropped, with no record and ``DROPPED`` counting it once, exactly when its second beat (which
  holds its first entry's first byte) and the eight beats after it are in, and delivered whole otherwise; every
  record must match an entry that was sent. Trials: 26 unknown messages ahead, every entry count and one to
  eight beats after, on both feeds (128); 8 to 18 messages ahead, every entry count, at the drop and one beat
  short of it, on feed A for even counts and B for odd (176).
- ``tests/faults/walker_next_tail.patch`` deletes the assignment, and ``signoff/mdd.toml`` lists it as a fault
  that the bench must catch.

Run 157: Verilator, copies of the tree outside the repository
---------------------------------------------------------------

Each copy was built with ``verilator --binary --timing`` from the design and bench files of ``design.json``
and run at ``+period_ns=1.241``, as the sign-off bench runs.

- The fault with the bench before the test: ``malformed`` and ``backpressure`` pass.
- The test on the RTL with a print of every take-up in a copy of the walker: in all 128 trials with 26 messages
  ahead the packet had ended before the walker took it up; in 44 of the 176 trials with 8 to 18 messages its
  last beat arrived in that cycle (4-beat packets at 8 to 10 messages, 5-beat at 11 to 14, 6-beat at 15 to 18;
  3-beat packets at none).
  The test passes, 87,268 cycles alone.
- The fault: ``whole_overflow`` fails with 727 errors, first a record of bytes that no packet holds (feed A,
  one entry, seven beats after), then the trial's cut count and ``DROPPED``.
- Zeroing only the arm for a last beat that arrives in the take-up cycle: with the 26-message trials alone all
  twelve runs passed, so the 8-to-18 trials were added; with them ``whole_overflow`` fails with 238 errors.

Run 158: the four-state simulator
---------------------------------

``+test=whole_overflow`` on the RTL passes (1.3 s); on the fault it fails with 1,295 errors, the first of them
the same record of bytes that no packet holds.

Run 159: the twelve bench runs at 9859a87
-----------------------------------------

Verilator, outside the sign-off command: every run passes; ``backpressure`` takes 114,310 cycles against
66,518, and the twelve runs 4.8 s in all. The fault and the zeroed arm each fail ``backpressure`` (727 and 238
errors).

Run 160: make build
-------------------

The checkout's new build folder: ``make build`` at 9859a87 in 8 min 28 s; ``7_eco.def`` SHA-256
``230dbb3c...``, run 117's.

Run 161: CI at 4726f1d
----------------------

``.ci/run`` with an empty HOME in a clean clone: ``ci: PASS`` in 827 s. The bench passes; coverage 98.995% of
lines and 98.759% of branches; mutants 26 of 30 and 19 of 20 in control, the same survivors as run 153.

Run 162: the whole sign-off at 4726f1d
--------------------------------------

``make signoff-full SIGNOFF_RECORD=1``, 4,184 s at -j 4: ``SIGNOFF OPEN mdd (not signed off): 29 passed; open:
goals; not applicable: frozen, antenna, levels, record``. Excerpts::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed, 804 s
    PASS  mutants      2 of 2 items passed, 4044 s
    PASS  faults       4 of 4 items passed, 123 s
    faults walker_next_tail pass caught by bench:run/test=backpressure: BENCH FAIL, after: ERROR [39755000]
      cycle 32034: feed 0: record matches no entry of the watched packets
    OPEN  goals        3 of 4 items passed
            fail bench_latency_cycles: 15 (at most 13)

Every figure written to ``runs/signoff.csv`` equals run 153's, so the file is unchanged: setup +169.5 ps at SS,
hold +40.1, +27.9 and +17.7 ps at SS, TT and FF, 97.04 mW, IR drop 1.19%. Mutants: 26 of 30, 19 of 20 in
control, 102 and 110 proved equivalent by the check, survivors 3, 9, 26, 28 and 101.

Run 163: make checks at 4726f1d
-------------------------------

In the repository's build, on run 117's layout: ``checks: PASS`` and ``checks-bad: PASS`` in 823 s. Its
``check-branches`` ran every bench run on the four-state simulator with the branch assertions bound, the new
test included, and each passed.

What the test does not show
---------------------------

- That the walker holds at the packet's first entry rests on twenty records filling the record path with the
  port stalled, which the RTL's queue depths give and the interface specification does not; every trial's
  records and drops agree with it.
- Which runs of short messages ahead reach the take-up cycle of a last beat was seen only with the print of run
  157, in a copy of the walker; the test cannot see it at the ports.
