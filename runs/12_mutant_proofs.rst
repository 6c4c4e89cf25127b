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

Run 35: walker proofs with SymbiYosys
-------------------------------------

``make prove-mutants`` runs SymbiYosys 0.68 (Yosys 0.69) with ABC's ``pdr`` on ``msg_walker`` alone, read with Yosys's
``read_slang``. The walker starts from one cycle of ``reset`` and every input is free in every cycle, including
``active``, so a flush can fall anywhere. Registers without a reset start from any value. An x of the RTL (an index
past the end) becomes a free value in every cycle. A proof passes, and a counterexample, an error or the end of
the budget fails the target. The files are in ``tests/formal``.

Mutant 109
~~~~~~~~~~

``walker_entries_verified.sv`` asserts the invariant that ``entries_verified`` states in the bench, that
``verified`` is 1 whenever ``state`` is ``S_ENT``. It is proved for every cycle after the reset cycle::

    [build/checks/mutant_proofs/entries] summary: engine_0 (abc pdr) returned PASS
    [build/checks/mutant_proofs/entries] DONE (PASS, rc=0)

The run took 15 s (``build/checks/mutant_proofs/entries.log``). A scratch copy of the wrapper that asserts
``state`` is never ``S_ENT`` failed with a trace that reaches ``S_ENT`` in cycle 5, so the invariant is not
vacuous.

This settles mutant 109 without a proof of its own. The mutant's change lies only inside the arm of ``S_ENT``
taken when ``!verified && template_short`` holds after the overflow, ``!template_known`` and
``template_unknown`` arms. In every other state and arm the mutated walker computes the same next state and the
same outputs as the RTL. Both walkers start from the same reset and power-up values and see the same inputs, so
they stay in the same state for as long as that arm is not taken. By the invariant the RTL never takes it, because ``verified`` is 1 in
``S_ENT``, so the mutant never takes it either, by induction over the cycles. The two walkers are then equal for
every input sequence, and by the argument of the method above no output of ``mdd`` can differ. Mutant 109 is
therefore equivalent, and the arms of lines 671 to 679 of ``msg_walker.sv`` are never taken from reset with any
inputs of the walker.

Mutant 26
~~~~~~~~~

``walker_miter.sv`` places the unchanged walker beside the patched one (``msg_walker_mutant``, ``MUTANT`` at 1) on
the same inputs and compares their outputs where the rest of the design reads them:

.. list-table::
   :header-rows: 1

   * - output
     - compared
     - reason
   * - ``ram_addr``
     - while ``ram_ce`` is 1
     - the schema RAM reads only with its enable and holds its output otherwise
   * - ``schema_rdata``
     - while ``schema_done`` is 1
     - ``ctrl_regs`` loads the word while it waits and answers the bus in the cycle of ``schema_done``
   * - ``issue_start`` of an extractor
     - while its ``issue_valid`` is 1
     - the extractor registers its inputs every cycle and delays ``issue_valid`` beside them
   * - ``issue_length``, ``issue_offsets_a``, ``issue_offsets_b``, ``issue_msg_num``, ``issue_window``
     - while any ``issue_valid`` is 1
     - as above
   * - every other output
     - always
     -

The qualified outputs rest on a reading of the RTL that was not proved, and the bus side of ``ctrl_regs`` was not
read beyond the load of its read data. An entry that an extractor gives without
``out_valid`` is written to the entry queue's store only under ``push_count``, and a head register taken from it
is marked valid only when the count covers it. The sequencer uses a head only through ``available``. A first bounded
run compared every output always and failed at step 1 on registers without a reset (``schema_rdata`` and the issue
outputs of the two walkers start from different values), which is why the valid signals qualify them.

The run on mutant 26 had no answer in its budget of 1,800 s (``build/checks/mutant_proofs/mutant_26.log``), so the
target fails, as it should for an undecided proof::

    [build/checks/mutant_proofs/mutant_26] DONE (TIMEOUT, rc=8)
    prove-mutants: FAIL on 26

ABC had proved 3 of the 18 asserted outputs at frame 7 when it was stopped. The whole target took 30 min 18 s. A scratch run of the same miter, started 16 minutes
earlier, was stopped by its 1,800 s limit with 3 of the 18 asserted outputs proved. A scratch bounded search with
ABC's ``bmc3`` found no difference in cycles 0 to 4 and then spent more than 10 minutes on cycle 5 without an
answer, after which it was stopped. A bounded search with Yices through ``yosys-smtbmc`` found no difference in
cycles 0 to 4 either and was stopped in cycle 5. A third, with ``active`` and ``push_room`` held at 1 and
``schema_req`` at 0, also passed cycle 4 and reached its limit of 900 s in cycle 5. The drop of mutant 26 is made in ``S_ENT``, which the walker
first reached in cycle 5 in the scratch run described under mutant 109, so both searches stopped before the first
cycle in which the mutant can act. No counterexample was found to turn into a bench test.

