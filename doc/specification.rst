Specification
=============

The ``mdd`` block decodes the A and B copies of one exchange channel
group's futures market-data feed and keeps the sequence state of the
group's instruments. Each copy arrives as SBE packets on a 128-bit
AXI4-Stream port that has no backpressure. For each feed a message walker
follows the packet, message and group headers with the help of a schema
memory, and entry extractors turn the group entries into 192-bit
normalized records. The sequencer checks each record against a
direct-mapped table of 2048 instruments held in eight SRAM banks. It drops
the duplicates that the second copy brings, flags gaps with a recovery
request, and hands up to two records per cycle to the book builder. A host
programs the block over AHB-Lite on the fabric clock. The chip's 552-bit
raw-capture bus passes through the block in two register stages.

The block is built flat, as one level, on ASAP7 with the yield-approved
cell list. The behaviour at the ports and registers is specified in
Interface. Figures here that depend on a later run, such as cell counts,
the final outline and slack, are estimates and are marked as such.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - value
   * - core clock ``clk``
     - 805.664 MHz (1.241 ns)
   * - fabric clock ``hclk``
     - 400 MHz (2.5 ns), asynchronous to ``clk``
   * - shift clock
     - 100 MHz on both clock ports
   * - setup uncertainty
     - 3% of the period (37.2 ps on ``clk``, 75 ps on ``hclk``, 300 ps in
       shift mode)
   * - hold uncertainty
     - 8 ps
   * - corners
     - setup at SS (0.63 V, 100 C) with OCV, hold at SS and FF
   * - port delays
     - as in the table of section Port budgets
   * - throughput
     - both feeds at line rate (103.1 Gb/s) for entries of 16 bytes and
       up, measured by the sustained testbench run as at least 100 Gb/s on
       the slower feed
   * - latency
     - at most 13 cycles from an entry's last beat to its record, without
       bank conflict
   * - size
     - 92,511 cells at synthesis and 107,381 placed instances (fill,
       decap and tap cells not counted) with two extractors a feed, and
       18 SRAM macros; the estimate before the RTL was about 50,000
       placed instances (section Size and extractor count)
   * - outline
     - a 1.4:1 rectangle, long side west to east, at 50% utilization at
       the floorplan, fixed at RTL freeze
   * - layers
     - signals on M1 to M7, supply straps on M8 and M9
   * - Vt mix
     - SLVT at most 25% of the instances
   * - cell list
     - no instance outside the yield-approved list in any netlist or in
       the routed database
   * - static IR drop
     - 3% of the supply on each rail, with 0.9 mW for each SRAM
   * - test
     - full scan with synchronous reset, 16 chains balanced within 10%,
       clock gating throughout

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - used by
   * - ``clk``
     - 805.664 MHz
     - the MAC cluster (the 25.78125 Gb/s lane rate over 32)
     - every unit except the fabric side of ``ahb_bridge``
   * - ``hclk``
     - 400 MHz
     - the chip fabric
     - the fabric side of ``ahb_bridge`` and the ``ahb_irq`` register

Both resets are active low and asynchronous at their pins. Each one passes
a two-flop synchronizer in the clock of the logic that it resets and then
acts as a synchronous reset. ``rst_n`` resets the core in ``clk``.
``hresetn`` is synchronized twice, into ``hclk`` for the fabric side of the
bridge and into ``clk`` for the core side of the bridge, so the request and
acknowledge toggles are always reset together and a core reset leaves them
alone. Flip-flops have a synchronous reset or none. Datapath registers
whose contents are qualified by a valid bit have no reset, and neither do
the capture stages, which pass data in every state. The least length of
each reset and the effect of each one alone are given in Interface,
section Resets. After a core reset the state tables are swept for 256
cycles, as described under Memories.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - notes
   * - ``func``
     - ``clk`` at 805.664 MHz, ``hclk`` at 400 MHz
     - low
     - the operating mode
   * - ``shift``
     - 100 MHz on ``clk`` and ``hclk``
     - high
     - every clock gate is open and every SRAM chip enable is held low

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - unit
     - copies
     - function
   * - ``feed_in``
     - 2
     - port register and eight-beat realign buffer, which presents a
       64-byte window of four beats
   * - ``msg_walker``
     - 2
     - packet, message and group headers, schema lookup, entry positions,
       and the stepping over of nested groups and unknown trailing bytes
       by their stated lengths
   * - ``entry_extractor``
     - ``EXTRACTORS`` per feed (2, 1 to 3 accepted)
     - one entry of 8 to 32 bytes per cycle, by a byte shifter and a field
       split into the 192-bit record, in two stages
   * - ``entry_queue``
     - 2
     - record queue of each feed, in flops, between the extractors and the
       sequencer
   * - ``sequencer``
     - 1
     - lane pairing, table index, bank access, compare and update loop,
       forwarding and classification
   * - ``state_bank``
     - 8
     - two 256x34 SRAMs, a four-entry write buffer and the interface
       registers
   * - ``rec_out``
     - 1
     - output queue and port registers of both record lanes
   * - ``ahb_bridge``
     - 1
     - AHB-Lite slave in ``hclk`` with a request and acknowledge handshake
       into ``clk``
   * - ``ctrl_regs``
     - 1
     - registers, counters, the recovery request queue, table command
       sequencing, schema access and the interrupt
   * - ``cap_pipe``
     - 1
     - the two capture stages

In each cycle the walker of a feed looks for entries that lie whole in its
window and issues up to ``EXTRACTORS`` of them to the extractors. With the
entry positions it passes a registered copy of the window that it
examined. The extractors shift from that copy because by the time they run
the realign buffer has moved on by a beat, and an entry that spans three
beats would lose its first bytes. Entries of a group without nested groups
lie at a fixed stride, so several of them can be issued together. An entry
that nested groups follow is issued on its own. Issuing more than one
entry per cycle lets the walker make up the cycles that it spends on
headers. An entry longer than 32 bytes is extracted from its first 32
bytes, and the rest of it is stepped over. Malformed packets are handled
as in Interface, section Decoding rules.

The walker issues only in a cycle in which the queue of its feed reports
room for ``4 * EXTRACTORS`` entries. The walker registers each issue and
the extractor has two stages, so an entry reaches the queue three cycles
after the walker chose it, and the registered room flag counts it one cycle
later. Up to four cycles of issued entries can therefore be on their way
when the flag falls, and the extractors never have to stall.

