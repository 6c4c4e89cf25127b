Run 122: throughput and latency by layout class
===============================================

``make bench-rates`` runs the testbench's rates test once for each layout class and offered rate, and
writes ``build/rates/table.rst``. Each run sends 40 packets of about 1,400 bytes of one class on each feed,
with an idle cycle after every n-th beat (n of 32, 16, 12, 10, 8, 6, 5, 4, 3, 2 and 1, and none for line
rate), ``rec_ready`` high and ``EXTRACTORS`` = 2 as built. Feed A's instruments sit in banks 0 to 3 and feed
B's in banks 4 to 7, and the records of each feed take its banks in turn, so that no bank conflict enters the
figures. A packet counts as dropped when ``DROPPED`` counts it or when one of its records is missing. The
latency is counted as the interface specification's Latency paragraph counts it, from the cycle in which the
entry's last byte is on the port to the cycle in which its record is on ``rec_data``. The 168 runs took
41.9 s at -j 4, and each passed every check of the testbench. Four classes sent after idle time are run
besides, at seeds 1 to 8, and tabulated in ``build/rates/idle.rst`` (section After idle time).

Run 122 is ``make -j 4 bench-rates`` at commit 39c2295, the RTL and testbench of release 1.5: the 168 runs
of the table and the 32 runs after idle time took 35 s, every run passed every check of the testbench, and
both tables are those given below.

Results
-------

.. list-table::
   :header-rows: 1

   * - class
     - layout
     - highest rate without a drop
     - dropped at the next higher rate, A/B of 40
     - dropped at line rate, A/B
     - largest latency, cycles
   * - single-entry messages, one template
     - ``single``: a 16-byte entry, 29 bytes a message
     - n = 8, 91.71 Gb/s
     - 1/1 at n = 10 (93.79 Gb/s)
     - 40/40
     - 11
   * - single-entry messages, changing template
     - ``single_change``: four one-group templates in turn
     - n = 1, 51.58 Gb/s
     - 5/5 at n = 2 (68.77 Gb/s)
     - 40/40
     - 10
   * - change to two groups, one entry a group
     - ``two_change_1``: four two-group templates in turn, 48 bytes
     - n = 1, 51.58 Gb/s
     - 20/20 at n = 2
     - 40/40
     - 9
   * - change to two groups, two entries a group
     - ``two_change_2``: 80 bytes
     - line rate, 103.14 Gb/s
     - none
     - 0/0
     - 11
   * - change to three groups, one entry a group
     - ``three_change_1``: four three-group templates in turn, 67 bytes
     - n = 1, 51.58 Gb/s
     - 40/40 at n = 2
     - 40/40
     - 10
   * - change to three groups, two entries a group
     - ``three_change_2``: 115 bytes
     - line rate, 103.14 Gb/s
     - none
     - 0/0
     - 11
   * - groups with no entries
     - ``empty_groups``: three groups, two of them empty and one of two entries, one template
     - n = 1, 51.58 Gb/s
     - 40/40 at n = 2
     - 40/40
     - 13
   * - parents with empty nested groups
     - ``empty_nested``: three parent entries, each with an empty nested group
     - n = 12, 95.23 Gb/s
     - 2/2 at n = 16 (97.10 Gb/s)
     - 20/20
     - 11
   * - control
     - ``dense``: nine messages of eight 16-byte entries a packet
     - line rate
     - none
     - 0/0
     - 10
   * - control
     - ``book``: two to eight entries of 16 to 32 bytes
     - line rate
     - none
     - 0/0
     - 10
   * - control
     - ``groups``: two or three groups of two entries, one template a packet
     - line rate
     - none
     - 0/0
     - 10
   * - control
     - ``nested``: one to four parents with one or two nested entries, one template
     - line rate
     - none
     - 0/0
     - 10
   * - claim
     - ``two_entry_change``: two 16-byte entries, four one-group templates in turn
     - line rate
     - none
     - 0/0
     - 11
   * - claim
     - ``nested_change``: one parent with one or two nested entries, four templates of one nested group in
       turn
     - n = 6, 88.42 Gb/s
     - 3/3 at n = 8 (91.70 Gb/s)
     - 38/38
     - 14