Reading the RTL gives the reason to expect a proof. In the cycle of the short block drop, the mutant takes the
group header as well. Its ``sel`` then moves ``cursor``, ``avail`` and ``left``, its ``header_pos`` follows the
header, and ``load_group`` loads the group registers (``cur_length`` to ``cur_offsets``), or ``resume_empty`` sets
``empty_short``. ``drop`` still sends both walkers to ``S_DROP``, and the state, ``verified``, the nesting and the
successor bookkeeping are the same. ``S_DROP`` leaves only through ``packet_setup`` or a flush, and both load
``cursor``, ``header_pos`` and ``avail``. ``left`` is read only in ``S_ROOT``, ``S_GHDR`` and ``S_ENT``, and it is
loaded with the message. The group registers are read only in ``S_ENT``, and every entry into ``S_ENT`` from
another state takes a group header with ``in_nested`` at 0, which loads them. ``empty_short`` lasts one cycle
and the state after a drop is never ``S_ENT``. What remains visible is ``ram_addr`` in ``S_DROP`` while no read is
made, and the issue outputs while ``issue_valid`` is 0, which the miter does not compare. Mutant 26 stays open until
a prover confirms this.

Bad inputs
~~~~~~~~~~

``make prove-mutants-bad`` runs two proofs that must fail, and both did (1 min 12 s in all):

.. list-table::
   :header-rows: 1

   * - bad input
     - result
     - run time
   * - the invariant asked of ``S_GHDR`` in place of ``S_ENT`` (``CHECKED_STATE=2``), where ``verified`` can be 0
     - counterexample in cycle 5
     - 17 s
   * - the miter on mutant 29, which the bench kills
     - counterexample in cycle 2 at ``busy``
     - 52 s

The logs are ``build/checks/mutant_proofs/entries_ghdr.log`` and ``build/checks/mutant_proofs/mutant_29.log``,
with the traces in ``engine_0/trace.vcd`` of each run folder.

Not run
~~~~~~~

The miter of mutant 109 was started and stopped after 3 minutes, since the invariant settles it. No bench test was
added, and the bench was not run. ``make prove-mutants`` is not part of ``make checks``. No prover was given more
than 1,800 s on mutant 26, and no invariants were supplied to it by hand.

Run 39: mutant 26 by k-induction
--------------------------------

``make prove-mutants`` proves mutant 26 equivalent at the walker's ports. The miter of run 35 is kept with its
output comparisons and their qualification, and relational invariants are asserted beside them. The engine is now
``yosys-smtbmc`` with Yices in prove mode at depth 3. The base case checks cycles 0 to 2 from reset, and the
induction step assumes every assertion in three consecutive cycles and checks them in the next. Every invariant is
an assertion proved in the same run. The only assumption is the reset in the first cycle, and the invariant of
mutant 109 (``verified`` in ``S_ENT``) is not used.

Invariants
~~~~~~~~~~

The invariants put the reading of the RTL under mutant 26 into assertions. Registers without a reset start from
independent values in the two walkers, so their equality counts from their first load. In the miter
``message_loaded`` records that a message header was taken and ``word_written`` that each template word was
written, both counted from the cycle after the first reset.

.. list-table::
   :header-rows: 1

   * - registers of the two walkers
     - asserted equal
   * - ``state``, ``end_seen``, ``tail``, ``post``, ``started``, ``next_num``, ``verified``, ``verdict_wait``,
       ``top_group``, the successor bookkeeping, the template loader's state and flags, ``pre_valid``,
       ``pre_arriving``, ``host_pending``, ``host_answer``, ``issue_raw``
     - always
   * - ``cursor``, ``header_pos``, ``avail``, ``in_nested``
     - outside ``S_DROP``
   * - ``left``
     - in ``S_ROOT``, ``S_GHDR`` and ``S_ENT``
   * - ``cur_length`` to ``cur_offsets``, ``cur_count``, ``empty_short``
     - in ``S_ENT``
   * - ``top_nested_raw``
     - in ``S_ENT``, and in ``S_GHDR`` while ``in_nested`` is 1
   * - ``nested_group``, ``parent_left_count``, ``parent_length``
     - while ``in_nested`` is 1
   * - the issue registers and ``issue_window``
     - while ``issue_raw`` is not 0
   * - ``msg_size``, ``msg_root``, ``msg_template``, ``msg_num``, ``msg_end_pos``
     - after the first message header
   * - each template word
     - after its first write
   * - ``load_slot``, ``pre_slot`` and ``pre_word``, ``pre_arriving_slot``, ``host_data``, ``next_keep``
     - while ``cache_valid``, ``pre_valid``, ``pre_arriving``, ``host_answer`` and ``next_end`` are 1

