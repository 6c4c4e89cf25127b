Runs 141 to 155: the table of rates for each layout's slowest shape, and sign-off again
=======================================================================================

The layout, RTL and constraints are release 1.5's (run 117's routed DEF). These runs change what the rates
test sends and what the table of rates in the interface specification (Decoding rules, Throughput) and the
README state.

Cause
-----

Two rows of the table gave figures of the rates run's classes ``nested_change`` and ``nested_change_extract``,
which drew one or two nested entries for each parent, and whose first template (``nested_change``) had a
4-byte root block. A packet of either layout may hold only parents of one nested entry and no root block, and
such packets fell behind at the rates that the rows gave. The line-rate list's item "messages of two or more
entries of 16 bytes and up" also covered messages of two groups of one entry, and a parent with one extracted
nested entry, which the table gives lower rates. The group header format of each template of the run was drawn
by the seed, so the figures also held only for the formats drawn.

Changes
-------

- The rates test builds each class of a listed layout in the layout's slowest shape: the fewest entries and
  nested entries that it allows, no root block, and group headers of format 0 (three bytes) in every template
  of the run. ``nested_change`` and ``nested_change_extract`` were replaced by ``nested_change_one``,
  ``nested_change_two``, ``nested_change_extract_one`` and ``nested_change_extract_two`` (one parent a message,
  every parent of the run with one or with two nested entries), with a new template of a nested group and no
  root block in place of the first one. New classes ``nested_one`` and ``nested_two`` (one template of no root
  block, one parent a message) and ``two_entry`` (one template, two 16-byte entries) stand for the line-rate
  list's items of one template; ``nested``, which holds one to four parents and a root block of 4 to 8 bytes
  on the standard schema's template, stays. ``empty_nested`` takes a template of its own with a 4-byte root
  block and format-0 headers.
- Each rate runs at seeds 1 to 16, not 1 to 8.
- ``tb/rates_expect.mk`` holds the rate that the specification gives for each class (``RATES_EXPECT``), and the
  table fails where a class holds another rate or drops again at a lower one; the failed table is written beside
  the output as ``table.rst.failed``, so that make runs it again. ``make bench-rates-bad`` gained a bad input:
  the dense class given line rate with one seed of two dropping, which must fail.
- The specification's table splits the nested rows by the number of nested entries, and the line-rate list says
  "messages of one group of two or more entries".

Runs 141 to 144: the new classes with drawn header formats
-----------------------------------------------------------

Run 141 ran the seven new classes at every rate and seeds 1 to 16 (1,344 runs, 2 min 48 s). Run 142, in a copy
of the testbench outside the repository, put the full group of ``empty_groups`` in group 0 or 1 instead of 2,
and the one entry of ``empty_one`` in a fixed group instead of turning through them, at n = 1 and 2 (192
runs):

.. code-block:: text

   ==============  ====  =====  ======================  ==================  =======  ===================
   layout          n     Gb/s   seeds dropping above    DROPPED above, A/B  latency  note
   ==============  ====  =====  ======================  ==================  =======  ===================
   empty_groups    1     51.58  16 of 16 at 68.76       40/40               14
   empty_groups_a  1     51.58  16 of 16 at 68.76       40/40               11
   empty_groups_b  1     51.58  16 of 16 at 68.76       40/40               12
   empty_one_a     none         16 of 16 at the lowest  40/40                        drops at every rate
   empty_one_b     none         16 of 16 at the lowest  40/40                        drops at every rate
   empty_one_c     none         16 of 16 at the lowest  40/40                        drops at every rate
   ==============  ====  =====  ======================  ==================  =======  ===================

The position changes no rate; ``empty_groups`` (two entries in group 2) has the largest latency and stays as it
is. Run 143 was ``make -j 12 bench-rates`` with the header formats still drawn by the seed (4,608 rate runs, 7
min 36 s, every run passing): parents with one nested entry that change template held 77.4 Gb/s not extracted
and 51.6 Gb/s extracted; with two nested entries 88.4 Gb/s extracted and line rate not extracted. Run 144 put
the template-copy walker of run 139 on the classes that change template; run 152 repeats it on the final
classes.

Runs 149 and 150: the group header format
-----------------------------------------

Run 149, in a copy of the testbench outside the repository, sent the classes of fixed format-0 headers
(``single``, ``two_entry``, ``dense``) on a template with a format-1 (4-byte) header at every rate and seeds 1
to 16: single-entry messages of one template held 95.2 Gb/s (n = 12) against 91.7 Gb/s (n = 8), and the
other two line rate, as with format 0. Run 150 gave every template of the run format-0 headers in a copy of the
testbench, with the seed's draws kept (every class, 6 min 56 s): parents with two nested entries that change
template fell from line rate to 100.0 Gb/s (n = 32) not extracted and from 88.4 to 85.9 Gb/s (n = 5) extracted;
no other class's rate moved. The repository's rates test takes format 0 for every template of the run.