The decode latency runs from the cycle in which an entry's last byte is on
the port to the cycle in which its record is on ``rec_data``. It is
budgeted as follows.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - port register
     - 1
   * - realign window
     - 1
   * - walker
     - 1
   * - extractor
     - 2
   * - entry queue
     - 1
   * - sequencer issue
     - 1
   * - SRAM read
     - 1
   * - compare and record
     - 1
   * - port register
     - 1
   * - total
     - 10

The entry queue is bypassed when it is empty, so a record can issue in the
cycle after its push, and the record leaves the compare stage straight for
the output queue. The output queue is bypassed when it is empty and
``rec_ready`` is high. The 13-cycle limit then leaves three cycles in hand.
A change of template costs three to seven schema reads, one a cycle, and
only a packet's first template word is read ahead, so the three cycles
cover the reads of a one-group template that the beats do not hide, and
the reads of larger templates in messages of one entry a group exceed
them (Interface, section Decoding rules, Latency). Any wait in the entry
queue or the output queue counts against the cycles in hand, and a bank
conflict is outside the limit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size, um
     - count
     - contents
   * - schema
     - ``fakeram7_256x32``
     - 8.36 by 42.0
     - 2, one per feed
     - template and group descriptors (Interface, section Schema memory)
   * - instrument state
     - ``fakeram7_256x34``
     - 8.93 by 42.0
     - 16, two per bank
     - a 68-bit entry of tag (32), last sequence number (32), valid, gap,
       recovery and parity

Each macro sits behind a wrapper (``sram_schema``, ``sram_state``) with
chip-enable and write-enable ports and a behavioural model for the
testbench. The wrapper holds chip enable low while ``scan_en`` is high, so
scan shift leaves the tables unchanged. The kit gives these macros a
typical view only (0.7 V, 25 C). Every timing and power figure that rests
on them is therefore an estimate, and the constraints derate their arcs by
10%.

A feed's schema memory is accessed only while the feed is disabled and
idle, so a lookup never sees a template half written. One feed can be
reloaded while the other carries traffic. The schema memories are not
swept and keep their words through both resets. After power-up they hold
arbitrary words, so the host loads them before it enables a feed.

The state SRAMs are swept after every core reset. Each bank writes an
invalid entry with correct parity to all 256 addresses, all banks at once,
which takes 256 cycles. Until the sweep ends the feeds are ignored and
every host access is answered with ERROR. The host then installs its
instruments again.

Sequencer
---------

The table index of a security ID is given in Interface, section Instrument
table and classification. Its low three bits select the bank and the upper
eight bits the address within the bank. An install returns the previous
contents of the entry, so the host sees a collision.

In each cycle the sequencer takes up to two records from the first two
entries of each queue. It prefers the two heads, then the first two
entries of one feed, and it takes only a pair that does not need two
different addresses of one bank. Records of one feed keep their order, and
lane 0 carries the older record of a pair. Taking pairs from the first two
entries of both queues, rather than from the heads alone, keeps bank
conflicts from costing more issue slots than the headers leave free when
the A and B copies are skewed.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - issue
     - pair selection, table index, bank and buffer checks, SRAM address
   * - SRAM read
     - the bank is read, or the write buffer supplies a buffered entry
   * - read register
     - the entry is registered, and the compares against the
       predecessor in the pipeline and against lane 0 are precomputed
   * - compare
     - selection of the last sequence number, classification, entry
       update, forwarding and the record to ``rec_out``

In the compare cycle the last sequence number comes from the read
register, from the forwarding path, or from lane 0 of the same cycle. A
record whose index matches one in flight does not read the bank and takes
the forwarded value. The comparison of lane 1 against lane 0 and of each
record against its predecessor in the pipeline are computed a stage early,
so the one-cycle loop holds only the select, the decision and the forward
mux. Classification and the entry updates follow the table in Interface,
section Instrument table and classification. The recovery requests that
gap records raise go to a queue of 16 in ``ctrl_regs``, which accepts up
to two per cycle.

Each bank has a write buffer of four entries. A write goes straight to
the SRAM in a cycle when the bank is not read, and only a write that meets
a read of its bank is buffered; it drains in the next cycle without a
read. An entry keeps its address after it drains, writes to a buffered
address update it in place, and a record whose address is buffered takes
the buffered value and skips the table read. A read is held back only in a
cycle in which it would displace a due write and the buffer has no free
entry. Two such cycles can follow each other, when the write that meets a
read takes the last entry. No record holds buffer space from issue on, so a bank with many
addresses in flight does not stall its feed; a run of records for
different addresses of one bank issues at full rate unless the bank is
read in every cycle. Each bank makes one table lookup a cycle, so the
throughput of Interface holds while no bank takes more than about one
looked-up record a cycle.

This scheme replaced a first one in which every record reserved a buffer
entry per distinct address from issue until its write drained. That one
was model-checked, but with instruments spread evenly over the table the
four entries of a bank were all held in 4.9% of bank-cycles, so a head
waited and header-dense packets were dropped. The write-through scheme is
checked against a serial reference in the sequencer's unit bench, by the
top-level testbench and by the pipeline model (section Pipeline model
check).

Host table commands travel through the pipeline in lane 0, so they are
ordered with the records and take part in forwarding. A command takes lane
0 at the next issue cycle, ahead of any record not yet issued, and needs no
room in the output queue, so an AHB transfer never waits on ``rec_ready``.
Clear flags acts on the current value of the entry and leaves tag and last
sequence number as they are, because writing back an entry that the host
had read would restore a last sequence number that traffic has since moved
on.

Issue waits while the output queue lacks room for every record in flight,
so nothing stalls after issue. The room is derived in section Output queue
room.

Pipeline model check
~~~~~~~~~~~~~~~~~~~~

The pipeline and its state banks are checked by a Murphi model that takes
one step per clock edge. It has both lanes in the issue register (the cycle
in which the bank is read), the read register, compare and the result
registers, whose write reaches the bank in the cycle after compare. Each
bank has its macro, which returns a word in the cycle after the read, and
its write buffer with the present and dirty flag and address of every
entry, the drain offer made a cycle ahead, the read wait and the
registered match of the due write against the buffer. Issue decides the
bank reads as the sequencer does: a slot that matches one in the issue or
read register reads nothing, a first head whose address is in a ready
entry reads nothing, and every other slot, the second entry of a feed and
the host command included, reads its bank.