A register that may differ is thus asked equal only in the states that read it. The relation needs some facts of
the unchanged walker alone, also asserted and proved:

* ``top_group`` is never 3, so word a of the top group lies inside the template words.
* In ``S_ROOT``, ``in_nested`` and ``top_group`` are 0, and ``in_nested`` at 1 implies ``verified``.
* ``verified`` implies the template word is ready, a group word ready or arriving implies the same, and any
  activity of the loader implies ``cache_valid``, which in turn implies the template word ready or arriving.
* In ``S_ENT`` and while ``in_nested`` is 1, word a of the top group is ready.
* A message header has been taken whenever the state is ``S_ROOT``, ``S_GHDR`` or ``S_ENT``, or ``verdict_wait``,
  ``cache_valid`` or ``issue_raw`` is set.
* A ready word has been written since reset, and while ``issue_raw`` is not 0 word b of ``issue_group`` has been
  written or is arriving.

Results
~~~~~~~

.. code-block:: text

   [build/checks/mutant_proofs/entries] DONE (PASS, rc=0)
   [build/checks/mutant_proofs/mutant_26] summary: engine_0 (smtbmc yices) returned pass for basecase
   [build/checks/mutant_proofs/mutant_26] summary: engine_0 (smtbmc yices) returned pass for induction
   [build/checks/mutant_proofs/mutant_26] DONE (PASS, rc=0)
   prove-mutants: PASS

.. list-table::
   :header-rows: 1

   * - proof
     - run 35
     - run 39
   * - ``verified`` in ``S_ENT``
     - pass, 15 s
     - pass, 10 s
   * - mutant 26
     - no answer in 1,800 s (ABC ``pdr``, outputs only)
     - pass, 139 s (k-induction, outputs and invariants)
   * - whole target
     - 30 min 18 s, FAIL
     - 2 min 31 s, PASS

Mutant 26 is therefore equivalent at the walker's ports under the miter's output qualification, and by the
argument of the method no output of ``mdd`` differs, as far as the qualified outputs are read as described under
Mutant 26 above. That reading of ``ram_addr``, ``schema_rdata`` and the issue outputs is still a reading of the
RTL, not a proof. The difference that the mutant does make stays where the record expected it. A scratch cover run
on the mutated walker alone reached the extra group header in a drop from ``S_ENT`` in cycle 5, with ``active`` at 1
and no ``packet_setup``, in 6 s.

With the same engine and depth, the miter of run 35 without the invariants passed the base case and failed the
induction step at ``ev_message`` (unknown, 12 s, a scratch run), so the invariants are what closes the proof.

Bad inputs
~~~~~~~~~~

``make prove-mutants-bad`` now runs three proofs that must fail, and all three did (2 min 30 s in all). The
mutant 29 case requires a failure at ``busy`` and the position case a failure of ``same_position`` in the base case.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
     - run time
   * - the invariant asked of ``S_GHDR`` in place of ``S_ENT``
     - counterexample
     - 11 s
   * - the strengthened miter on mutant 29
     - counterexample in cycle 2 at ``busy``, ``ev_dropped`` and ``same_progress``
     - 13 s
   * - the strengthened miter on mutant 26 with the positions asked equal in ``S_DROP`` too
       (``POSITION_IN_EVERY_STATE``)
     - counterexample in cycle 6 at ``same_position``
     - 123 s

In the trace of the third input the walkers pass ``S_ENT`` in cycle 5 with ``length_ok`` at 0, and in cycle 6 both
are in ``S_DROP`` with ``cursor`` at 0x35 against 0x45 and ``header_pos`` at 0x42 against 0x4d in the mutant. No
compared output fails in that cycle. The logs are ``build/checks/mutant_proofs/mutant_29.log`` and
``build/checks/mutant_proofs/position_26.log``.

Not run
~~~~~~~

The invariants are written for mutant 26. Another mutant in ``PROVE_MUTANTS`` would fail them wherever it changes
these registers, and would need its own. ABC's ``pdr`` was not run on the strengthened miter. No bench test was
added, since no run gave a difference at a compared output, and the bench was not run. The equivalence checker's
targets were not repeated. ``make prove-mutants`` was not part of ``make checks`` in this run. Commit 023753e
added it there, and its bad inputs to ``make checks-bad``, and the whole sign-off run 40 passed both.

