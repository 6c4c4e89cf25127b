Equivalence runs on the mutant survivors
========================================

The five survivors of the mutants check (run 18, repeated in run 11) were given to the equivalence checker on
commit c2942a1 and, for the walker mutants, on commit 0db8d3b. Each mutant is a patch of a copy of ``rtl/`` in
``tests/mutants``, one instance and one bit as the check's ``mutants.csv`` describes it. The copy is synthesized
and its netlist is proved against the unchanged RTL from reset, with registers free (not paired by name), all
inputs free and two extractors a feed. Only a proof passes. A run that ends without an answer fails the target
and leaves the mutant open.

Method
------

``make equiv-mutants`` compares the whole design. Both designs start from ``rst_n`` and ``hresetn`` at 0, and both
clocks tick. The reference has x values (an index past the end in ``mdd`` and in the walkers' ``parse_word``,
``cursor_n``, ``avail_n`` and ``left_n``), so an x of the RTL may take any value. A pass therefore says that the
mutant does nothing that the RTL forbids, which is the sense in which the netlists are proved today.

``make equiv-mutants-walker`` compares ``msg_walker`` alone, from one cycle of ``reset``, with every input of the
walker free. This is sound for the whole design. The mutated walker is the only change. If its outputs equal
those of the unchanged walker for every input sequence from reset, then at every cycle the two designs drive the
same walker inputs and see the same walker outputs, by induction over the cycles, so no output of ``mdd`` can
differ. At the top the walker's ``reset`` is the core reset, which is held while ``rst_n`` is low, so the walker
does start from its reset. The converse does not hold. A difference at the walker's ports can need inputs that
the feed never gives, so a counterexample there would still have to be replayed at the top.

Each target was seen to fail on a bad input. ``make equiv-mutants-bad`` runs the same proof on mutant 0 (the
transfer-type test of ``accept`` inverted), which the bench kills in ``+test=latency``. The checker answered not
equivalent at ``ahb_hreadyout`` after 511 s and named an AND4 cell of ``u_ahb_bridge`` as the suspect, so the
target passed (634 s with the synthesis).

Mutant 19 was tried first as the bad input at the top. It had no answer after 540 s and was stopped by hand.
Its difference needs a packet nine beats behind the feed. At the walker's ports it had no answer within 420 s
either (414 s, ``build/checks/mutants_bad/walker_19.log``). ``make equiv-mutants-walker-bad`` therefore runs
mutant 29 (``arrive_current`` with ``write_valid`` held at 0, in ``u_feed_b.u_walker``), which the bench kills in
``+test=latency``. The checker answered not equivalent at ``busy`` after 48 s, so that target passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - method
     - result
     - run time
     - log
   * - 3 (all)
     - ``entry_queue.sv`` line 32, bit 1 of the position at 1 in the subtraction, ``u_queue_b`` slot 11
     - top, ``make equiv-mutants``
     - equivalent
     - 62 s
     - ``build/checks/mutants/mutant_3.log``
   * - 9 (all)
     - ``rec_out.sv`` line 27, bit 0 of the position at 1 in the compare, ``u_rec_out`` slot 1
     - top
     - equivalent
     - 51 s
     - ``build/checks/mutants/mutant_9.log``
   * - 26 (all)
     - ``msg_walker.sv`` line 683, the short block length drop not taken for ``take_header``, ``u_feed_b``
     - top
     - no answer, wall budget spent
     - 901 s
     - ``build/checks/mutants/mutant_26.log``
   * - 28 (all)
     - ``msg_walker.sv`` line 567, the ``verdict_wait`` arm not taken for ``in_nested_n``, ``u_feed_a``
     - top
     - no answer, no relation between the registers found
     - 856 s
     - ``build/checks/mutants/mutant_28.log``
   * - 109 (control)
     - ``msg_walker.sv`` line 678, the short template drop not taken for ``parent_left_count_n``, ``u_feed_a``
     - top
     - no answer, no relation between the registers found
     - 894 s
     - ``build/checks/mutants/mutant_109.log``
   * - 28 (all)
     - as above
     - walker, ``make equiv-mutants-walker``
     - equivalent
     - 140 s
     - ``build/checks/mutants/walker_28.log``
   * - 109 (control)
     - as above
     - walker, scratch script
     - no answer, no relation between the registers found
     - 594 s
     - ``build/unit/m109/`` (the checker's output)
   * - 26 (all)
     - as above
     - walker, ``make equiv-mutants-walker``
     - no answer, no relation between the registers found
     - 414 s
     - ``build/checks/mutants/walker_26.log``

The whole ``make equiv-mutants`` took 3,203 s with three threads, including five syntheses of about two minutes,
and failed on mutants 26, 28 and 109. Its budget was 900 s a mutant (``EQUIV_MUTANT_BUDGET_S=900``) against the
default of 1,200 s. ``make equiv-mutants-walker WALKER_MUTANTS="26 28"`` had 420 s a mutant and took 565 s,
and the scratch run of mutant 109 had 600 s. A first scratch run of mutant 28 at the walker's ports gave the
same proof in 148 s. The scratch script wrote the same job as ``equiv_job.py --unit``, with the reference written
from ``msg_walker.sv`` alone.

Mutants 3 and 9 change combinational logic alone. The proofs agree with run 11: the changed offset of mutant 3
is always 2 or more, above the push count, and the compare of mutant 9 with 8 never reads bit 0. Mutant 28 needs
the invariant that ``in_nested`` is 0 while ``verdict_wait`` is 1. At the top the checker found no relation
between the registers in its budget, and at the walker's ports it proved the mutant in 140 s. Mutants 3, 9 and
28 are therefore settled as equivalent.

Open
----

Mutants 26 and 109 stay open, neither killed nor proved.

Mutant 109 loads ``parent_left_count`` on a dropped message while ``verified`` is 0. A proof needs the relation
that the two designs' counts agree whenever ``in_nested`` is 1, and the checker found no relation between the
registers at either level.

Mutant 26 cannot pass either target as the targets stand. Reading the RTL after the runs, the mutant's
``take_header`` moves ``header_pos`` on the dropped group, and in ``S_DROP`` the walker's ``ram_addr`` is the slot
byte of the view at ``header_pos`` while ``ram_ce`` is 0. The schema RAM is a macro compared at its pins, so the
mutant differs at ``addr_in`` of ``u_feed_b.u_schema.u_ram`` with no read, and at the walker's own ``ram_addr``
port. Neither run reached that difference in its budget. Whether any port of ``mdd`` can differ was not settled,
and a bench test can only kill the mutant through such a port. A proof would need the RAM modelled behind its
pins, or the address compared only while ``ram_ce`` is 1, and neither was tried.

No bench test was written, because no run gave a counterexample for a survivor. The survivors that stay open
stay listed as survivors of the mutants check. The runs were not repeated with larger budgets, and the
equivalence checker's hints were not used to supply the invariants by hand.