A table entry is reduced to one bit, which tells whether a copy (the macro
word, a buffer entry, a register of the pipeline) equals the value that a
serial model of the table holds. A write at compare marks every other
copy of that index out of date. The pipeline is in order, so the serial
order is the order of compare. Whether a record writes is chosen freely at
compare. A host command is a lane 0 slot that may write or not, which
covers install (always written), clear flags (written when tracked) and
read (never written). The data runs take any legal issue in each cycle,
which covers every queue content and pairing policy. The progress runs
have the entry queues and the pairing policy as built, and do not track
values.

The model checks that every compare takes the serial model's value and
never a word that the bank did not deliver, that a store always finds an
entry that is not dirty, that no address is buffered twice, that no
record enters a full output queue, and that a feed head waits at most a
stated number of cycles in which the output queue has room and no command
is about (a pending command at most that number of cycles in all).

The scheme depends on the rules below. Each has a model run that keeps a
wrong version of the rule and must stop on its error.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - rule
     - wrong version and its error
   * - A read of a buffered address takes the entry as it stands after the
       read cycle, whatever the macro returns.
     - the read register takes the macro word: a compare sees an old value
   * - A write that merges into an entry in a cycle in which its bank is
       read leaves the entry dirty, so that it drains later.
     - the merge marks the entry clean: the entry is taken over by another
       address and the macro keeps the old value
   * - An entry that a store can take in the current cycle (the first entry
       that is not dirty, while the bank is written and read) is not ready.
       No first head skips its read on it, and the due write is not
       counted as merging into it.
     - the entry counts as ready: the due write finds every entry dirty
   * - A slot issues into a bank only while the write due in the next cycle
       cannot find every entry dirty or merges into a ready entry.
     - no read wait: the due write finds every entry dirty
   * - A record two cycles behind one of the same index takes that record's
       result into the read register.
     - no forwarding there: a compare takes a word that was never read
   * - Issue uses the output room after the last edge.
     - the room of the cycle before: a record enters a full output queue

A head that is passed over for the other feed's pair keeps its mark until
it issues, and while it is marked the other feed issues only with it. The
model found why. With a mark that lasted one cycle, one bank holding feed
A's head on one address and a stream of feed B pairs on another (so the
two heads never pair), and an output queue drained by two records every
other cycle, feed B's pair ranked above A's single record in every cycle
with room for two, and in the next cycle the room check held all issue and
the mark was lost, so A's head never issued. The model found this with an
output queue of four, and with the queue of eight when each feed carries
one address (four records then stay in the queue). The run
``pipeline_old_mark`` keeps the one-cycle mark and must stop on ``issue
starved``. With the mark held, the progress runs pass, and the longest
wait with the queue of four is 3 counted cycles.

The longest wait is 3 counted cycles at the RTL's output queue too, eight
deep with both addresses on each feed (run 27). The entry queues (two
entries of sixteen), the one bank of two addresses and its buffer of one
entry stay as small as in the other progress runs. There
``pipeline_progress_size`` passes with a limit of 3, one below the four
waiting cycles that the fairness bound of the Interface specification
allows, and ``pipeline_progress_size_wait2`` stops on ``issue starved``
with a limit of 2. With a limit of 4 the run finds the same states as with
3, so no head reaches a fourth counted cycle.

At this size the progress model has 12,443,814 states, which take about
eleven minutes with two threads (run 27). The run in ``make model``
therefore stores each state with the two indexes swapped when the first
index found in it is 1 (``CANONICAL_INDEXES``), which halves the states to
6,221,916 and the time to about five minutes. The run without the swap is
kept as ``pipeline_progress_size_unreduced`` and gives the same result.
The swap is exact in the progress configuration. With one bank, the bank
of an index is constant and its address is the index itself, and without
tracked values or split feeds every rule and every assertion uses an index
only in tests for equality. The swap of a trace is therefore a trace that
fires the same assertions, and because the search for the first index
depends only on which fields are valid, a state and its swap are stored
alike. The model stops with an error when the swap is set outside this
scope. A trace printed by a run with the swap can show the two indexes
exchanged from one step to the next. A trial that only fixed the first
record's index at 0 saved nothing (12,443,815 states), because the other
order of the indexes is reached again once the first record has left.

With one feed and host commands, the longest wait of a head or a command
is 2 counted cycles. Two read waits follow each other when the write that
meets a read takes the last entry, because the drain of that entry is
offered only in the next cycle.

The sizes are scaled down. The data runs have one bank of three
addresses with a buffer of one entry, one bank of three addresses with a
buffer of two entries and no host commands, and two banks of one address.
The full-buffer test is written for any buffer size (all entries dirty,
or all but one with a store in the cycle), so these sizes reach it. A
buffer of four entries is not modelled, because a bank would need five
addresses to fill it. In the data runs a host command can follow the last
one in the next cycle.
The progress runs have one bank of two addresses and entry queues two
deep, with an output queue of four, or of eight with both addresses on
each feed or with one address per feed. The run with host commands has one feed,
and host commands are at least 8 cycles apart in it, as the AHB crossing
gives. Runs with two banks of two addresses, a buffer of two with host
commands, or two feeds with host commands did not finish in five minutes.
Left out are the post-reset sweep, parity, record contents and the
classification itself (only write or no write), the verdicts that are
precomputed from the forwarded sequence numbers (only the stored value
that compare selects is checked), and the output queue's bypass and port
registers (only its count is kept).

Control and crossings
---------------------

``ahb_bridge`` holds each AHB transfer in wait states while a request
toggle crosses into ``clk``, the core performs the access and an
acknowledge toggle crosses back. Address, direction and write data cross
as qualified data. They are launched no later than the request toggle and
held until the acknowledge returns. The response (OKAY or ERROR) and the
read data travel with the acknowledge. While the core is in reset or
sweeping its tables, the core side of the bridge acknowledges every
request at once with ERROR and without effect, so the fabric side takes
every response from the acknowledge alone and no second synchronizer races
it.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - scheme
   * - ``rst_n``
     - pin
     - ``clk``
     - two-flop synchronizer, then the core's synchronous reset
   * - ``hresetn``
     - pin
     - ``hclk`` and ``clk``
     - one two-flop synchronizer in each clock, for the two sides of the
       bridge
   * - request toggle
     - ``hclk``
     - ``clk``
     - two-flop synchronizer
   * - address, direction, write data
     - ``hclk``
     - ``clk``
     - held stable, qualified by the synchronized request
   * - acknowledge toggle
     - ``clk``
     - ``hclk``
     - two-flop synchronizer
   * - response, read data
     - ``clk``
     - ``hclk``
     - held stable, qualified by the synchronized acknowledge
   * - interrupt level
     - ``clk``
     - ``hclk``
     - two-flop synchronizer, then the register that drives ``ahb_irq``

