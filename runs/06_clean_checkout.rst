Rebuild from a clean checkout
=============================

Run 9 is ``make signoff`` in a fresh clone of commit 560d0ea, the commit that landed with run 8, with an empty
build folder. Synthesis gave the same netlist and the layout flow wrote a ``7_eco.def`` equal byte for byte to a
second build of the same commit in another folder (SHA-256 7b095473...), so the layout repeats exactly at six
threads. The sign-off figures are those of run 8:

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - setup, func SS
     - +80.3 ps
     - +80.3 ps
   * - hold, func FF
     - +4.9 ps
     - +4.9 ps
   * - IR drop
     - 1.84%
     - 1.84%
   * - power
     - 103.2 mW
     - 103.2 mW
   * - placed instances
     - 111,866
     - 111,866

The run ended in SIGNOFF FAIL. Lines of its report::

    ERROR drc          0 of 1 items passed, 235 s
            error run: files.gds: there is no file build/pnr/results/asap7/mdd/base/7_eco.gds
    ERROR lvs          0 of 1 items passed, 235 s
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mdd: run once with --record, and commit it
    SIGNOFF FAIL mdd (not signed off): 24 passed; failed: drc, lvs, record; open: mutants

Every other check passed, and so did the project's checks after it. ``make build`` ran the layout to the ECO
stage but not the GDS step, which the earlier runs had started by hand; it now builds the GDS and the hand-off
views. The record check needs a first run with ``--record`` (``make signoff SIGNOFF_RECORD=1``), whose figures are
committed in ``runs/signoff.csv``. The lock check had nothing to compare in that clone, because the locked copy
lies beside the project's own checkout only.

In a checkout laid anew over its old build folder the stages followed file dates, so the whole layout was built
again although no input had changed. The stages now depend on copies of their scripts and settings that change
only with their content.