Run 151
-------

``make -j 12 bench-rates`` in the repository's build on the final testbench: 4,608 rate runs and 32 after idle
time, every run passing, every class at the rate that ``RATES_EXPECT`` gives, 7 min 27 s. The main table:

.. code-block:: text

   =========================  =========  ======  ======================  ==================  =======  ===================
   layout                     n          Gb/s    seeds dropping above    DROPPED above, A/B  latency  note
   =========================  =========  ======  ======================  ==================  =======  ===================
   single                     8          91.68   16 of 16 at 93.77       2/2                 12
   single_change              1          51.58   16 of 16 at 68.76       5/5                 11
   two_change_1               1          51.58   16 of 16 at 68.76       20/20               10
   two_change_2               line rate  103.14  none higher                                 14
   three_change_1             1          51.58   16 of 16 at 68.76       40/40               11
   three_change_2             line rate  103.14  none higher                                 13
   empty_groups               1          51.58   16 of 16 at 68.76       40/40               14
   empty_all                  none               16 of 16 at the lowest  40/40                        drops at every rate
   empty_one                  none               16 of 16 at the lowest  40/40                        drops at every rate
   empty_nested               12         95.20   16 of 16 at 97.06       9/9                 13
   empty_nested_one           6          88.39   16 of 16 at 91.68       6/6                 12
   empty_nested_two           none               16 of 16 at the lowest  40/40                        drops at every rate
   dense                      line rate  103.14  none higher                                 13
   book                       line rate  103.14  none higher                                 11
   groups                     line rate  103.14  none higher                                 13
   nested                     line rate  103.14  none higher                                 11
   two_entry                  line rate  103.14  none higher                                 12
   two_entry_change           line rate  103.14  none higher                                 13
   nested_one                 line rate  103.14  none higher                                 12
   nested_two                 line rate  103.14  none higher                                 11
   nested_change_one          3          77.36   16 of 16 at 82.51       40/40               12
   nested_change_two          32         100.00  16 of 16 at 103.14      8/8                 13
   nested_change_extract_one  1          51.58   16 of 16 at 68.76       20/20               10
   nested_change_extract_two  5          85.95   16 of 16 at 88.39       10/10               14
   =========================  =========  ======  ======================  ==================  =======  ===================

The idle-feed table:

.. code-block:: text

   ==================  =======  =======  ======================  ========  ====
   layout              latency  message  seeds                   range     note
   ==================  =======  =======  ======================  ========  ====
   one_change_idle     12       third    1, 2, 3, 4, 5, 6, 7, 8  12 to 12
   two_change_idle     15       third    1, 2, 3, 4, 5, 6, 7, 8  15 to 15
   three_change_idle   17       third    1, 2, 3, 4, 5, 6, 7, 8  17 to 17
   nested_change_idle  12       third    1, 2, 3, 4, 5, 6, 7, 8  12 to 12
   ==================  =======  =======  ======================  ========  ====

Against run 133 (eight seeds, drawn formats), every class kept from that run holds the same rate. At every point
either all sixteen seeds dropped or none did.

Run 152
-------

The template-copy walker of run 139 (``runs/41_template_copy.patch`` applied to a copy of the tree with the
final testbench, outside the repository) on the classes that change template, at every rate and seeds 1 to 16,
with ``single_change`` expected at n = 8 and the others at line rate (1,920 runs, every class as expected; run
144 on the testbench of drawn formats gave the same rates):

.. code-block:: text

   =========================  =========  ======  ====================  ==================  =======  ====
   layout                     n          Gb/s    seeds dropping above  DROPPED above, A/B  latency  note
   =========================  =========  ======  ====================  ==================  =======  ====
   single_change              8          91.68   16 of 16 at 93.77     2/2                 12
   two_change_1               line rate  103.14  none higher                               12
   two_change_2               line rate  103.14  none higher                               13
   three_change_1             line rate  103.14  none higher                               12
   three_change_2             line rate  103.14  none higher                               13
   two_entry_change           line rate  103.14  none higher                               12
   nested_change_one          line rate  103.14  none higher                               11
   nested_change_two          line rate  103.14  none higher                               11
   nested_change_extract_one  line rate  103.14  none higher                               12
   nested_change_extract_two  line rate  103.14  none higher                               13
   =========================  =========  ======  ====================  ==================  =======  ====

With that walker every layout that changes template holds the rate of its one-template form, the slowest
nested shapes included.

Runs 145 to 148: sign-off on the testbench of drawn formats
-----------------------------------------------------------