The latency is the largest of the runs without a drop. Lines of the runs at the edge of the last class::

    RATES layout=nested_change idle_every=0 packets=40 offered_gbps=103.14,103.14 dropped=38,38 lost=37,37 records=1045 latency=16
    RATES layout=nested_change idle_every=8 packets=40 offered_gbps=91.69,91.70 dropped=3,3 lost=3,3 records=1901 latency=17
    RATES layout=nested_change idle_every=6 packets=40 offered_gbps=88.42,88.42 dropped=0,0 lost=0,0 records=1932 latency=14

The four layouts that the Throughput paragraph delivers in full drop nothing at line rate, and neither do
two-entry messages that change template every message, nor changes to two- and three-group templates at two
entries a group. A parent of one entry with one or two nested entries is delivered in full under one template,
but when every message takes another template of one nested group, 38 of 40 packets a feed drop at line rate.
That layout has two or three entries a message, so it is not among the exceptions that the paragraph gives, and
the paragraph's list is not true of the design. Single-entry messages under one template sustain 91.71 Gb/s,
and each layout that changes template at one entry a group, or that has empty groups, sustains only an idle
cycle after every beat.

After idle time
---------------

In the four classes sent after idle time, feed A alone carries 40 packets of three messages, each packet
after 150 idle cycles, with feed B idle, ``rec_ready`` high and feed A's instruments over all eight banks.
Every message takes the next of four templates, the first message of a packet included, with one 16-byte
entry a group. These classes differ from those above in that the walker starts every packet with nothing in
hand, and no offered rate is scanned (``+idle_every`` is 0). The latency of a message is the largest of its
records.

.. list-table::
   :header-rows: 1

   * - class
     - layout
     - largest latency of the first, second and third message, cycles
     - dropped, seeds 1 to 8
   * - control, change to one group
     - ``one_change_idle``: four one-group templates, 29 bytes a message
     - 10, 11, 12
     - none
   * - change to two groups
     - ``two_change_idle``: four two-group templates, 48 bytes
     - 11, 13, 15
     - none
   * - change to three groups
     - ``three_change_idle``: four three-group templates, 67 bytes
     - 12, 14, 17
     - none
   * - change to one nested group
     - ``nested_change_idle``: one parent with one nested entry, four templates of one nested group
     - 10, 11, 12
     - none

The eight seeds gave the same figures run by run. A packet of ``three_change_idle`` has nine records, so its
ninth record shares the bank of its first, which was on ``rec_data`` 18 cycles before the ninth was.
Changes to three groups exceed the 13 cycles of the interface specification's Latency paragraph at the
second and third message of the packet, and changes to two groups at the third.

The cause was read from a copy of the testbench, outside the repository, with probes on feed A's walker
(seed 1, the packet whose first beat is on the port in cycle 8733, 14 beats). The schema memory has one port
a feed, and a template change reads the template word and words a and b of each group, one word a cycle:
seven reads for three groups, five for two and three for one. A parent with a nested group that is not
extracted takes four, since word b of that group is stepped over.

.. list-table::
   :header-rows: 1

   * - cycle
     - beat on the port
     - walker
     - schema read
   * - 8735
     - 2
     -
     - template word of message 0, read ahead
   * - 8736 to 8741
     - 3 to 8
     - takes message 0 in 8736
     - words 1 to 6 of message 0
   * - 8742 to 8748
     - 9 to 13, the last in 8746
     - issues the last entry of message 0 and takes message 1 in 8742
     - words 0 to 6 of message 1
   * - 8749 to 8755
     -
     - issues the last entry of message 1 and takes message 2 in 8749
     - words 0 to 6 of message 2
   * - 8756
     -
     - issues the last entry of message 2
     -