In the constraints every crossing path, ``clk`` to ``hclk`` included, is
bounded to 1,241 ps, the ``clk`` period, without clock latency and without
a hold check. A qualified bus has then settled at least a cycle before the
synchronized toggle that qualifies it is used.

A write to ``CMD`` spans 10 + S ``clk`` cycles from the first edge that
samples the request toggle to the acknowledge toggle, where S is the
number of cycles that the command waits as a sequencer candidate. Its
bank refuses the read only while a record's write is due into a full
write buffer, and no record issues while the command waits, so only the
records picked in the three cycles before it can hold it and S is at most
three. Neither the output room nor ``rec_ready`` holds a command. The
wait states are 4 + floor((p + (10 + S) x 1.241 ns) / 2.5 ns), where p is
the time from the ``hclk`` edge that launches the request to the first
``clk`` edge that samples it, plus the acknowledge's own crossing delay.
With clean samples p lies anywhere from 0 to 1.241 ns, since the clocks
drift through every phase, so S = 0 takes eight or nine wait states and
S = 3 ten. The layout's crossing delays (about 0.17 ns each at SS, within
the bound of 1,241 ps) add to p, and above 0.12 ns in all S = 3 can take
eleven.

Test and scan
-------------

The block has full scan. After the floorplan every flip-flop is replaced
by its scan flop, the capture stages and the reset synchronizers included,
so capture controls the reset. Placement stitches the scan flops into 16
chains that are balanced within 10%, and once the clock tree is built the
chains are ordered again by clock leaf, so that neighbours share a leaf or
a clock gate and a shift path between them sees no skew. ``SDFHx1`` has only a QN output, so
the data inverts from flop to flop along a chain, and the scan shift
simulation accounts for that. Where a chain passes from ``hclk`` flops to
``clk`` flops it goes through a lockup latch (``DLLx1``). No chain ends on
the first stage of a synchronizer.

Clock gates are ``ICGx1`` cells, inferred in synthesis wherever a register
group has an enable. Their SE input is on ``scan_en``, which opens every
gate in shift mode. The state and schema SRAMs are not on the chains, and
their wrappers keep them disabled during shift.

The scan swap adds 0.0729 um2 for each flop (``SDFHx1`` at 0.3645 um2
against ``DFFHQNx1`` at 0.2916 um2). The estimated 1,000 um2 of scan swap
in the outline therefore stands for about 13,700 flops, or about 860 flops
per chain, which take 8.6 us per load at 100 MHz. The stitched netlist
has 22,992 scan flops in chains of 1,431 to 1,443 flops (14.4 us a load at
most, run 92), as the integration notes give them. The 392 spare registers
are on no chain.

Spares and metal revision
-------------------------

Once the chip's base layers are fixed, a change to this block must be
made in the metal and via layers alone. The base layers therefore carry a
set of spare gates and registers, and the revision field of ``ID`` (bits
7:0, interface section Registers) is set by tie cells that a metal change
can swap.

Each revision bit is a ``TIELOx1`` cell instantiated in ``ctrl_regs``
(``g_metal_revision[i].u_tie``), whose net feeds one gate of the read
logic. The RTL gives the cells a ``keep`` attribute, and the layout marks
the cells and their nets dont_touch before the floorplan's tie repair, so
that no repair buffers, merges or replaces them. The layout places the
eight ties at the centre of the north band with a ``TIEHIx1`` cell
(``revision_tiehi_<i>``) abutting each on its right. The read logic inverts
the bits that are set in the base layers' revision (``BASE_REVISION``,
0x02), and a metal change flips a bit by moving its net from the low tie's
``L`` pin to the high tie's ``H`` pin.

The spare set is sized for the changes that a block of this kind takes
after tape-out: a control or status bit, a counter bit or a change to a
classification. A control bit needs a register, its write enable and hold
(two AOI22 or OAI22 gates), an inverter for the register's QN and one gate
into the read logic. A counter bit needs a register, an XOR for its sum,
a NAND and a NOR for its carry and a read gate. A classification change
replaces a compare term or adds one, a tree of NAND2, NOR2, AOI22 and OAI22
gates of four to eight cells. One group therefore holds these cells, so
that a control or counter change fits in the group nearest to it and a
classification change in two neighbouring groups.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - per group
   * - register
     - ``SDFHx1``
     - 2
   * - NAND2
     - ``NAND2xp5``
     - 2
   * - NOR2
     - ``NOR2xp67``
     - 2
   * - inverter
     - ``INVx2``
     - 2
   * - buffer
     - ``BUFx2``
     - 1
   * - AOI22
     - ``AOI22xp5``
     - 2
   * - OAI22
     - ``OAI22xp5``
     - 2
   * - XOR2
     - ``XOR2xp5``
     - 1
   * - tie low, tie high
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each

Every input of a group, the registers' ``D``, ``SI``, ``SE`` and ``CLK``
included, is on the group's own low tie (net ``spare_<n>_tie0``), and every
output is open. The high tie is open too, for a change that needs a 1. The
spare registers are out of the scan chains and unclocked. A clocked spare
would load the clock tree with 392 idle pins, and a chain that held spares
would lose its balance when one is taken. A metal change that uses a
register connects its ``CLK`` to the nearest leaf net of its clock, so a
spare register serves ``clk`` and ``hclk`` alike, and leaves ``SE`` and
``SI`` tied. The register so added is not scanned.

A change costs the paths that it makes the delay of its spare gates and of
their wires, and no repair by cells follows it. Setup at the slow corner
aims at 125 ps of slack in the functional mode. A ``NAND2xp5`` or
``AOI22xp5`` with a light load takes about 25 to 35 ps there, and a wire
on M2 to M4 driven by such a gate adds about 1 ps per um. A path that takes
two spare gates keeps 55 ps for three wires, about 18 um each. Every
standard cell must therefore lie within 18 um (x plus y) of a spare of each
function. The groups stand in 18 columns 13.5 um apart, and in lines
spread evenly over each band's height, 12.2 um apart in the south band,
11.7 um in the street and 15.5 um in the north band, so that every point
lies within about 16 um of a group's centre.

