Branches left unreached by run 18
=================================

Run 18 left 12 branches of the RTL unreached by the bench: one in ``ctrl_regs`` and eleven in ``msg_walker``.
Five are now taken by two new loops in the ``malformed`` run, and the other seven are stated as assertions that
``make check-branches`` runs in every bench run. The RTL is unchanged.

Coverage
--------

Both figures come from ``signoff run signoff/mdd.toml --only design,bench,coverage -j 2``, before on commit
a8c3b70 (``build/signoff-cov-before``, without the design check) and after on commit 97f26b0
(``build/signoff-cov-after``). Every bench run passed in both.

.. list-table::
   :header-rows: 1

   * - figure
     - before (a8c3b70)
     - after (97f26b0)
   * - branches
     - 550 of 562 (97.865%)
     - 555 of 562 (98.754%)
   * - lines
     - 1,370 of 1,388 (98.703%)
     - 1,374 of 1,388 (98.991%)
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - simulation time of all runs (``rtl_simulation_s``)
     - 6.27 s
     - 6.84 s

The seven branches still listed in ``coverage/uncovered.txt`` after the change::

    rtl/ctrl_regs.sv:94     ctrl_regs   if      if (bus_addr[1:0] != 2'd0) begin
    rtl/msg_walker.sv:569   msg_walker  else    if (template_known) begin
    rtl/msg_walker.sv:671   msg_walker  elsif   end else if (!verified && !template_known) begin
    rtl/msg_walker.sv:673   msg_walker  elsif   end else if (!verified && template_unknown) begin
    rtl/msg_walker.sv:677   msg_walker  elsif   end else if (!verified && template_short) begin
    rtl/msg_walker.sv:679   msg_walker  elsif   end else if (!verified && group_total == 2'd0) begin
    rtl/msg_walker.sv:762   msg_walker  case    default: begin

New tests
---------

Both loops follow the run of short unknown messages in ``walker_limits``. The walker takes one message of a
known template without groups, or of an unknown template, in a cycle. A 12-byte message therefore adds 4 bytes
to its lag at line rate.

The first loop sends 60 messages of the template ``0x0029`` (no groups, least root block 12) with a size and
root block of 12 on each feed. A root block past the message end is refused only for a template with groups, so
the walker goes on until the lag reaches nine beats at a message that starts in bytes 0 to 3 of a beat. It then
drops the packet at line 612, because the next header lies in the overwritten beat.

The second loop sets the lag with 20 to 31 messages of 12 bytes and holds it with 16 messages of 16 bytes. A
message of 16 bytes or more crosses a beat, so ``end_lost`` never holds for it and overflow does not drop it. The
walker ends such a packet with eight or nine beats of its successors in. Three packets of one beat and a book
message follow it, and each one-beat packet takes the walker one more cycle. Once nine beats are in
(``next_lost``), the successor's first beat is lost. A successor of one beat has ended by then and sends the
walker to ``S_NEXT``. The book message has not, and sends it to ``S_DROP``. Every packet of this loop is declared as
possibly dropped, and a book packet with three entries after 40 idle beats must be decoded whole.

Assertions
----------

``tb/checks/branch_checks.sv`` binds checkers into ``msg_walker`` and ``ctrl_regs``. The assertions are armed by
the first reset and disabled while it is asserted. ``make check-branches`` runs all 12 bench runs of
``design.json`` on RTL with them, and ``make checks`` includes it. The checkers stay out of the sign-off bench,
because the sign-off design check refuses a bench that reaches inside the design. A first try with the binds in
``tb/mdd_tb.sv`` gave::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/mdd_tb.sv:3374 bind
            msg_walker, tb/mdd_tb.sv:3383 bind ctrl_regs

A count in the same file requires that the ``malformed`` run takes the drop at line 612 and loses both kinds of
successor in each walker. The run gave::

    walker mdd_tb.dut.u_feed_a.u_walker.u_walker_reach: 1 flat drops, 7 ended and 7 open successors lost
    walker mdd_tb.dut.u_feed_b.u_walker.u_walker_reach: 1 flat drops, 7 ended and 7 open successors lost

``make check-branches-bad`` forces one signal at a time in the ``workload`` run (faults 1 to 4) or the
``malformed`` run (faults 5 and 6). It passes only when each run fails with its own message, and it did::

    check-branches-bad: every forced state fails as it should

The same faults were also run in a scratch Verilator 5.046 build of the bench with both files. Every assertion
fired there too. The count's ``$error`` in a ``final`` block was printed, but the exit status stayed 0 and the
run still printed ``BENCH PASS``.

Branches
--------

.. list-table::
   :header-rows: 1

   * - branch
     - line
     - how settled
     - test or assertion
     - evidence
   * - ``ctrl_regs``, misaligned address
     - 94
     - assertion
     - ``request_aligned``, every request has ``bus_addr[1:0]`` at 0. The bridge answers an access that is not
       an aligned word itself and never toggles the request for it.
     - The 12 runs pass, and fault 4 (``bus_addr_q[1]`` of the bridge held at 1) fires it.
   * - ``msg_walker``, verdict wait without the template word
     - 569 (else)
     - assertion
     - ``verdict_known``, in ``S_MSG`` with ``verdict_wait``, ``template_known`` is 1. The word asked for with
       the message is registered the cycle before the walker waits.
     - The 12 runs pass, and fault 1 (``verdict_wait`` at 1 for two cycles, 200 cycles after reset) fires it.
   * - ``msg_walker``, drop of a flat-template message in the lost beat
     - 612
     - test
     - the loop "run of short flat messages"
     - Covered in ``signoff-cov-after``, with one drop a walker in the count. Fault 5 (``end_lost`` held at 0
       in feed A) fails the count and the bench (11 reference errors).
   * - ``msg_walker``, ``S_ENT`` arms with ``verified`` low
     - 671, 673 (675), 677, 679
     - assertion
     - ``entries_verified``, in ``S_ENT`` ``verified`` is 1. A group header is taken only once a group word
       has loaded, which follows the template word.
     - The 12 runs pass, and fault 2 (``verified`` held at 0 in feed A) fires it.
   * - ``msg_walker``, ``S_NEXT``
     - 758
     - test
     - the loop "successor lost behind a slow packet"
     - Covered in ``signoff-cov-after``, with 7 ended successors lost a walker in the count.
   * - ``msg_walker``, state default
     - 762
     - assertion
     - ``state_code``, the state is never 6 or 7, which no assignment writes.
     - The 12 runs pass, and fault 3 (state 6 for two cycles in feed B) fires it.
   * - ``msg_walker``, ``next_lost`` arms of the set-up
     - 851 (three arms)
     - test
     - the loop "successor lost behind a slow packet"
     - Covered in ``signoff-cov-after``, with 7 ended and 7 open successors lost a walker. Fault 6
       (``next_lost`` held at 0 in feed B) fails the count.

Weaknesses and what was not run
-------------------------------

- Fault 6 passes the bench, and only the count in ``make check-branches`` catches it. With ``next_lost`` held at
  0 the walker still drops a lost successor that has not ended, one cycle later, because the overflow check of
  ``S_MSG`` sees the same nine beats. A lost successor of one beat is taken as an empty packet without a drop.
  A scratch probe of the ``malformed`` run (not committed) found the same 7,179 records and the same message
  count in feed B as without the fault, and 238 drops against 243. The bench bounds the drop count of these
  packets from 0 to 1 each, so it cannot see the difference.
- The successor loop depends on the walker's pace, which the specification does not fix. A walker that falls
  behind more slowly or faster can move the losses out of lags 20 to 31. The coverage figure and the count
  would then show it, but the sign-off bench would still pass.
- The assertions hold over the 12 bench runs. None of them was proved.
- ``request_aligned`` checks the address of a request only. ``bus_addr_q`` in the bridge has no reset, so from
  a random start the branch at line 94 can be taken before the first request, where its result is not used.
- The assertions do not run in the sign-off bench, in gatesim or in the mutants check.
- Gatesim and the whole sign-off were not run with the new tests.

Mutants
-------

``signoff run signoff/mdd.toml --only mutants -j 2 --out build/signoff-cov-mutants`` on commit 398fb63 took
1,093 s and passed with the same verdicts as run 18 (26 of 30, and 19 of 20 in control) and the same five
survivors (3, 9, 26, 28 and 109). The new loops kill no further mutant of this draw. ``entries_verified``, which
held in all 12 runs, means that mutant 109 (``!verified && template_short`` stuck at 0 in ``S_ENT``) changes
nothing in them.
