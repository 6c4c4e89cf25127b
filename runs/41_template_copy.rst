Run 139: every template held in flops, in simulation and synthesis
==================================================================

Run 139 is of RTL only: the change in ``runs/41_template_copy.patch`` (the difference of ``rtl/`` from release
1.5's RTL, written by ``git diff``) against release 1.5's RTL at commit d31ede3, with the simulator as the
Makefile calls it and with ``make synth``. Nothing was placed or routed, and no sign-off was run. The change is
not in the design.

Cause and change
----------------

In release 1.5 a change of template costs three to seven reads of the feed's one schema port, and in the
``latency`` run's packets that reach 15 cycles that port reads in every cycle from the first template ID to
the late entry (run 134). The walker now keeps a copy in flops of the template bits that it reads: for each
of the 32 slots the template word's ID, least root length, group count and valid bit, word A of each group
whole and bits 14 to 0 of word B, which is 172 bits a slot and 5,504 a feed. It takes the template word and
group 0's word A from the copy with the message header, and the other words one cycle later, before their
first read. The loader, the read-ahead of the next template word and the wait for the verdict are gone, so
the walker never waits for a template. The schema memory serves the host's accesses and the refill only.

A host schema write goes to the memory and, a cycle later, to the copy, one write enable a word. After every
core reset the walker reads words 8s to 8s + 6 of every slot into the copy, 224 reads that end 226 cycles
after the reset, inside the 256-cycle table sweep, and the refill holds the feed busy while it runs. The
interface's behaviour over resets is kept: the memory keeps its words through both resets and the copy is
rebuilt from it, so the host's order after a core reset is unchanged and no schema load is needed. The copy
is also rebuilt after a scan test, whose shift changes the copy's flops and not the memory, provided a core
reset follows it. The refill costs an 8-bit counter and a few control flops.

Simulation
----------

The twelve bench runs of ``design.json`` were run at seeds 1 to 4 (the simulator's seed and ``+seed``
both set to N), 48 runs, all passing, on both commits. The records over 13 cycles were counted in a copy of the testbench with a probe,
outside the repository.

.. list-table::
   :header-rows: 1

   * - figure, seeds 1 / 2 / 3 / 4
     - release 1.5
     - template copy
   * - ``latency_cycles``, every record
     - 15 / 15 / 15 / 15
     - 11 / 11 / 11 / 11
   * - messages that keep their template
     - 10 / 10 / 10 / 10
     - 10 / 10 / 10 / 10
   * - changes to one group
     - 11 / 12 / 11 / 12
     - 10 / 10 / 10 / 10
   * - changes to two groups
     - 15 / 15 / 15 / 15
     - 10 / 10 / 10 / 10
   * - messages after a change to two groups
     - 12 / 13 / 13 / 14
     - 10 / 10 / 10 / 10
   * - changes to three groups
     - 15 / 15 / 15 / 15
     - 10 / 10 / 10 / 10
   * - messages after a change to three groups
     - 15 / 14 / 14 / 14
     - 10 / 10 / 10 / 10
   * - records over 13 cycles
     - 58 / 59 / 61 / 62
     - 0 / 0 / 0 / 0
   * - ``feed_gbps``
     - 103.12
     - 103.12

The figure of 11 cycles comes from records outside the six kinds: the run's histogram counts 20, 31, 21 and
43 records at 11 cycles, against 94, 108, 120 and 164 before.

The unchanged testbench cannot see the refill. The copy's flops keep their values through a core reset in
simulation, so the ``core_reset`` run passes with the refill taken out of the RTL. A probe outside the
repository, bound into each feed front, scrambles the copy in every cycle of every core reset and checks the
copy against the memory model at every template take and after every refill. With the probe all 48 runs
passed, with 166,844 takes checked and 1,328 refills, every refill ending before the sweep. With the refill
taken out, the probe found 536 and 532 differing takes on feeds A and B in the ``core_reset`` run at seed 1,
which then failed with 55 errors.

The testbench was also built with Verilator (``--binary --timing``, as sign-off builds it) with the change, and its
twelve runs passed with ``+period_ns=1.241``, and again from random starts (``--x-initial unique``,
``+verilator+rand+reset+2``) at three seeds. A probe of the refill's timing saw the last refill write of feed
B in the 226th cycle after the core reset, and the table ready from the 258th.

Rates
-----

``make -j 6 bench-rates`` ran at both commits, 1,824 rate runs and 32 after idle time each, every run passing.
The main table, release 1.5 first:

.. code-block:: text

   layout                 n          Gb/s    seeds dropping above  DROPPED above, A/B  latency
   single                 8          91.68   8 of 8 at 93.77       2/2                 12
                          8          91.68   8 of 8 at 93.77       2/2                 12
   single_change          1          51.58   4 of 8 at 68.76       5/5                 11
                          8          91.68   1 of 8 at 93.77       1/1                 12
   two_change_1           1          51.58   8 of 8 at 68.76       37/20               11
                          line rate  103.14  none higher                               12
   two_change_2           line rate  103.14  none higher                               14
                          line rate  103.14  none higher                               12
   three_change_1         1          51.58   8 of 8 at 68.76       20/20               11
                          line rate  103.14  none higher                               12
   three_change_2         line rate  103.14  none higher                               13
                          line rate  103.14  none higher                               13
   empty_groups           1          51.58   8 of 8 at 68.76       40/40               14
                          1          51.58   8 of 8 at 68.76       40/40               14
   empty_all              none               8 of 8 at the lowest  40/40
                          none               8 of 8 at the lowest  40/40
   empty_one              none               8 of 8 at the lowest  40/40
                          none               8 of 8 at the lowest  40/40
   empty_nested           12         95.21   8 of 8 at 97.08       2/2                 12
                          12         95.21   8 of 8 at 97.08       2/2                 12
   empty_nested_one       6          88.39   2 of 8 at 91.68       6/6                 12
                          6          88.39   2 of 8 at 91.68       6/6                 12
   empty_nested_two       none               8 of 8 at the lowest  40/40
                          none               8 of 8 at the lowest  40/40
   dense                  line rate  103.14  none higher                               13
                          line rate  103.14  none higher                               13
   book                   line rate  103.14  none higher                               11
                          line rate  103.14  none higher                               11
   groups                 line rate  103.14  none higher                               12
                          line rate  103.14  none higher                               12
   nested                 line rate  103.14  none higher                               11
                          line rate  103.14  none higher                               11
   two_entry_change       line rate  103.14  none higher                               13
                          line rate  103.14  none higher                               12
   nested_change          6          88.40   8 of 8 at 91.67       5/3                 15
                          line rate  103.14  none higher                               11
   nested_change_extract  2          68.76   6 of 8 at 77.35       6/6                 14
                          line rate  103.14  none higher                               12

Every layout that changes template now holds the rate of its one-template form. The layouts that still drop
are those of empty groups, which the walker's cycle a group sets. After an idle feed the third message's
records come at 10 cycles for every layout of the idle table, against 12, 15, 17 and 12.

Synthesis
---------

``make synth SYN_DIR=build/syn`` with four threads at both commits:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - template copy
   * - cells
     - 92,679
     - 111,190
   * - flops
     - 22,994
     - 34,010
   * - cell area, um2, the 18 macros included
     - 19,234.7
     - 23,277.0
   * - clock gates (``ICGx1``)
     - 1,187
     - 1,900
   * - walker of feed A: cells, flops, clock gates, area um2
     - 3,779, 1,087, 67, 570.3
     - 14,003, 6,595, 420, 2,655.3
   * - worst slack before repair, ps
     - -280.8 (``u_queue_b``)
     - -263.7 (``u_sequencer``, bank 3)
   * - total negative slack before repair, ps
     - -112,776
     - -1,023,147
   * - worst slack of the copy's write data before repair, ps
     -
     - -241.0
   * - worst walker slack before repair, ps, the copy's write data left out
     - -252.9
     - -156.3
   * - synthesis estimate of the layout, repair included
     - met, 2 ps to spare
     - met, 0 ps to spare

The worst slack before repair was -240.9 ps on the copy's write data in an earlier build of the change and is
-263.7 ps in the final one, in the sequencer's bank 3, which the change does not touch, so that figure moves by
tens of picoseconds with changes elsewhere. The copy's write data registers drive up to 224 D pins each without buffers, which synthesis leaves
to the layout and counts in its estimate as built. Leaving those paths out, the worst walker path improves
from -252.9 to -156.3 ps because the loader is gone, and the path from the header to the copy's take registers
has -35.9 ps. The latest path of the estimate is in the walker, from ``header_pos`` to a clock gate's enable.
A first build with the copy written in the cycle of the memory write kept every copy bit on a multiplexer
(synthesis named 11,078 bits with a late or untimed enable, against 70 before) and gave 24,026.7 um2.
Registering the write port gave each copy word its own gates.

Risks
-----

The standard cells grow from 12,699 to 16,741 um2 (the area above less the macros' 6,535.7 um2 of the library)
and the scan swap from 1,676 to 2,479 um2, so the frozen core of 42,084 um2 would hold about 61.6% instead of
50.1%. The scan chains grow by 11,016 flops, about 690 a chain. Both need a layout run before the change can
be judged.

Checks that break
-----------------

These were run on an earlier build of the change, and the final one removes no other signal that they name. ``make prove-mutants`` fails:
the ``entries`` proof and the walker miter name the removed ``verified``, ``word_ready`` and loader signals,
mutant 26's patch applies but names the removed ``parse_word_ok``, and the patches of mutants 101 and 110 do
not apply. ``make equiv-mutants-walker`` fails on all three of its mutants for the same reasons (26, 28 and
101). ``make check-branches`` fails in every run, because its walker assertions read ``verified`` and
``template_known``. ``make prove-mutant-feed``, ``prove-mutants-bad``, ``equiv-mutants-walker-bad`` and
``equiv-mutants`` rest on the same patches and miters and were not run. None of them was changed.

Not run: layout, sign-off, ``make checks``, the equivalence check of the netlist, gate-level and scan
simulation, and the testbench's coverage.

The change meets the latency goal in simulation and restores line rate to every layout that changes template,
but it is not taken: it raises the frozen core's starting utilization from 50.1% to
about 61.6%, against the outline's 50%, and it needs a layout run, new walker proofs and branch assertions,
and a sign-off before it can stand in the design.
