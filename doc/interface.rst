Interface
=========

The ``mdd`` block decodes both copies (A and B) of one exchange channel
group's market-data feed, keeps the sequence state of up to 2048
instruments and hands normalized records to the book builder. This page
gives what is seen at the ports and registers, fully enough to verify the
block from. Times are in cycles of ``clk`` (1.241 ns) unless ``hclk``
cycles (2.5 ns) are named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 805.664 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``feed_a_tdata``
     - in
     - 128
     - ``clk``
     - feed A beat, byte *i* on bits 8i+7 to 8i, byte 0 first on the wire
   * - ``feed_a_tkeep``
     - in
     - 16
     - ``clk``
     - byte valid, all ones except on the last beat of a packet
   * - ``feed_a_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``feed_a_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid; there is no ready
   * - ``feed_b_*``
     - in
     - 146
     - ``clk``
     - feed B, as feed A
   * - ``rec_data``
     - out
     - 384
     - ``clk``
     - lane 0 on bits 191 to 0, lane 1 on bits 383 to 192
   * - ``rec_valid``
     - out
     - 2
     - ``clk``
     - lane valid; ``rec_valid[1]`` is high only with ``rec_valid[0]``
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - book builder accepts both lanes
   * - ``cap_in``
     - in
     - 552
     - ``clk``
     - raw-capture bus from the MAC cluster
   * - ``cap_out``
     - out
     - 552
     - ``clk``
     - ``cap_in`` delayed by exactly two cycles
   * - ``ahb_*``
     - 
     - 91
     - ``hclk``
     - AHB-Lite slave: ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in;
       ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq`` out
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift clock
     - scan chains; ``scan_out`` is driven by the chains that are
       stitched in the layout

Feed packets
------------

A packet is one UDP payload, carried on consecutive beats from the beat
after a ``tlast`` (or the first beat after reset) up to the next ``tlast``.
Idle cycles (``tvalid`` low) may fall anywhere. ``tkeep`` is contiguous
from byte 0 on the last beat, so a packet holds 16(n - 1) + k bytes for n
beats and k ones in the last ``tkeep``. Every integer is little-endian.

.. list-table:: Packet and message layout
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 3
     - packet sequence number, u32
   * - 4 to 11
     - sending time, u64
   * - 12 on
     - messages, back to back, up to the end of the packet

.. list-table:: Message layout
   :header-rows: 1

   * - offset
     - field
   * - 0
     - message size, u16: bytes in the message, this field included
   * - 2
     - root block length, u16
   * - 4
     - template ID, u16
   * - 6
     - schema ID, u16 (not checked)
   * - 8
     - version, u16 (not checked)
   * - 10
     - root block, of the stated root block length
   * - after it
     - the template's repeating groups, then any trailing bytes up to the
       message size

A repeating group starts with its header. Header format 0 is three bytes
(block length u16, entry count u8); format 1 is four bytes (block length
u16, entry count u16). The entries follow, each of the stated block
length. A group whose descriptor gives ``nested`` = n has n nested groups,
the next n groups of the template, after each of its own entries; each
nested group has its own header. Nesting is one level deep. Bytes past the
last group and before the end of the message are stepped over, so are
fields that a newer schema version appends to a root block or an entry.

Schema memory
-------------

Each feed has its own schema memory of 256 words of 32 bits. A template
occupies the eight words at 8s to 8s + 7, where the slot s is bits 4 to 0
of the template ID. Word 8s is the template word and words 8s + 1 + 2g and
8s + 2 + 2g describe group g (0 to 2). Word 8s + 7 is not read.

.. list-table:: Template word (8s)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - template ID; a message whose ID differs is unknown
   * - 27:16
     - least root block length, bytes
   * - 29:28
     - group count, 0 to 3
   * - 30
     - not used
   * - 31
     - valid; a message of a slot that is not valid is unknown