The record of that entry is on ``rec_data`` in cycle 8763, 17 cycles after the packet's last beat. Only the
first template word of the packet is read ahead. The read-ahead takes a cycle in which the port is free, and
from 8736 on every cycle of the port goes to a load until the third template is in, so the loads of the
three messages run back to back (21 reads) while the packet lasts 14 beats. The walker issues an entry in
the cycle after word b of its group is read, and the record follows seven cycles later.

For a packet of messages that each change template, the latency of an entry is therefore

    9 + R - (E - F) cycles, and at least 10,

where R is the number of schema reads of the packet up to and including word b of the entry's group, F is
the cycle in which the packet's first beat is on the port and E the cycle of the entry's last byte. In the
terms of the specification's latency budget this is the budget's 10 cycles plus R - (E - F) - 1 schema reads
that the input does not hide. It gives every figure of the table above at seed 1 (for the last entry of
message 2 of ``three_change_idle``, 9 + 21 - 13 = 17). The specification allows for the reads of one
template (10 + 7 = 17 cycles), but the reads of every earlier change of the packet add to them, so 17 is not
a bound of the design. Each further message adds the reads of its template less its beats, about 2.8
cycles for three groups of 16-byte entries (7 reads, 4.2 beats), 2 for two groups and 1.2 for one, until the
walker falls eight beats behind and the packet is dropped.

No class without a drop exceeds 17 cycles. The largest are 17 for ``three_change_idle`` and 14 for
``nested_change`` at n = 6 among the classes of the table above. In the copy with probes, with more
messages a packet and seed 1 only, a fourth three-group message made every packet drop, five two-group
messages gave 18 cycles and ten one-group messages 19 cycles, both without a drop (their records beyond the
eighth share banks with the first records of the packet).

Sign-off bench
--------------

The latency run of design.json (run 119, ``signoff run signoff/mdd.toml --only lock,design,bench,coverage -j 4``
on release 1.5's RTL and testbench) sends 480 packets of three to five messages back to back, with the records
of a packet in distinct banks, after its traffic of one message in flight::

    latency of a change to 2 groups: 15 cycles at the message, 13 cycles at the later ones of its packet
    latency of a change to 3 groups: 15 cycles at the message, 14 cycles at the later ones of its packet
    FIGURE latency_cycles 12

Messages that keep their template or change to a one-group template stay within 10 and 12 cycles. Seeds 1 to 8
of the same run, tried on the sign-off command's build of the testbench while the test was written, gave a
figure of 11 to 13 and 15 cycles at most for the changes to two or three groups.
The workload run's ``FIGURE feed_gbps`` read 103.12 Gb/s, from 729 of 729 packets on feed A and 734 of 734
on feed B decoded whole.

``make bench-rates-bad`` failed, as it should, on an unknown layout of each table and on a cut result line of
each, in ``make checks`` (run 123).

Not checked
-----------

Each rates run used seed 1. Seeds 2 to 4 were run only at fifteen layouts and rates near the edges, on the
sign-off command's build of the testbench, and gave the same drops except ``nested_change`` at n = 8 (2 to 3 packets on
feed A, 0 to 2 on B) and a latency of 15 at n = 6 for seed 4. Rates below an idle cycle after every beat were
not run, so for the layouts that sustain only n = 1 the limit between 51.58 and 68.77 Gb/s is not known.
``EXTRACTORS`` of 1 and 3, output back-pressure, and the two feeds carrying copies of the same instruments in
the same banks were not run. The latency run's changes to three groups use two templates whose middle group is
not extracted, to keep a packet's records within the eight banks, so packets of three such messages with every
group extracted were not run there (``three_change_idle`` runs them after idle time). The classes after idle
time were not run with traffic on feed B, under back-pressure or at ``EXTRACTORS`` of 1 and 3, and their
packets all have the same sizes, so their seeds change only the instruments and fields. The latency formula
was compared with the probe traces of one packet of each class at seed 1. The runs with longer packets used
a changed copy of the testbench and are not in the repository.