The groups are 16 cells in two rows, 3.78 by 0.54 um, placed on that grid
over each band of standard cells: five lines in the south band, three in
the street and two in the north band, 18 columns each, 180 groups. One more
group sits at each mouth of the eight SRAM pair channels, above and below
the SRAM row, for changes at the SRAM pins, 16 groups. The 196 groups and
the eight high ties are 3,144 cells of 348.99 um2, 2.2% of the standard
cell area without them (16,039.4 um2 in run 92). They are inserted after the power grid and before global
placement, FIXED and dont_touch, so that placement, scan stitching, the
clock tree, every repair, routing and fill work around them.
``make layout-spares`` counts them at each stage of the layout and gives
the farthest standard cell from a spare of each function on the routed
layout. In run 92 all 3,144 stay unchanged over the nine stages, and the
farthest standard cell lies 14.6 um from a spare register and 14.7 to
15.9 um from a spare of each gate function (x plus y), within the 18 um.

Revision 0x01 (Interface, section Revisions) was made in this way on
release 1.3's base layers, from the RTL patch and the description in
``eco/rev01``. It added ``irq_enable_q[2]`` and ``rq_drop_q`` with their
terms in ``ctrl_regs`` on 17 spares and the high tie of ``ID[0]``. The
status bit is set from the step register of the ``RQ_DROPPED`` counter
(``u_rq_dropped.step_q``), which holds each cycle's dropped requests for
one cycle before the count takes them, so the bit needs no register of its
own for the event and rises at the edge at which the count moves. From
revision 0x02 on, this logic is part of the RTL and of the base layers.
The description names the nets of release 1.3's routed database, so
``make change`` and the change's checks run only at the commit of release
1.4.

Floorplan
---------

The data flows from south to north. The feeds enter at the south edge,
the records leave at the north edge, and the capture bus crosses the north
band from west to east, clear of the extractors and the bank crossbar.

::

          north edge: rec_data, rec_valid, rec_ready
        +---------+-----------------------------------------+---------+
  cap_in| stage 1 | capture channel on M4 and M6,           | stage 2 |cap_out
  ----->|         | record port registers, ctrl_regs        |         |------>
        +---------+-----------------------------------------+---------+
        | [0|0]  [1|1]  [2|2]  [3|3]  [4|4]  [5|5]  [6|6]  [7|7]        |
        | state SRAM pairs, pins and clock in each pair's channel       |
        +---------------------------------------------------------------+
        | sequencer street: bank interfaces below the channels,         |
        | lanes and compare in the centre, entry queues on the south    |
        +---------------------------------------------------------------+
        | [schema A] feed A front end  bridge  feed B front end [schema B]|
        +---------------------------------------------------------------+
          south edge: feed A (west half), AHB, clocks, resets, scan,
          feed B (east half)

The core outline was planned at about 208 by 148 um from the estimate, and
the first synthesis of the scan-swapped netlist set it at 242.784 by 173.34
um before RTL freeze (section Outline). The bands are these.

.. list-table::
   :header-rows: 1

   * - band
     - planned height, um
     - frozen height, um
     - contents
   * - south
     - 46
     - 61.02
     - feed inputs, walkers, extractors, schema SRAMs, ``ahb_bridge``
   * - street
     - 26
     - 35.10
     - bank interfaces, entry queues, ``sequencer``
   * - SRAM row
     - 46
     - 46.17
     - the 16 state SRAMs with halos and channels, no standard cells
   * - north
     - 24
     - 31.05
     - capture channel and stages, record port registers, ``ctrl_regs``
   * - margin
     - 6
     - 0
     - shared out among the bands
   * - total
     - 148
     - 173.34
     -

The floorplan script reports the height and density of each band and the
pin span of each edge. The bands are resized from the density and the
global-route overflow of the first placement, with every band other than
the SRAM row at or below 70% density.

The 16 state SRAMs stand in one row of eight pairs, one pair per bank. The
kit's macros carry every signal pin on M4 along one long edge, the west
edge in R0, with the clock, enables and address at the top. The west macro
of a pair is therefore placed R180 and the east one MX. Both pin edges
then face a shared channel of 5 um, and the clock and address pins sit at
its south end, next to the bank's interface registers in the street. The
rows inside each channel are removed before tap insertion, so the channel
holds no cell. The record lanes cross the SRAM row on M5 and M7, above the
macros' M1 to M4 obstructions, to the port registers in the north band.

The schema SRAMs stand at the west and east ends of the south band, beside
their walkers. The entry queues sit at the centre of the street's south
side, between the extractors of the two feeds and the sequencer.
``ctrl_regs`` is placed in the north band, which is otherwise light, to
keep the south band below its density ceiling.

The capture bus runs in its own channel on M4 and M6 across the north
band. Stage 1 stands at the west edge and stage 2 at the east edge, so the
wire across the die is the middle cycle, which has a full period.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - place
   * - south
     - ``feed_a_*``
     - 146
     - M5
     - west half
   * - south
     - ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*``
     - 128
     - M5
     - centre, ``clk`` at the middle
   * - south
     - ``feed_b_*``
     - 146
     - M5
     - east half
   * - north
     - ``rec_data``, ``rec_valid``, ``rec_ready``
     - 387
     - M5
     - along the edge
   * - west
     - ``cap_in``
     - 552
     - M4 and M6
     - about 30 um at the north end
   * - east
     - ``cap_out``
     - 552
     - M4 and M6
     - about 30 um at the north end

Clock plan
----------

The ``clk`` tree starts at the pin in the middle of the south edge and is
balanced over the die. It reaches the port registers on all four edges
within 5% of the period (62 ps) of its mean arrival, which is the reference
of every port budget. The SRAM clock pins are hung on the tree ahead of the
registers that drive them, so their input hold is met without delay cells
(section SRAM clock lead and hold). The ``hclk`` tree is small. It serves
the fabric side of the bridge at the centre of the south band and the
``ahb_irq`` synchronizer. In shift mode the same trees carry the 100 MHz
shift clock, with every gate open.

Power plan
----------

The cell rows have their rails on M1 and M2. Straps run on M8
(horizontal) and M9 (vertical) and reach the rails through stacked vias.
M3 to M7 carry no supply straps and are left to the signals and the
capture channel. The supply pins of each SRAM are horizontal M4 stripes,
56 for each net, across the whole macro. The vertical M9 straps cross
them, so the macros are fed by stacked vias from the straps above. The
block's supply pins are its M9 straps. The drop budget is derived in
section IR drop.

Size and extractor count
------------------------