.. list-table:: Group word A (8s + 1 + 2g)
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - least entry block length, bytes
   * - 8
     - header format, 0 or 1
   * - 9
     - extract: each entry of this group becomes a record
   * - 11:10
     - nested: groups nested in each entry, 0 to 2
   * - 16:12
     - offset of price level, u8
   * - 21:17
     - offset of entry type, u8
   * - 26:22
     - offset of update action, u8
   * - 31:27
     - offset of quantity, i32

.. list-table:: Group word B (8s + 2 + 2g)
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - offset of security ID, u32
   * - 9:5
     - offset of sequence number, u32
   * - 14:10
     - offset of price, i64
   * - 31:15
     - not used

Offsets count in bytes from the start of the entry. An extract group needs
a least entry block length of 8 or more. A field must lie within the
first 32 bytes of an entry. A field byte at offset 32 or more, or at or
past the entry's block length, reads as zero.

Decoding rules
--------------

The walker of each feed follows the packet and message headers and steps
over every root block, group header, entry, nested group and trailing
byte by the lengths stated in the packet. Each entry of an extract group
becomes one record, in packet order. A message is unknown if its slot's
template word is not valid or holds another template ID; it is stepped
over by its message size and counted in ``UNKNOWN``.

A packet is malformed, and the rest of it up to ``tlast`` is dropped and
counted once in ``DROPPED``, when any of these holds:

- the packet is shorter than 12 bytes, or fewer than 10 bytes are left
  after the last message;
- a message size is below 10, or points past the end of the packet;
- a known template's root block length is below its least root block
  length;
- a group's block length is below its least entry block length, or a
  group, entry or nested group runs past the end of its message;
- the walker falls eight beats behind the port: the beat that holds its
  next unread byte and the eight beats after it have all arrived.

A root block that runs past the end of a message of a template without
groups is not a fault, and the next message starts at the message size.

Records made from the packet before the point of the fault are delivered.
An entry longer than 32 bytes whose first 32 bytes lie in its message and
in the packet, but which runs past the end of either, may or may not give
a record. So may the entries that lie whole in the packet of a message
whose size points past the packet's end.
``MESSAGES`` counts each message whose header the walker took before the
fault, and ``UNKNOWN`` each unknown message among them. No header after the
fault is counted. For a packet that falls eight beats behind, the point depends on how many walker cycles
each message, group and schema read takes, which this specification does
not give cycle by cycle, so the counts of such a packet are not determined
at the ports and can be checked only within bounds.
The walker then starts again at the beat after ``tlast``. A feed that is
not enabled in ``CTRL``, or that is disabled while a packet is in progress,
ignores the rest of that packet without counting it and starts at the next
packet after it is enabled again. Packet boundaries are tracked on every
beat, enabled or not, from the end of the core reset on.

Throughput. With both feeds at one beat every cycle (103.1 Gb/s each)
and ``rec_ready`` high, every entry is delivered for these layouts, with
two extractors a feed:

- packets of nine messages of eight 16-byte entries;
- messages of one group of two or more entries of 16 bytes and up, of one
  template or changing template every message;
- messages of two or three groups of two entries, of one template or
  changing template every message;
- parents with one or two nested entries that are not extracted, of one
  template.

Other layouts need more walker cycles than beats, so at line rate the
walker falls eight beats behind and the rest of a long packet is lost. A
message takes at least two walker cycles, a group with no entries one, and
a change of template three to seven schema reads. The highest offered
rates at which the following layouts were delivered without a drop are
these, each for the slowest packets of the layout that its row names: no
root block, group headers of format 0, and the fewest entries and nested
entries that the row allows. They were measured with the A and B copies of
packets of about 1,400 bytes on both feeds, the records spread over the
eight banks, idle cycles spread evenly over the beats, and sixteen runs at
each rate:

.. list-table::
   :header-rows: 1

   * - layout
     - highest rate without a drop
   * - single-entry messages of one 16-byte entry, one template
     - 91.7 Gb/s (an idle cycle after every eighth beat)
   * - single-entry messages that change template every message
     - 51.6 Gb/s (an idle cycle after every beat)
   * - messages of one entry a group that change to a template of two or
       three groups
     - 51.6 Gb/s
   * - messages of three groups, two with no entries and one with two
     - 51.6 Gb/s
   * - messages of three groups that hold no entries, or one entry in
       all
     - dropped at 51.6 Gb/s, the lowest rate measured
   * - parents of three entries, each with one empty nested group
     - 88.4 Gb/s (after every sixth beat)
   * - parents of three entries, each with two empty nested groups
     - dropped at 51.6 Gb/s, the lowest rate measured
   * - parents with one nested entry that is not extracted, changing
       template every message
     - 77.4 Gb/s (after every third beat)
   * - parents with two nested entries that are not extracted, changing
       template every message
     - 100.0 Gb/s (after every 32nd beat)
   * - parents with one nested entry that is extracted, changing template
       every message
     - 51.6 Gb/s
   * - parents with two nested entries that are extracted, changing
       template every message
     - 85.9 Gb/s (after every fifth beat)

Up to two entries of a feed start extraction in one cycle. The throughput
also needs the instruments spread over the table: each of the eight banks
(index bits 2 to 0) makes one lookup a cycle, so a bank that takes more
than about one record a cycle, such as four busy instruments of one bank,
falls behind.

Latency. An entry's record is on ``rec_data`` at most 13 cycles after the
cycle in which the entry's last byte is on the port, with ``rec_ready``
high and no bank conflict, for every layout that is listed above as
delivered in full, at any offered rate, in packets in which no message
changes to a template of two or more groups. Such a change can take
longer, at its own message and at the later messages of its packet, as
follows. A change of template takes one schema read a cycle, three for a
template of one group, four for one with a nested group, five for two
groups and seven for three, and only the first template word of a packet
is read ahead of its message. Reads that the packet's beats do not hide
add to the latency of the entry and of every later entry of the packet. In
a packet that follows an idle feed and holds three messages of one 16-byte
entry a group, each message changing template, the third message's records
come 15 cycles after their last byte for templates of two groups and 17
cycles for templates of three. Longer runs of such messages add more until
the walker falls eight beats behind and the packet is dropped.