Run 145 is the whole sign-off with the record at commit 4cad30e (``make signoff-full SIGNOFF_RECORD=1``, -j 4,
3,529 s). Every figure that it wrote to ``runs/signoff.csv`` equals run 136's, so the file is unchanged; the
mutant survivors are the same six (3, 9, 26, 28, 101, 110), and 102 is proved equivalent by the check. The
verdicts (the goal's reason cut here at 150 characters):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      7 of 7 items passed, 10 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 49 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  lvs          7 of 7 items passed, 381 s
   PASS  crossings    5 of 5 items passed, 388 s
   PASS  equiv        6 of 6 items passed, 689 s
   PASS  parasitics   3 of 3 items passed, 752 s
   PASS  electrical   13 of 13 items passed, 752 s
   PASS  slack        36 of 36 items passed, 754 s
   PASS  corners      11 of 11 items passed, 754 s
   PASS  macros       11 of 11 items passed, 798 s
   PASS  coverage     3 of 3 items passed, 806 s
   PASS  power        4 of 4 items passed, 905 s
   PASS  bench        16 of 16 items passed, 1208 s
   PASS  ir           2 of 2 items passed, 1520 s
   PASS  rtl          7 of 7 items passed, 1789 s
   PASS  routing      6 of 6 items passed, 1982 s
   PASS  gatesim      24 of 24 items passed, 2720 s
   PASS  exceptions   3 of 3 items passed, 2792 s
   PASS  clocks       16 of 16 items passed, 2792 s
   PASS  constrained  19 of 19 items passed, 2792 s
   PASS  sdc          23 of 23 items passed, 2794 s
   PASS  drc          3 of 3 items passed, 3035 s
   PASS  mutants      2 of 2 items passed, 3376 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_latency_cycles: 15 (at most 13) [open: 15 cycles against at most 13, at messages that change to a template of two or three groups:
   PASS  faults       3 of 3 items passed, 135 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mdd (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

Run 146 is CI on 4cad30e (``.ci/run`` with an empty HOME in a clean clone): ``ci: PASS`` in 13 min 15 s. Run 147
was ``make checks`` in that clone, which holds no layout: it failed on every check that reads the layout's
results (``check-scan``, ``check-cells-all``, the layout checks, ``trial-top``, ``views-compare``,
``views-sdc-compare`` and six bad-input checks), each for a missing file, and passed the rest, ``bench-rates-bad``
included. Run 148 is ``make checks`` in the repository's build at 4cad30e, which holds run 117's layout:
``checks: PASS`` in 14 min 41 s.

Runs 153 to 155: sign-off on the final testbench
------------------------------------------------

Run 153 is the whole sign-off with the record at commit 96e8810 (``make signoff-full SIGNOFF_RECORD=1``, -j 4,
3,449 s): SIGNOFF OPEN with 29 passed and the latency goal open, and every figure written to
``runs/signoff.csv`` equal to runs 136's and 145's. The check's own proofs decided mutant 110 equivalent this
time, as in runs 124 and 132, so the control draw reads 19 of 20 (102 and 110 equivalent) and the survivors
are 3, 9, 26, 28 and 101. The verdicts, in the order that the run printed them:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 6 s
   PASS  rebuilt      7 of 7 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  crossings    5 of 5 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 348 s
   PASS  macros       11 of 11 items passed, 424 s
   PASS  coverage     3 of 3 items passed, 785 s
   PASS  bench        16 of 16 items passed, 824 s
   PASS  electrical   13 of 13 items passed, 846 s
   PASS  parasitics   3 of 3 items passed, 848 s
   PASS  corners      11 of 11 items passed, 851 s
   PASS  slack        36 of 36 items passed, 851 s
   PASS  power        4 of 4 items passed, 911 s
   PASS  ir           2 of 2 items passed, 1252 s
   PASS  routing      6 of 6 items passed, 1477 s
   PASS  rtl          7 of 7 items passed, 1585 s
   PASS  gatesim      24 of 24 items passed, 2694 s
   PASS  exceptions   3 of 3 items passed, 2796 s
   PASS  constrained  19 of 19 items passed, 2796 s
   PASS  clocks       16 of 16 items passed, 2796 s
   PASS  sdc          23 of 23 items passed, 2798 s
   PASS  drc          3 of 3 items passed, 2996 s
   PASS  mutants      2 of 2 items passed, 3302 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_latency_cycles: 15 (at most 13) [open: 15 cycles against at most 13, at messages that change to a template of two or three groups:
   PASS  faults       3 of 3 items passed, 132 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mdd (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

Run 154 is CI on 96e8810 (``.ci/run`` with an empty HOME in a clean clone): ``ci: PASS`` in 13 min 53 s. Run 155
is ``make checks`` in the repository's build at 96e8810: ``checks: PASS`` in 13 min 32 s.