``EXTRACTORS`` is chosen by throughput first. A count is accepted only if
the header-dense run and the sustained workload run lose no entry at that
count. Among the counts that pass, the smallest is kept. Entries arrive at
fewer than one a cycle, because headers take input bytes too, so the
arrival rate alone does not rule out one extractor a feed. The trial
(``make extractor-trial``, runs 20 and 21) synthesized the RTL at one and
three extractors with the flow's settings unchanged and ran both runs at
each count:

.. list-table::
   :header-rows: 1

   * - extractors a feed
     - cells
     - flops
     - header-dense run
     - workload run
   * - 1
     - 80,251
     - 22,006
     - 18 of 110 packets dropped on each feed, 14,400 of 15,840 records
     - no loss, 103.14 Gb/s
   * - 2 (the design)
     - 92,511
     - 22,992
     - no loss
     - no loss, 103.14 Gb/s
   * - 3
     - 114,232
     - 23,978
     - no loss
     - no loss, 103.14 Gb/s

One extractor a feed loses entries, so the count is two. The size of the
design at that count replaces the estimate that the plan made before the
RTL existed. The synthesized cells of each unit (run 19, the same netlist
as run 18) against that estimate:

.. list-table::
   :header-rows: 1

   * - unit
     - cells, estimate
     - cells, synthesized
     - flops
   * - two feed inputs, walkers and four extractors
     - 29,000
     - 38,020
     - 6,574
   * - two entry queues
     - 5,000
     - 16,531
     - 6,098
   * - sequencer and bank interfaces
     - 8,000
     - 19,949
     - 4,707
   * - records, capture, bridge, registers and reset synchronizers
     - 7,000
     - 15,975
     - 5,613
   * - top-level glue
     - 0
     - 2,036
     - 0
   * - total at synthesis
     - 49,000
     - 92,511
     - 22,992

The estimate counted logic and left out the storage that the pipeline
needs at 805.664 MHz: the entry queues hold 6,098 flops, the output queue
1,942 and the two capture stages 1,104. Every flop is a scan flop, which
on ASAP7 has an inverted output only. The placed instances of the final
layout by class (``make layout-size``, run 92):

.. list-table::
   :header-rows: 1

   * - class
     - instances
   * - logic
     - 63,041
   * - flops and the lockup latch
     - 22,993
   * - inverters on flop outputs
     - 4,096
   * - clock gates
     - 1,190
   * - clock tree
     - 1,783
   * - port buffers
     - 1,872
   * - hold buffers
     - 3,662
   * - other repair buffers
     - 8,246
   * - placed instances
     - 106,883
   * - spare cells (not counted)
     - 3,144
   * - SRAM macros
     - 18
   * - tap cells (not counted)
     - 3,003
   * - decap and fill cells (not counted)
     - 120,813

The 106,883 placed instances count neither the spare cells and the tap
cells nor the macros, decap and fill. The scan chains are ordered by clock
leaf once the tree is built, so that a shift path between neighbours sees
no skew, and the hold margin is taken on the routed wires only. The limits bound the synthesized
netlist by ``cells`` (100,000), and the sign-off size check allows 1.5
times that figure. They set no ceiling on placed instances.

Cell list and Vt
----------------

A script builds the cell list from the installed Liberty at build time.
It removes these cells:

- every drive variant weaker than xp5 (xp33, xp25 and xp2)
- AO, OA, AOI and OAI cells in which either transistor network has three
  inputs in series (AOI211, OAI31 and AO222, for example)
- NAND and NOR cells with four inputs
- SLVT flip-flops and SLVT clock gates

The flow also bars ``DFFHQx4``, the one flop with a Q output, because the
scan swap has no twin for it. Physical-only cells (tap, fill, decap) are
outside the list. Synthesis, placement, clock tree building, repair and
every ECO read the removed cells as their dont-use list. The script also
writes the counts of listed and removed cells for each threshold voltage,
which are handed over with the list.

Flip-flops and clock gates are RVT or LVT. SLVT is kept to 25% of the
placed instances, counted without fill, decap and tap cells, and is spent
on the paths that carry the critical timing, which are the compare loop,
the extractor shifters and the walker.

Sizes and margins
-----------------

Outline
~~~~~~~

The 16 state SRAMs take 16 times 8.93 by 42.0 um, which is 6,001 um2, and
the two schema SRAMs take 2 times 8.36 by 42.0 um, which is 702 um2, so
the macros cover 6,703 um2. The synthesized netlist of the frozen RTL holds
92,511 standard cells of 12,685 um2, and the scan swap of its 22,992 flops
adds 1,676 um2, so the standard cells need 14,361 um2. At 50% utilization
the core needs (14,361 + 6,703) / 0.5 = 42,128 um2. A 1.4:1 rectangle of
that area is 242.9 by 173.5 um, which is snapped to whole sites and rows as
242.784 by 173.34 um (42,084 um2, 50.1%). A ring of 2.16 um makes the die
247.104 by 177.66 um, 43,900.5 um2. This outline is frozen. The estimate
made before the RTL, 49,000 cells of 8,700 um2 with the swap, gave 208 by
148 um, and the table keeps it beside the netlist and the routed layout
(``flow/floorplan.py`` and ``make layout-size``, run 92).

.. list-table::
   :header-rows: 1

   * - figure
     - estimate before the RTL
     - synthesized netlist
     - routed layout
   * - standard cells
     - 49,000
     - 92,511
     - 106,883 placed instances and 3,144 spare cells
   * - standard cell area, um2
     - 8,700
     - 14,361 with the scan swap
     - 16,388 with the spares (349)
   * - macros, um2
     - 6,703
     - 6,703
     - 6,703
   * - core, um
     - 208 by 148
     - 242.784 by 173.34
     - 242.784 by 173.34
   * - utilization
     - 50.0%
     - 50.1%
     - 54.9%

Bands
~~~~~

The band table gives the south band and the SRAM row 46 um each, the 42
um height of the macros with a 2 um halo above and below, the street 26 um
and the north band 24 um, 142 um in all. The 31.34 um of the frozen core
above that floor are shared out in the ratio 46 : 26 : 0 : 24, and the SRAM
row is then snapped to whole rows around the macros. The bands are south
61.02 um, street 35.10 um, SRAM row 46.17 um and north 31.05 um. The
estimate put the feed front ends and extractors at 29,000 cells of about
5,150 um2, near 60% of the south band, and the street's 13,000 cells at
about 43%. The density below is cell area over the band's area less that
of its macros, at global placement and on the routed layout (``make
layout-report`` and ``flow/floorplan.py report``, run 92). The counts
include the spare cells, 1,440 in the south band, 992 in the street and
712 in the north band.

