Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. A second reading of the plan added
cases S1 and S2. Rows T1 and T2 are architecture changes that the
testbench forced later; they were worked through in the same way before
the change was made. Rows T3 and T4 are faults of the plan's derivations
that failing cases showed after release 1.4; T3's count was worked through
against the RTL's registers for every extractor count and every other room
or credit flag of the pipeline. Each row gives the failing case, its severity, the change
that the specification made and the test or run that covers it. Test
names are the testbench's runs (``+test=NAME``) and the model-checking
targets of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 32-byte entry at byte 36 spans beats 2 to 4 and is issued when
       beat 2 has left the realign buffer, so its fields come out wrong.
     - serious
     - The walker hands the extractors a registered copy of the window it
       examined.
     - ``fields`` run: entries of 16 to 32 bytes at start offsets 0 to 15,
       every field checked; ``model_cases`` cases ``entry_layouts_*``
   * - R2
     - Five in-order records for five addresses of one bank overflow a
       two-entry write buffer that cannot drain while the bank is read.
     - serious
     - Four-entry buffer per bank; issue to a bank stops while its
       buffered addresses plus the addresses its records in flight may
       write would exceed four.
     - ``bank`` run: same-bank run with late B copies; the pipeline model
       of the first buffer scheme (no write into a full buffer)
   * - R3
     - Clearing gap and recovery by writing a whole entry back restores a
       last sequence number that traffic has moved on.
     - serious
     - A clear-flags command by security ID through lane 0 acts on the
       entry's current value.
     - ``commands`` run: clear flags during traffic with A and B 20 records
       apart; protocol model run ``protocol_old_clear``
   * - R4
     - One extractor per feed cannot recover header cycles, so
       header-dense packets fall four beats behind.
     - serious
     - The extractor count is chosen by the sustained header-dense run
       first, then by size.
     - ``make extractor-trial`` (runs 20 and 21): one extractor a feed
       drops 18 of 110 header-dense packets on each feed, two and three
       lose none, so the count is two
   * - R5
     - A core reset alone leaves the core side of the bridge toggles out
       of step with the fabric side.
     - serious
     - Toggles and their synchronizers are reset by ``hresetn`` alone;
       the core side answers ERROR at once while the core is in reset or
       sweeping.
     - ``core_reset`` and ``fabric_reset`` runs: each reset at each cycle
       of a write and a read, at both toggle parities, and an access in the
       first cycle after
   * - R6
     - Table contents survive power-up and reset, so garbage tags match
       and lost buffered writes leave stale sequence numbers.
     - serious
     - Every bank sweeps all 256 addresses after each core reset; feeds
       are ignored and table commands answered with ERROR until it ends.
     - ``core_reset`` run: core reset in mid-traffic; the four-state reset
       check (``make check-xprop``)
   * - R7
     - With duplicates at d of 2^31 and more, a sequence reset to 1 is
       dropped as a duplicate for ever.
     - serious
     - A duplicate lies at most 65535 behind; any other d but 1 is a gap.
     - ``commands`` run and ``model_cases`` case ``sequence_edges``
   * - R8
     - The bands did not fit the die height, and the outline was sized
       before the scan flops were swapped in.
     - serious
     - The outline is sized from the scan-swapped netlist, with a band
       table that adds up to the core height.
     - The floorplan report of band heights and densities; the floorplan
       check in CI
   * - R9
     - A 60 ps SRAM clock lead shrinks to about 32 ps at FF, and the clock
       pin sat at the far end of a cell-free channel.
     - minor
     - A lead of at least 40 ps at FF; pairs placed R180 and MX so the
       clock and address pins face the street.
     - FF hold on every SRAM input after the clock tree
   * - R10
     - ``ahb_irq`` was driven from ``clk`` but budgeted on ``hclk``.
     - minor
     - Synchronized into ``hclk`` and registered before the port.
     - The crossings check and the ``ahb_irq`` output timing
   * - R11
     - Row stubs inside the 5 um SRAM channels would get tap cells.
     - minor
     - Rows in the channels are removed before tap insertion.
     - The floorplan check counts instances inside each channel
   * - R12
     - Pairing from the two heads alone loses about 12% of issue slots to
       bank conflicts when A and B are skewed.
     - minor
     - Pairs are taken from the first two records of each queue.
     - ``workload`` run: ``feed_gbps`` with skewed copies
   * - R13
     - The output queue must hold every record in flight, or issue
       throttles with ``rec_ready`` high.
     - minor
     - Room for eight records in flight; bypass when empty.
     - ``latency`` run and the ``backpressure`` run's ``rec_ready``
       patterns
   * - R14
     - A template spans several schema words, so a live update can be read
       half written.
     - minor
     - Schema accesses only while the feed is disabled and idle; ERROR
       otherwise.
     - ``commands`` run: schema write to an enabled feed gives ERROR and
       changes nothing
   * - R15
     - No rule for realign overflow or for lengths past the packet or
       below their minimum.
     - minor
     - The rest of the packet is dropped to ``tlast`` and counted once.
     - ``malformed`` run and ``model_cases`` cases ``malformed_*``
   * - R16
     - Scan shift clocks the SRAMs with random enables and rewrites the
       tables.
     - minor
     - The wrappers hold chip enable low while ``scan_en`` is high.
     - The scan shift simulation (``make check-scan``) checks the SRAM
       contents
   * - R17
     - Host commands could wait without limit behind records or the
       output-room check.
     - minor
     - Host commands take lane 0 at the next issue cycle and need no
       output room.
     - ``commands`` run: a table read with ``rec_ready`` low at line rate
   * - S1
     - Reserving a write-buffer entry per record lets one instrument issue
       one record a cycle, so 1.8 records a cycle of one instrument build
       a backlog that the queues cannot hold.
     - serious
     - Reservation per distinct address; writes to one buffered address
       merge.
     - ``bank`` run: one instrument on both feeds at line rate
   * - S2
     - A second gap while the recovery bit is set queued no request, and
       clear flags then erased the only mark.
     - serious
     - Every gap record queues a request; the host resynchronizes when
       ``RQ_DROPPED`` moves.
     - ``mixed`` run and ``model_cases`` case ``gaps_untracked``; protocol
       model runs ``protocol_old_request`` and ``protocol_old_resync``
   * - T1
     - On a template change the walker waits for up to seven schema reads
       while beats arrive, so a 90-byte packet after an unknown message
       overran the four-beat buffer and was dropped as malformed.
     - serious
     - An eight-beat input buffer behind the four-beat window, the template
       word read first and ahead of the next message.
     - ``latency``, ``workload`` and ``malformed`` runs; the walker's unit
       sweep of message sizes and root lengths
   * - T2
     - With write-buffer space held from issue to drain, a bank's four
       entries were all held in 4.9% of bank-cycles when instruments spread
       over the table, and header-dense packets were dropped.
     - serious
     - Writes go straight to the SRAM when the bank is idle; only a write
       that meets a read is buffered, and a read waits only in a cycle in
       which it would displace a due write into a full buffer.
     - ``header_dense`` and ``bank`` runs; the sequencer's unit bench
       against a serial reference; model runs ``pipeline_data``,
       ``pipeline_data_buffer2``, ``pipeline_data_banks`` and the wrong-rule
       runs ``pipeline_wrong_buffer_read``, ``pipeline_wrong_merge``,
       ``pipeline_wrong_evict`` and ``pipeline_wrong_wait``.
       ``pipeline_progress`` and ``pipeline_progress_queue8`` fail: one
       feed can starve the other under output back-pressure.
   * - T3
     - The walker chooses an issue from the entry queue's registered room
       flag and registers the choice, and the extractor has two stages, so
       entries of four issue cycles can reach the queue after the flag last
       showed room. With room for three, 60 entries of 8 bytes under output
       back-pressure put 18 entries into the queue's 16 places, and the
       feed's records were reordered, repeated and lost.
     - serious
     - The queue keeps room for ``4 * EXTRACTORS`` entries (release 1.5).
     - ``queue_fill`` test at the end of the ``backpressure`` run
   * - T4
     - A change of template costs three to seven schema reads, one a cycle,
       and only a packet's first template word is read ahead, so three
       messages of one entry a group that change to three-group templates
       after an idle feed take 17 cycles at the third message, and the
       latency budget's three cycles in hand do not cover them.
     - serious
     - None: the schema port reads in every cycle of the packets that
       miss, so meeting the limit needs more schema bandwidth. A walker
       that keeps the template before and reads word a of the next group
       first still gives 15 cycles (run 134). One that holds every
       template in flops gives 11 cycles in simulation but fills the
       frozen core to about 61.6% (run 139), and was not laid out. The interface
       specification's Latency and Throughput paragraphs state the layouts
       that miss the targets, and the latency goal stays open.
     - ``latency`` run, whose figure covers every record; ``make
       bench-rates``, run 151