Run 42: mutant 26 at the feed front
-----------------------------------

The walker proof of run 39 compares ``ram_addr``, ``schema_rdata`` and the issue outputs only under a qualifier.
Run 42 moves the comparison one level up. ``tests/formal/feed_miter.sv`` places the unchanged ``feed_front`` beside
``feed_front_mutant``, which ``make prove-mutant-feed`` writes by ``sed`` from the patched copy of
``feed_front.sv``, with its walker renamed to ``msg_walker_mutant`` and ``MUTANT`` at 1. Both copies take the same
inputs, every input is free, and reset is assumed in the first cycle only. The engine is ``yosys-smtbmc`` with Yices
in prove mode at depth 3, as in run 39.

Schema RAM
~~~~~~~~~~

``sram_schema`` holds the 256-word, 32-bit macro (``fakeram7_256x32``). The 34-bit macro belongs to the state
banks and is not part of ``feed_front``. The miter uses ``tb/models/fakeram7_256x32.sv``. It has the six pins of the
macro's Liberty and LEF views (``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``), registers
``rd_out`` on the rising edge while ``ce_in`` is 1 and shows the old word during a write. The copy in
``tb/checks`` has the same two-valued behaviour, and adds the scan test's load and compare of the whole array and
a random key, which are not behaviour of the macro and which Yosys does not read. The model's x checks are switched
off with ``corrupt_mem_on_X_p`` at 0, and its ``===`` and ``!==`` are read as ``==`` and ``!=``. Otherwise
``setundef`` turns the comparisons with a constant x into free values, and the dead branch that fills the array
with x into 256 further write ports.

The two copies share one macro. The mutant copy's ``sram_schema`` is replaced by a module whose ``rdata`` is the
reference copy's, and the mutant walker's RAM ports are only compared. This is sound for equivalence because
``ram_ce``, ``ram_we`` and ``ram_wdata`` are asserted equal in every cycle and ``ram_addr`` while ``ram_ce`` is 1,
and ``scan_en`` is a shared input. Two macros that start alike therefore see the same reads and writes and keep
the same array and output register up to the first cycle in which a port assertion fails, and that cycle fails
the proof in the shared model as well. The shared macro assumes that both macros power up with the same contents.
Two unchanged feed fronts with independent contents also differ, since the walker reads the template words of any
message ID whether the host wrote them or not.

Realign buffer
~~~~~~~~~~~~~~

``feed_in`` registers ``window`` and ``slot_keep`` without a reset. With each copy reading its own buffer, the
induction step failed at ``same_message`` and ``same_words`` (a scratch run): the walkers read slots of the window
that the invariants do not tie to a write. The mutant copy therefore keeps its own ``feed_in``, asserted equal to
the reference copy's, but its walker reads the reference copy's ``window`` and ``slot_keep``. Each slot of the
mutant's own buffer is asserted equal to the reference slot from its first write. As with the macro, this assumes
that unwritten slots power up alike in both copies.

Compared outputs
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - output of ``feed_front``
     - compared
     - reason
   * - ``idle``, ``ev_packet``, ``ev_message``, ``ev_entries``, ``ev_dropped``, ``ev_unknown``, ``schema_done``,
       ``push_valid``
     - always
     -
   * - ``schema_rdata``
     - while ``schema_done`` is 1
     - ``ctrl_regs`` loads ``bus_rdata_q`` from it in every cycle of ``schema_wait_q`` and raises ``bus_ack`` in the
       cycle after ``schema_done``. The bus bridge takes ``bus_rdata`` only with ``bus_ack`` (``finish``).
   * - ``push_entry`` of an extractor
     - while its ``push_valid`` is 1
     - ``entry_queue`` writes a store slot only under ``push_count``, and a head counts only through
       ``head_valid``. The miter also asserts that ``push_valid[1]`` implies ``push_valid[0]``, on which the store
       relies.

The qualifiers rest on a reading of ``ctrl_regs``, the bus bridge's read path and ``entry_queue``. The sequencer
takes every head into ``candidate`` and ``candidate_index`` and was read only as far as ``available``, so whether
an invalid head reaches a state bank address, as ``ram_addr`` did here, is not settled.

Invariants
~~~~~~~~~~

Every invariant is an assertion of the same run. The walker outputs and the relational invariants of run 39 are
kept word for word, pointed at the two walkers inside the copies. Added are:

.. list-table::
   :header-rows: 1

   * - registers of the two copies
     - asserted equal
   * - ``active``, ``port_valid``, ``at_start``, ``writing``, ``write_index``, ``slot_last`` of ``feed_in``
     - always
   * - ``port_data``, ``port_keep``, ``port_last``
     - from the cycle after reset
   * - each slot of ``window`` and ``slot_keep``
     - after its first write
   * - ``stage_valid``, ``out_valid`` of each extractor
     - always
   * - ``stage_bytes``, ``stage_offsets_a``, ``stage_offsets_b``, ``stage_msg_num``
     - while ``stage_valid`` is 1
   * - ``out_entry``
     - while ``out_valid`` is 1

The walkers' ``cursor``, ``header_pos``, ``avail`` and ``in_nested`` are asked equal from the third cycle on. In the
reset cycle the walker loads its position from ``write_index``, which ``feed_in`` resets in the same edge, so the
two copies load different values. ``active`` is still 0 in the next cycle and the flush reloads them. With the
position asked from the second cycle, the first run failed in the base case at ``same_position`` in cycle 1 (41 s).

Results
~~~~~~~

.. code-block:: text

   [build/checks/mutant_proofs/feed_26] summary: engine_0 (smtbmc yices) returned pass for basecase
   [build/checks/mutant_proofs/feed_26] summary: engine_0 did not produce any traces
   [build/checks/mutant_proofs/feed_26] DONE (TIMEOUT, rc=8)
   prove-mutant-feed: FAIL on 26

The base case passed cycles 0 to 2 in 6 s. The induction step reached its last query after 44 s and had no answer
when the limit of 1,800 s stopped the run (1,801 s in SymbiYosys, 30 min 3 s for the target). Mutant 26 therefore
stays unproved at the feed front, and ``make prove-mutant-feed`` fails. It is a target of its own and not part of
``make prove-mutants``, which passed unchanged in 2 min 38 s on the same branch. In the scratch runs with the
reference copy's ``feed_in`` driving both walkers, the position is asked from the cycle after reset, since both
walkers then load the same ``write_index``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make prove-mutant-feed``, feed-level miter as committed
     - base case pass, induction undecided
     - 1,800 s (limit)
   * - the same, each walker reading its own realign buffer (scratch)
     - induction fails at ``same_message`` and ``same_words``
     - 129 s of processor time
   * - scratch, ``feed_in`` of the reference copy driving both walkers whole
     - base case pass, induction undecided
     - 1,800 s (limit)
   * - scratch, as above with the macro replaced by an output register loaded with a free word on each read
     - induction fails at ``same_left``, ``same_parent`` and ``same_position``
     - 52 s
   * - scratch, the free read word at depth 5
     - induction fails at ``same_left``, ``same_parent`` and ``same_position``
     - 58 s
   * - ``make prove-mutants`` (run 39's targets)
     - PASS
     - 2 min 38 s

The scratch runs with the free read word give the walkers the same inputs as the walker miter of run 39, which
passes. The induction trace at depth 3 shows the walkers parting in cycle 2 at ``nested_more`` and ``sel`` while every walker register that the trace
shows is equal, so the difference lies in a register or a free value that the trace does not show. It was not
followed further.

Bad input
~~~~~~~~~

``make prove-mutant-feed-bad`` runs the feed-level miter on mutant 29, which the bench kills, and requires a
counterexample. At depth 3 the base case passed and the induction failed, an undecided result: ``active`` is
registered in ``feed_front``, so the walkers start a cycle later than in the walker miter, and cycle 2 is too early
for the mutant to act. The target therefore runs the task ``mutant_feed_deep`` at depth 6, which failed as it
should in 43 s:

.. code-block:: text

   summary:   failed assertion feed_miter.same_progress at feed_miter.sv:290.7-291.144 step 3
   summary:   failed assertion feed_miter.walker_events at feed_miter.sv:184.7-187.79 step 3

The failure lies at the walkers' ``busy`` and progress registers. A compared output of ``feed_front`` was not asked
for, because the base case stops at the first failing assertion. The target is not in ``make prove-mutants-bad``,
since the proof it guards does not pass.

Still open
~~~~~~~~~~

The feed-level proof of mutant 26 did not close in 1,800 s. What it needs is not known: the scratch run with a free
read word found a counterexample to induction that the walker miter does not have, and the run with the whole
macro had no answer. Runs longer than 1,800 s, a deeper induction with the whole macro and ABC's ``pdr`` were not
tried. The shared macro and realign
buffer assume equal contents at power-up in both copies. The sequencer's use of heads without ``head_valid`` was not
read. Mutant 26 remains equivalent at the walker's ports under run 39's qualification, and no more than that.
