Extractor trial and the size of the design
==========================================

The specification chose two extractors a feed and gave one extractor a reason for failing that no run held:
one 16-byte entry a cycle as the arrival rate. Headers take input bytes too, so entries arrive at fewer than one
a cycle, and only a run can decide. ``make extractor-trial`` copies the RTL, changes the default of
``EXTRACTORS`` at the top, synthesizes it with the flow's settings unchanged and runs the testbench's
header-dense and workload runs on that RTL. Runs 20 and 21 are its two counts. Run 19 rebuilt the design of
commit 6354548 on a new machine as the reference: its routed DEF is equal byte for byte to that of run 18.

Results
-------

Lines of ``build/trial/summary.txt``::

    extractors 1: 80251 cells, 22006 flops; test header_dense: 40 errors (bench 0, reference 40, bus 0), 14400 records, cycle 19758; BENCH FAIL
    extractors 1: 80251 cells, 22006 flops; test workload: 0 errors (bench 0, reference 0, bus 0), 24765 records, cycle 46700; BENCH PASS
    extractors 3: 114232 cells, 23978 flops; test header_dense: 0 errors (bench 0, reference 0, bus 0), 15840 records, cycle 18277; BENCH PASS
    extractors 3: 114232 cells, 23978 flops; test workload: 0 errors (bench 0, reference 0, bus 0), 24765 records, cycle 46700; BENCH PASS

At one extractor the header-dense run reads 918 messages and 18 dropped packets on each feed, where 990 and 0
are expected::

    ERROR reference, cycle 18119: header_dense: counter at 0x00000084 reads 918, expected 990 to 990
    ERROR reference, cycle 18119: header_dense: counter at 0x0000008c reads 18, expected 0 to 0

.. list-table::
   :header-rows: 1

   * - extractors a feed
     - cells
     - flops
     - header-dense run
     - workload run
   * - 1 (run 20)
     - 80,251
     - 22,006
     - 18 of 110 packets a feed dropped
     - no loss, 103.14 Gb/s
   * - 2 (run 19)
     - 92,511
     - 22,992
     - no loss
     - no loss, 103.14 Gb/s
   * - 3 (run 21)
     - 114,232
     - 23,978
     - no loss
     - no loss, 103.14 Gb/s

One extractor saves 12,260 cells but loses entries, and three cost 21,721 more, so the count stays at two.
The extractors are not the bulk of the design: the flops of the queues, the output queue and the capture
stages stay the same at every count.

Placed instances
----------------

``make layout-size`` counts the components of the routed DEF by class (scripts/placed_classes.py). On run 19:
63,243 logic cells, 22,993 flops with the lockup latch, 3,795 inverters on flop outputs, 1,187 clock gates,
1,801 clock tree cells, 1,696 port buffers, 7,685 hold buffers and 9,010 other repair buffers, which make the
111,410 placed instances that sign-off reports. Those leave out the 3,003 tap cells, the 18 macros and the
124,585 decap and fill cells. A DEF cut off inside its component list fails the count (``placed classes: FAIL
unparsed component line``).

The specification now gives the measured size at two extractors with the estimate beside it, and signoff/pending
no longer holds the size. What was not run: the trial counts were not placed, so their placed sizes are not
known; the workload and header-dense runs used one seed each.