.. list-table::
   :header-rows: 1

   * - band
     - height, um
     - cells placed
     - cell area placed, um2
     - density placed
     - cells routed
     - cell area routed, um2
     - density routed
   * - south
     - 61.02
     - 60,838
     - 9,056
     - 64.2%
     - 62,628
     - 9,530
     - 67.5%
   * - street
     - 35.10
     - 30,726
     - 4,117
     - 48.3%
     - 30,451
     - 4,282
     - 50.2%
   * - SRAM row
     - 46.17
     - 351
     - 17
     - -
     - 0
     - 0
     - -
   * - north
     - 31.05
     - 12,719
     - 2,119
     - 28.1%
     - 16,948
     - 2,577
     - 34.2%

The south band stays the densest, as estimated, and every band other than
the SRAM row keeps under the 70% that the floorplan script allows. The row
of eight SRAM pairs is 16 times 8.93 um plus 8 channels of 5 um, 182.9 um,
which leaves 59.9 um of the width for the gaps between pairs and at the
ends. The 552 capture wires on every M4 track (48 nm) and every M6 track
(64 nm) need 552 / (1 / 0.048 + 1 / 0.064) = 15.1 um, which is 49% of the
horizontal M4 and M6 tracks of the north band. Below the wires the band
holds the capture stages, the record port registers (387 flops) and
``ctrl_regs``.

Capture pin span
~~~~~~~~~~~~~~~~

The capture pins are placed on every second M4 track (96 nm) and every
second M6 track (128 nm), which gives 1 / 0.096 + 1 / 0.128 = 18.2 pins
per um of edge. The 552 pins of one edge then need 552 / 18.2 = 30.3 um,
about 315 pins on M4 and 237 on M6. The pins of each edge span 29.04 um
(run 60), inside the north band's 31.05 um.

Port budgets
~~~~~~~~~~~~

Each budget inside the block is the period less the external delay and
the setup uncertainty. It counts from the mean clock arrival at the
block's registers, so the clock insertion delay does not take from it,
while the skew of a port register against the mean (up to 62 ps) does.
For an input the budget holds the wire and cells up to the port register
and its setup. For an output it holds the register's clock to output and
the wire to the pin. Hold is checked with a zero external delay and 8 ps
of uncertainty. Every path must keep 15 ps above that at sign-off, at
every corner and in both modes, which leaves the chip a margin at the
block's inputs and covers paths inside the block against the difference
between the block's timing and the chip's. The layout's hold repair aims 19
ps above it on the extracted routed wires, at the slow and the fast corner
in both modes, because the layout tool's view of a path can read more than
sign-off's: on the layout of run 58 sign-off read 14.8 ps at FF on a
register path where the layout tool read at least 15.8 ps (run 59), and on
that of run 89 it read 13.8 ps on the feed inputs where the repair had
aimed at 17 ps (run 90). Run 103 found the cause on the release 1.3
layout: the ECO stage's rounds extract with the layout tool, whose
extraction of the same DEF reads 5.3% more capacitance and 1.2% less
resistance than sign-off's, and they choose the reference registers of the
port delays with both corners loaded. With sign-off's extraction and one
corner a session, the layout tool read the feed inputs within 0.2 ps of
sign-off (17.1 against 17.3 ps), where the ECO stage's last session read
no path under 19.8 ps. The final reports and
the hand-off views take their parasitics from sign-off's extraction since
release 1.3.1; the ECO rounds do not yet, so the aim stays at 19 ps. The
repairs before routing mend only the paths that miss, because their wires
are estimates and routing slows most short paths anyway. Every class of
endpoint keeps the same margin (ports, SRAM pins, scan shift and register
to register): no recorded run measures the difference between the layout's
and sign-off's hold slack class by class, so no class is given less. Every
port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, ps
     - inside, ps
     - register at the port
   * - ``feed_a_*``, ``feed_b_*`` in
     - ``clk``
     - 500
     - 1,241 - 500 - 37.2 = 703.8
     - ``feed_in`` port register
   * - ``rec_data``, ``rec_valid`` out
     - ``clk``
     - 620
     - 1,241 - 620 - 37.2 = 583.8
     - ``rec_out`` port registers
   * - ``rec_ready`` in
     - ``clk``
     - 620
     - 583.8
     - output queue control and port register enables
   * - ``cap_in``
     - ``clk``
     - 560
     - 1,241 - 560 - 37.2 = 643.8
     - capture stage 1
   * - ``cap_out``
     - ``clk``
     - 560
     - 643.8
     - capture stage 2
   * - ``ahb_*`` in and out
     - ``hclk``
     - 1,250
     - 2,500 - 1,250 - 75 = 1,175
     - bridge registers

``rec_ready`` is the tightest input, because its 583.8 ps must include a
buffer tree to the enables of about 390 flops spread along the north band.
Every AHB output, ``ahb_irq`` included, is driven from a register. The
middle capture cycle, from stage 1 to stage 2 across about 200 um, has the
full period less the uncertainty, clock to output and setup, about 1.1 ns
at SS.

SRAM clock lead and hold
~~~~~~~~~~~~~~~~~~~~~~~~

The kit's SRAM views give 50 ps of setup and 50 ps of hold on every input
against ``clk``, 218 ps from ``clk`` to ``rd_out`` and a least period of
157 ps, all at the typical corner only. The fastest register that can
drive an SRAM input is an LVT flop at FF. ``DFFHQNx1`` and its scan twin
``SDFHx1`` switch their output 26 to 27 ps after the clock at light load,
which is 24.7 ps after the 5% early derate. If the SRAM clock pin arrives
a lead L ahead of the driving register's clock, hold needs
L + 24.7 >= 50 + 8 ps, so L must be at least 33 ps at FF. The tree gives a
lead of at least 40 ps at FF after derating, which leaves about 7 ps
without delay cells. Cell delays at SS are about 1.9 times those at FF, so
the same branches give about 75 ps at SS.

At SS, with about 80 ps of clock to output in the driving register, the
SRAM inputs keep 1,241 - 75 - 37.2 - 50 - 80 = 999 ps for the wire and the
slack. On the read side the SRAM launches 75 ps early, and its 218 ps grow
to 240 ps with the 10% derate. With about 25 ps of setup in the read
register, 1,241 - 37.2 - 25 - (240 - 75) = 1,014 ps are left for the wire
and the slack. Both figures rest on the typical view and are estimates. A
real SS view of the macro would be slower, and the read margin is there to
cover it.

IR drop
~~~~~~~

