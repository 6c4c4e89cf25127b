Mutant survivors of run 18
==========================

The mutants check was repeated alone with ``signoff run signoff/mdd.toml --only mutants -j 3 --out
build/signoff-mut`` on commit 6354548. It took 734 s, drew the same mutants as run 18 and gave the same
verdicts (PASS, 26 of 30 and 19 of 20). Its ``mutants/mutants.csv`` names each mutant's change, so the draw
could be recovered. This record covers the five survivors and mutant 19.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - effect with two extractors a feed
     - state
   * - 3 (all)
     - ``rtl/entry_queue.sv`` line 32, bit 1 of ``position`` stuck at 1 in ``position - 5'(STORE)`` of
       ``u_queue_b.g_store[11].offset``
     - The offset rises by 2 only where it is already 2 or more (write pointer 0, 1, 4, 5, 8 or 9). A slot is
       written only for an offset below the push count, which is at most 2, so no write changes.
     - argued from the RTL, not proved
   * - 9 (all)
     - ``rtl/rec_out.sv`` line 27, bit 0 of ``position`` stuck at 1 in ``position >= 5'(DEPTH)`` of
       ``u_rec_out.g_queue[1].offset``
     - The compare with 8 reads bits 4 and 3 alone, so bit 0 never changes it, at any write pointer.
     - argued from the RTL, not proved
   * - 26 (all)
     - ``rtl/msg_walker.sv`` line 683, ``!length_ok || empty_short`` stuck at 0 in the logic of
       ``u_feed_b.u_walker.take_header``
     - A group that is dropped for a short block length can also take the next group header. The drop still
       wins the state, but the cursor, the current group registers and ``top_nested_raw`` are loaded. These
       are set again before the next message uses them, unless the issue registers, which load in every cycle,
       carry them to an output while no record is valid.
     - open; not killed and not proved
   * - 28 (all)
     - ``rtl/msg_walker.sv`` line 567, the ``verdict_wait`` arm never taken in the logic of
       ``u_feed_a.u_walker.in_nested_n``
     - ``verdict_wait`` is set only from ``S_ROOT``, where ``in_nested`` is 0, and clears on leaving
       ``S_MSG``, so ``in_nested`` is 0 whenever the arm would hold it.
     - argued from the RTL, not proved
   * - 109 (control)
     - ``rtl/msg_walker.sv`` line 678, ``!verified && template_short`` stuck at 0 in the logic of
       ``u_feed_a.u_walker.parent_left_count_n``
     - ``parent_left_count`` can be loaded on a dropped message, but only while ``verified`` is 0, where
       ``in_nested`` is also 0. It is read only with ``in_nested`` at 1, which is set together with a new
       count, so the wrong count is never read.
     - argued from the RTL, not proved

No equivalence run was made for any of the five, and no bench test kills one, for lack of time. Mutants 3
and 9 change combinational logic alone, so a register-matched equivalence run of the mutated RTL against the
RTL should decide them. Mutants 28 and 109 need an invariant across cycles (``verdict_wait`` or ``verified`` at
0 implies ``in_nested`` at 0), so a run without it may end undecided. Mutant 26 first needs a look at whether
the issue registers reach ``rec_data`` while ``rec_valid`` is 0. Until then all five stay survivors.

Mutant 19
---------

Mutant 19 holds ``overflow`` at 0 in ``root_lost`` of ``u_feed_b.u_walker`` (``rtl/msg_walker.sv`` line 260),
so a message whose group header lay in the overwritten start beat is parsed instead of dropped. The
``malformed`` run catches it with the loop "group header in a lost beat", whose packets differ in the number
``k`` of 12-byte unknown messages (12 to 31). The walker takes one message a cycle, so each 12-byte message
adds 4 bytes of lag. A probe of ``state``, ``lead`` and ``overflow`` in a scratch copy of the testbench (not
committed) showed three cases:

.. list-table::
   :header-rows: 1

   * - k
     - lead at the last message's root
     - outcome
   * - 12 to 18
     - 8 beats, no overflow
     - the header is read intact and the last six bytes drop the packet on both designs
   * - 19 to 22
     - 9 beats
     - ``root_lost`` drops the packet; the mutant parses two entries from the lost beat
   * - 23 to 31
     - overflow rises among the 12-byte messages
     - a 12-byte message that starts in the first four bytes of a beat lies in one beat and drops under
       overflow (``end_lost``), one message in four, before the last message

The test therefore hit only where ``k`` alone happened to give a lag of exactly nine beats at the last message.
A second loop in ``walker_limits`` now keeps the lag apart from the length. Each packet holds a prefix of 0 to
19 unknown messages of 16 bytes, which the walker takes at line rate without changing its lag, then 19, 20, 21
or 22 messages of 12 bytes, and the same tail as before. Every prefix is sent with all four lag counts, on both
feeds, with a settle and a counter check after each prefix.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - result
   * - ``+test=malformed``
     - RTL, commit a5ef83b
     - BENCH PASS, 0 errors, 7,044 records, cycle 70,569, 1.1 s
   * - ``+test=malformed +signoff_mutant=19``
     - mutant bench of the draw
     - BENCH FAIL, 210 reference errors, counter errors on feed 1 at all 20 prefixes (0 to 304 bytes)

A line of the mutant's log::

    ERROR reference, cycle 55423: group header in a lost beat, feed 1, 0 bytes of prefix: counter at 0x0000009c reads 4514, expected 4506 to 4506

In the scratch bench, each of the lag counts 19 to 22 alone caught the mutant at all 20 prefixes, and the RTL
passed. The mutant bench was built with the signoff run's ``mutated.v`` and Verilator, as its
``bench0/build.log.cmd`` builds it. The other eleven runs were not repeated, because only ``test_malformed``
calls ``walker_limits``. The new loop still rests on the walker taking one short unknown message a cycle. A
change of that pace moves the window of lag counts, and four counts give it some room.