Fairness. A feed's head that is passed over for a pair of the other feed
issues before any later record of that feed, so neither feed can hold the
other back under output back-pressure. With ``rec_ready`` high in exactly
every P-th cycle, the record of an entry that the 13-cycle latency covers
is on ``rec_data`` at most
13 + 2(5P - 1) cycles after its last byte while the other feed streams
records into the same bank (31 cycles for P = 2, 41 for P = 3). The bound
allows four waiting cycles of the head with output room (the pipeline
model finds at most three at the block's queue depth) and a full output queue
ahead of the record.

Records
-------

.. list-table:: Record layout (192 bits a lane)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - security ID
   * - 63:32
     - sequence number
   * - 127:64
     - price
   * - 159:128
     - quantity
   * - 167:160
     - entry type
   * - 175:168
     - update action
   * - 183:176
     - price level
   * - 185:184
     - class: 0 in order, 1 gap, 2 untracked
   * - 186
     - feed: 0 A, 1 B
   * - 187
     - the instrument's recovery bit after this record (0 when untracked)
   * - 191:188
     - message number in the packet, modulo 16, the first message 0

Records leave in lane 0 first; when both lanes are valid, lane 0 is the
older. A transfer happens in each cycle with ``rec_valid[0]`` and
``rec_ready`` high, and takes both valid lanes. Once ``rec_valid[0]`` is
high, ``rec_valid`` and ``rec_data`` hold until the transfer, however long
``rec_ready`` stays low, except that a core reset clears ``rec_valid``.
Records of one feed keep their packet order. Records of the two feeds
interleave in any order that keeps each feed's order. Duplicates of a
tracked instrument are never delivered; an untracked instrument has no
state, so both of its copies are delivered with class untracked.

Instrument table and classification
-----------------------------------

The table holds 2048 entries, direct-mapped. The index of a security ID
``sid`` is ``sid[10:0] ^ sid[21:11] ^ {1'b0, sid[31:22]}``; bits 2 to 0
select the bank and bits 10 to 3 the address. An entry holds a 32-bit tag
(the installed security ID), the last sequence number, and the valid, gap
and recovery bits.

For each record the sequencer reads the entry at the record's index,
with every earlier record's and command's update applied, and computes
d = seq - last modulo 2^32.

.. list-table::
   :header-rows: 1

   * - condition
     - class
     - record
     - entry update
     - counter
   * - no valid entry, other tag, or parity error
     - untracked
     - delivered
     - none
     - ``UNTRACKED`` (and ``PARITY`` on a parity error)
   * - d = 1
     - in order
     - delivered
     - last = seq
     - ``IN_ORDER``
   * - d = 0 or d > 2^32 - 65536
     - duplicate
     - dropped
     - none
     - ``DUPLICATE``
   * - any other d
     - gap
     - delivered
     - last = seq, gap = 1, recovery = 1
     - ``GAP``

Every gap record queues a recovery request of the security ID, the
expected sequence number (last + 1) and the received one, whatever the
recovery bit held before. A request that finds the queue full is dropped
and counted in ``RQ_DROPPED``; the recovery bit still marks the
instrument. When ``RQ_DROPPED`` has moved, the host must
resynchronize every instrument whose recovery bit is set, and every
instrument whose flags it cleared since it last saw ``RQ_DROPPED``
unchanged, because a clear flags command may have erased the only mark of
a request that was dropped. A host that reads ``RQ_DROPPED`` after each
clear flags command meets the rule. From metal revision 0x01 on (section
Revisions), every dropped request also sets ``IRQ_STATUS[2]``, which can
raise ``ahb_irq``, so that a host that waits for the interrupt learns of
the drop; the rule above still holds for what the host must
resynchronize.

Table commands
--------------

The host writes ``CMD_SECID`` (and for an install ``CMD_SEQ`` and
``CMD_FLAGS``), then the opcode to ``CMD``. The write to ``CMD`` is held in
wait states until the command has passed the sequencer, and the entry as
it stood before the command is then in ``RES_TAG``, ``RES_SEQ`` and
``RES_FLAGS``.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - effect on the entry at the index of ``CMD_SECID``
   * - 1
     - install
     - tag = ``CMD_SECID``, last = ``CMD_SEQ``, flags = ``CMD_FLAGS``,
       whatever the entry held (an install with valid 0 removes it)
   * - 2
     - read
     - none
   * - 3
     - clear flags
     - if the entry is valid with tag ``CMD_SECID``: gap = 0 and
       recovery = 0, tag and last unchanged; otherwise none

An entry whose parity is wrong is returned by a read with ``RES_FLAGS[3]``
set; clear flags leaves it as it is, and only an install repairs it. The
opcode is ``CMD[1:0]``, so a write of 4 is opcode 0. Opcode 0 is answered
with ERROR and has no effect. A command is ordered
with the records: it takes lane 0 at the next issue cycle, ahead of any
record not yet issued, and acts on the entry's current value, which
includes the updates of every record issued before it. Records issued
after it see its result. A command never waits for ``rec_ready``.

Registers
---------

Every register is 32 bits wide at a word address. Only word accesses
(``hsize`` = 2) to a listed address are accepted; any other access is
answered with ERROR and has no effect. Fields not listed read as zero and
ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - [31:8] 0x4D4401, the block and its release line; [7:0] the
       revision, 0x02 (section Revisions)
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] feed A enable, [1] feed B enable; reset 0
   * - 0x0008
     - ``STATUS``
     - RO
     - [0] table ready (sweep done), [1] recovery queue not empty,
       [2] recovery queue full, [7:3] requests queued (0 to 16),
       [8] feed A idle, [9] feed B idle (no packet of the feed is being
       decoded, whether or not the feed is enabled)
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - [0] queue, [1] overflow, [2] recovery request dropped (revision
       0x01 on); reset 0
   * - 0x0010
     - ``IRQ_STATUS``
     - RO, W1C
     - [0] recovery queue not empty (a level, read only), [1] counter
       overflow (sticky, write 1 to clear), [2] recovery request dropped
       (revision 0x01 on; sticky, write 1 to clear)
   * - 0x0020
     - ``CMD_SECID``
     - RW
     - security ID of the command
   * - 0x0024
     - ``CMD_SEQ``
     - RW
     - last sequence number for an install
   * - 0x0028
     - ``CMD_FLAGS``
     - RW
     - [0] valid, [1] gap, [2] recovery, for an install
   * - 0x002C
     - ``CMD``
     - WO
     - [1:0] opcode; reads as zero
   * - 0x0030
     - ``RES_TAG``
     - RO
     - tag before the last command
   * - 0x0034
     - ``RES_SEQ``
     - RO
     - last sequence number before the last command
   * - 0x0038
     - ``RES_FLAGS``
     - RO
     - [0] valid, [1] gap, [2] recovery, [3] parity error, before the
       last command
   * - 0x0040
     - ``RQ_SECID``
     - RO
     - head of the recovery queue; zero when empty
   * - 0x0044
     - ``RQ_EXPECTED``
     - RO
     - head's expected sequence number; zero when empty
   * - 0x0048
     - ``RQ_RECEIVED``
     - RO
     - head's received sequence number; zero when empty
   * - 0x004C
     - ``RQ_POP``
     - WO
     - any write removes the head; no effect when empty
   * - 0x0080 to 0x0090
     - ``A_PACKETS``, ``A_MESSAGES``, ``A_ENTRIES``, ``A_DROPPED``,
       ``A_UNKNOWN``
     - RO
     - feed A: packets started, messages started, records extracted,
       malformed packets, unknown messages
   * - 0x0094 to 0x00A4
     - ``B_PACKETS`` to ``B_UNKNOWN``
     - RO
     - feed B, as feed A
   * - 0x00A8 to 0x00BC
     - ``IN_ORDER``, ``DUPLICATE``, ``GAP``, ``UNTRACKED``, ``PARITY``,
       ``RQ_DROPPED``
     - RO
     - sequencer classes and dropped recovery requests
   * - 0x1000 to 0x13FC
     - ``SCHEMA_A[256]``
     - RW
     - feed A schema words
   * - 0x1400 to 0x17FC
     - ``SCHEMA_B[256]``
     - RW
     - feed B schema words

Counters are 32 bits, count from zero after a core reset, and wrap. A wrap
of any counter sets ``IRQ_STATUS[1]`` three cycles later. Each
recovery request that ``RQ_DROPPED`` counts sets ``IRQ_STATUS[2]`` at the
same ``clk`` edge as the one at which ``RQ_DROPPED`` counts it, two
cycles after the cycle in which the request found the queue full; two
requests dropped in one cycle set it once and count twice. ``PACKETS``
counts every packet whose first beat arrives while the feed is enabled and
the table is ready, malformed ones included. ``MESSAGES`` and the message
number count every message header with a size of 10 or more, unknown
messages included. An unknown message that runs past ``tlast`` counts in
``UNKNOWN`` and in ``DROPPED``. ``ENTRIES`` counts every record made,
duplicates included. A write to a read-only register or a counter is
accepted with OKAY and has no effect; ``CMD`` and ``RQ_POP`` read as zero. ``ahb_irq`` is high while
(``IRQ_ENABLE[0]`` and ``IRQ_STATUS[0]``) or (``IRQ_ENABLE[1]`` and
``IRQ_STATUS[1]``) or, from revision 0x01 on, (``IRQ_ENABLE[2]`` and
``IRQ_STATUS[2]``). It follows at the third or fourth ``hclk`` edge after
the ``clk`` edge at which a status bit or its enable changes. A feed's
schema words can be read and written only while the feed is disabled in
``CTRL`` and its ``STATUS`` idle bit is set. Any other schema access is
answered with ERROR and has no effect. A template is therefore never read
half written.

Every access is held in wait states (``ahb_hreadyout`` low) while it
crosses into ``clk`` and back: five to six for a register read, six to
seven for a write or a schema access, and eight to nine for a write to
``CMD``. A write to ``CMD`` takes up to eleven while records keep the
command's state bank busy, because the command then waits up to three
``clk`` cycles for the writes that the bank's write buffer has due. A
size or alignment fault is answered at once, without crossing, even while
the core is in reset. ERROR takes the two-cycle AHB-Lite response. While
the core is in reset or sweeping its tables (``STATUS[0]`` low), every
access is answered with ERROR and has no effect.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - least length
     - clears
     - leaves alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every core register, counters, queues, ``CTRL``, the recovery queue;
       then the 256-cycle table sweep
     - the bridge handshake, ``cap_out``
   * - ``hresetn``
     - 16 ``hclk`` cycles
     - the bridge on both sides, ``ahb_irq``
     - every core register and the tables

Both resets are asynchronous at the pin and take effect through a
two-flop synchronizer in their own clock. While ``rst_n`` is low and until
the sweep ends 256 cycles later, feed beats are ignored (packet boundaries
are tracked from the end of the reset on), ``rec_valid`` is low, and every
AHB access is answered with ERROR and no effect. After the sweep every
table entry is invalid, with tag, last sequence number and flags of zero,
and the host installs its instruments again.
While ``hresetn`` is low, masters drive IDLE; from the sixth ``hclk``
edge after it falls, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY,
and no transfer is taken. Between two fabric resets ``hresetn`` stays
high for at least four ``hclk`` cycles. An access that the core side had
begun when ``hresetn`` arrives completes in the core and its acknowledge
is dropped; the next access after the reset waits until that one has
finished. A transfer in the first three cycles after ``hresetn`` rises is
held in wait states until the bridge has left reset. The capture bus passes data in every state, reset included.

The bits that revision 0x01 adds, ``IRQ_ENABLE[2]`` and
``IRQ_STATUS[2]``, are core registers: ``rst_n`` clears them and
``hresetn`` alone leaves them as they are. ``ahb_irq``, which ``hresetn``
clears, is high again from the third ``hclk`` edge after the bridge leaves
reset (the fifth after ``hresetn`` rises) if an enabled status bit is still
set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two records of one instrument in one cycle
     - the lane 0 record is the older and acts first; lane 1 sees its
       update
   * - a table command and a record of the same instrument
     - the command acts after every record issued before it and before
       every later one
   * - a schema access and a lookup
     - cannot meet: the access is answered with ERROR unless the feed is
       disabled and idle
   * - ``RQ_POP`` and a new request in the same cycle
     - the pop acts first; the new request is queued if the queue then
       has room
   * - a counter read and its increment in the same cycle
     - the read returns the value before or after it; the order is free
   * - a write of 1 to ``IRQ_STATUS[1]`` and a counter wrap in the same
       cycle
     - the bit stays set
   * - a write of 1 to ``IRQ_STATUS[2]`` and a dropped request that sets it
       in the same cycle
     - the bit stays set
   * - disabling a feed during a packet
     - the walker stops at once; entries whose bytes had arrived but were
       not yet issued to an extractor are lost and not counted; records
       already extracted are delivered
   * - records of one instrument on both feeds
     - applied in the order in which they reach the sequencer, which is
       free within a few cycles; each feed's order is kept

Revisions
---------

``ID[7:0]`` says which revision a chip holds. A revision on the base layers
of an earlier one is made in the metal layers alone.

.. list-table::
   :header-rows: 1

   * - ``ID``
     - revision
     - release
     - differs from the one before
   * - 0x4D44_0100
     - 0x00
     - 1.3 and 1.3.1
     - as built; ``IRQ_ENABLE[2]`` and ``IRQ_STATUS[2]`` read as zero and
       ignore writes
   * - 0x4D44_0101
     - 0x01
     - 1.4
     - ``IRQ_STATUS[2]``, recovery request dropped, and its enable
       ``IRQ_ENABLE[2]``, a term of ``ahb_irq``; in the metal layers on
       release 1.3's base layers
   * - 0x4D44_0102
     - 0x02
     - 1.5
     - a feed's entry queue that fills keeps the feed's records in order,
       each once, where revisions 0x00 and 0x01 could reorder, repeat or
       lose records of the packet being decoded; new base layers