The static drop is analysed at the typical corner (0.7 V) with the power
of the sustained workload on the final netlist, to which 0.9 mW is added
for each SRAM, and the supply is fed at the block's M9 pins. The limit of
3% allows 21 mV on VDD and 21 mV on VSS inside the block. Each SRAM draws
0.9 mW / 0.7 V = 1.29 mA, and the 18 macros draw 23.1 mA (16.2 mW), of
which 20.6 mA is in the SRAM row.

A single-cut via stack from M4 to M9 has about 46 ohm with the platform's
via resistances (V4 to V8), which is an estimate, because the sign-off
uses the kit's own figures. One M9 strap of each net across a macro lands
a stack on each of its 56 stripes, which is 0.83 ohm in parallel, and the
macro's 1.29 mA drops about 1.1 mV there, about 5% of the budget. The rest
of the budget, about 20 mV on each rail, is left for the M8 and M9 straps
and for the cell rails and their stacks. Their current follows from the
workload, so the drop is known only from the final layout. The 3% is the
share of this level. The chip grid's drop down to the block's M9 pins
adds to it and is budgeted by the chip.

Output queue room
~~~~~~~~~~~~~~~~~

A record reaches ``rec_out`` four cycles after issue, so up to four
stages of two lanes, eight records, can be in flight between issue and the
output queue. Issue goes ahead only while the output queue has room for
all of them, the pair being issued included, so no record ever waits after
issue and the compare loop needs no stall. With ``rec_ready`` high the
empty queue is bypassed and the port register drains two records per
cycle, as many as issue brings. A queue of eight entries behind the port
register therefore lets issue run in every cycle. With less, issue would
throttle with ``rec_ready`` high. When ``rec_ready`` falls, the eight
records in flight fill the queue and issue stops. Host commands make no
record and need no room.

Metal-only ECO
--------------

A released layout can be changed without new base layers by wiring up
the spare groups that stand over the standard-cell area. Every cell keeps
its place, orientation and name, fill included, and so do the pins and
the outline. The change may alter the signal layers, M1 to M7, and the
via layers V1 to V6. The supply layers M8 and M9 and the vias V7 to V9
stay as released.

The spare and tie pins are on M1 and are reached through V1. The nets
that a change taps or cuts run on any layer from M2 to M7, and the long
ones, such as the write data from the bridge in the south band to
``ctrl_regs`` in the north band, on M6 and M7. The router lays a net anew
whole, so a change that may not alter M6 and M7 could not tap them. The
supply grid and its drop stay those of the release. The sign-off
configuration of a change holds M8, M9 and V7 to V9 against the release's
routed DEF, with its base layers, pins and outline.

A change is written as a description, a text file with one action a
line. Text after ``#`` is a comment. Nets and instances go by their names
in the routed database.

.. list-table::
   :header-rows: 1

   * - action
     - form
     - effect
   * - new net
     - ``net NAME``
     - adds an empty net
   * - new gate
     - ``gate LABEL FUNCTION PIN=NET ...``
     - takes a free spare of the function and puts each named pin on its
       net; every input must be given, and ``tie0`` and ``tie1`` name the
       ties of the spare's own group (the net of the high tie is made when
       it is first used)
   * - new register
     - ``register LABEL dff D=NET QN=NET clock=CLOCK``
     - takes a free spare register; its CLK goes to the nearest leaf net
       of the clock, and SE and SI stay tied low
   * - disconnect
     - ``disconnect INSTANCE/PIN``
     - takes a pin of an existing cell off its net
   * - connect
     - ``connect INSTANCE/PIN NET``
     - puts an unconnected pin of an existing cell on a net

.. list-table:: Spare functions
   :header-rows: 1

   * - function
     - cell
     - pins
   * - ``dff``
     - ``SDFHx1``
     - D, QN (CLK, SE and SI are set by the stage)
   * - ``nand2``, ``nor2``, ``xor2``
     - ``NAND2xp5``, ``NOR2xp67``, ``XOR2xp5``
     - A, B, Y
   * - ``inv``, ``buf``
     - ``INVx2``, ``BUFx2``
     - A, Y
   * - ``aoi22``, ``oai22``
     - ``AOI22xp5``, ``OAI22xp5``
     - A1, A2, B1, B2, Y

A description names functions, never spare instances. The disconnects
and connects of existing cells are made first. Each new gate or register
then takes the free spare of its function whose centre is nearest, by
the sum of the x and y distances, to the centroid of the pins on its
nets. A cell whose nets join only other new cells is placed after them.
A spare is free while its output is unconnected and every input is on
its group's low tie. A register's leaf net is driven by a buffer or
inverter of the clock tree with no clock gate between it and the clock
port, and its wiring lies on the layers that the change may alter. The
one with the register clock pin nearest to the spare is taken. Note that
this leaf net is routed again whole, so the registers already on it see
a new wire.

Every net whose pins change is routed again whole, on M2 to M7 (clock
nets on M4 to M7, as in the release), while every other net is held as
fixed wiring, because the router otherwise moves neighbours and clock
trunks. A spare or tie pin has no wire in the release, so the held
wires of other nets can cover every M2 track over it and leave the router
no way in (three of the eight revision high ties of release 1.5 alone).
Before the first router call, the held nets with wiring on M1 or M2
within 0.05 um of each pin that the change connects on a spare or a
revision tie are therefore routed again with the touched nets, and timed
like them. The router can also fail to reach the close pins of a spare
past the held wires. The held nets with wiring on M1 or M2 within 0.2 um
of each violation are then routed again with the touched nets, in up to
three router calls. The stage stops if a net to be routed again has wiring
on a layer that must stay, if a net ends with other than one driver, if
the router finds no way into a pin, or if a router violation or an
antenna violation is left. The layout is then
extracted and timed at the slow and the fast corner in the functional
and the shift mode. Each path through a net routed again must keep its
setup slack at or above zero and its hold slack at or above the layout's
aim of 19 ps (section Port budgets), and no pin may exceed the slew or
capacitance limit. Most spares are of the weakest drive sizes (xp5 and
xp67), so a long new wire shows first as slew. The stage makes no timing
repair of its own. A path or pin that misses fails it, and the
description is changed, for example to take a buffer spare on the long
wire.

The stage writes the database, DEF, netlist, parasitics and GDS of the
change into a folder of its own beside the release's, with the spares it
took and the number of each function left. A change is signed off against
the netlist synthesized from its own RTL, which the equivalence check
compares register by register with the changed layout.
