#!/usr/bin/env python3
import argparse
import json
import os
import sys

MASK32 = 0xFFFFFFFF

# register map
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_IRQ_ENABLE = 0x000C
REG_IRQ_STATUS = 0x0010
REG_CMD_SECID = 0x0020
REG_CMD_SEQ = 0x0024
REG_CMD_FLAGS = 0x0028
REG_CMD = 0x002C
REG_RES_TAG = 0x0030
REG_RES_SEQ = 0x0034
REG_RES_FLAGS = 0x0038
REG_RQ_SECID = 0x0040
REG_RQ_EXPECTED = 0x0044
REG_RQ_RECEIVED = 0x0048
REG_RQ_POP = 0x004C
REG_COUNTERS = 0x0080
REG_SCHEMA_A = 0x1000
REG_SCHEMA_B = 0x1400
ID_VALUE = 0x4D440100

COUNTER_NAMES = [
    "A_PACKETS", "A_MESSAGES", "A_ENTRIES", "A_DROPPED", "A_UNKNOWN",
    "B_PACKETS", "B_MESSAGES", "B_ENTRIES", "B_DROPPED", "B_UNKNOWN",
    "IN_ORDER", "DUPLICATE", "GAP", "UNTRACKED", "PARITY", "RQ_DROPPED",
]
COUNTER = {name: index for index, name in enumerate(COUNTER_NAMES)}

CLASS_IN_ORDER = 0
CLASS_GAP = 1
CLASS_UNTRACKED = 2
CLASS_DUPLICATE = 3
CLASS_NAMES = {0: "in order", 1: "gap", 2: "untracked", 3: "duplicate"}

OP_INSTALL = 1
OP_READ = 2
OP_CLEAR = 3

RQ_DEPTH = 16
TABLE_SIZE = 2048
DUPLICATE_WINDOW = 65536


class ModelError(Exception):
    """A stimulus that the specification leaves open, or a malformed input file."""


def table_index(sid):
    return (sid & 0x7FF) ^ ((sid >> 11) & 0x7FF) ^ ((sid >> 22) & 0x3FF)


def u16(data, pos):
    return data[pos] | (data[pos + 1] << 8)


# schema encoding
def template_word(template_id, least_root, group_count, valid=1):
    return ((valid & 1) << 31) | ((group_count & 3) << 28) | ((least_root & 0xFFF) << 16) | (template_id & 0xFFFF)


def group_word_a(least, header_format=0, extract=0, nested=0, level=0, entry_type=0, action=0, quantity=0):
    return ((quantity & 31) << 27) | ((action & 31) << 22) | ((entry_type & 31) << 17) | ((level & 31) << 12) | \
        ((nested & 3) << 10) | ((extract & 1) << 9) | ((header_format & 1) << 8) | (least & 0xFF)


def group_word_b(sid=0, seq=0, price=0):
    return ((price & 31) << 10) | ((seq & 31) << 5) | (sid & 31)


class GroupSchema:
    def __init__(self, word_a, word_b):
        self.least = word_a & 0xFF
        self.header_format = (word_a >> 8) & 1
        self.extract = (word_a >> 9) & 1
        self.nested = (word_a >> 10) & 3
        self.off_level = (word_a >> 12) & 31
        self.off_type = (word_a >> 17) & 31
        self.off_action = (word_a >> 22) & 31
        self.off_quantity = (word_a >> 27) & 31
        self.off_sid = word_b & 31
        self.off_seq = (word_b >> 5) & 31
        self.off_price = (word_b >> 10) & 31


class Entry:
    """One extracted record before classification."""

    def __init__(self, raw, group, msg_num, last_byte):
        self.sid = field(raw, group.off_sid, 4)
        self.seq = field(raw, group.off_seq, 4)
        self.price = field(raw, group.off_price, 8)
        self.quantity = field(raw, group.off_quantity, 4)
        self.entry_type = field(raw, group.off_type, 1)
        self.action = field(raw, group.off_action, 1)
        self.level = field(raw, group.off_level, 1)
        self.msg_num = msg_num % 16
        self.last_byte = last_byte

    def record(self, cls, feed, recovery):
        return self.sid | (self.seq << 32) | (self.price << 64) | (self.quantity << 128) | \
            (self.entry_type << 160) | (self.action << 168) | (self.level << 176) | (cls << 184) | \
            (feed << 186) | (recovery << 187) | (self.msg_num << 188)


def field(raw, offset, width):
    value = 0
    for i in range(width):
        position = offset + i
        if position < 32:
            value |= raw[position] << (8 * i)
    return value


class Malformed(Exception):
    pass


class PacketResult:
    def __init__(self):
        self.entries = []
        self.messages = 0
        self.unknown = 0
        self.fault = None


def decode_packet(data, words):
    """Walk one packet against a feed's 256 schema words."""
    result = PacketResult()
    try:
        walk_packet(data, words, result)
    except Malformed as fault:
        result.fault = str(fault)
    return result


def walk_packet(data, words, result):
    size_packet = len(data)
    if size_packet < 12:
        raise Malformed("packet of %d bytes, shorter than 12" % size_packet)
    position = 12
    msg_num = 0
    while position < size_packet:
        if size_packet - position < 10:
            raise Malformed("%d bytes left at byte %d" % (size_packet - position, position))
        size = u16(data, position)
        root = u16(data, position + 2)
        template_id = u16(data, position + 4)
        if size < 10:
            raise Malformed("message size %d at byte %d" % (size, position))
        result.messages += 1
        end = position + size
        slot = template_id & 31
        word = words[8 * slot]
        if not (word >> 31) & 1 or (word & 0xFFFF) != template_id:
            result.unknown += 1
        else:
            least_root = (word >> 16) & 0xFFF
            group_count = (word >> 28) & 3
            if root < least_root:
                raise Malformed("root block %d below %d at byte %d" % (root, least_root, position))
            if group_count:
                cursor = position + 10 + root
                if cursor > end:
                    raise Malformed("root block past the message end at byte %d" % position)
                groups = [GroupSchema(words[8 * slot + 1 + 2 * g], words[8 * slot + 2 + 2 * g])
                          for g in range(group_count)]
                walk_groups(data, groups, cursor, end, msg_num, result)
        if end > size_packet:
            raise Malformed("message at byte %d ends at %d, past the packet end %d" % (position, end, size_packet))
        position = end
        msg_num += 1


def walk_groups(data, groups, cursor, end, msg_num, result):
    group = 0
    while group < len(groups):
        length, count, cursor = group_header(data, groups[group], cursor, end)
        nested = min(groups[group].nested, len(groups) - group - 1)
        for _ in range(count):
            cursor = entry(data, groups[group], length, cursor, end, msg_num, result)
            for inner in range(group + 1, group + 1 + nested):
                inner_length, inner_count, cursor = group_header(data, groups[inner], cursor, end)
                for _ in range(inner_count):
                    cursor = entry(data, groups[inner], inner_length, cursor, end, msg_num, result)
        group += nested + 1


def group_header(data, group, cursor, end):
    header_bytes = 4 if group.header_format else 3
    if cursor + header_bytes > end:
        raise Malformed("group header at byte %d past the message end %d" % (cursor, end))
    if cursor + header_bytes > len(data):
        raise Malformed("group header at byte %d past the packet end" % cursor)
    length = u16(data, cursor)
    count = u16(data, cursor + 2) if group.header_format else data[cursor + 2]
    if length < group.least:
        raise Malformed("block length %d below %d at byte %d" % (length, group.least, cursor))
    return length, count, cursor + header_bytes


def entry(data, group, length, cursor, end, msg_num, result):
    if cursor + length > end:
        raise Malformed("entry at byte %d of length %d past the message end %d" % (cursor, length, end))
    if group.extract:
        used = min(length, 32)
        if cursor + used > len(data):
            raise Malformed("entry at byte %d needs bytes past the packet end" % cursor)
        raw = bytes(data[cursor:cursor + used]) + bytes(32 - used)
        last_byte = min(cursor + length, len(data)) - 1
        result.entries.append(Entry(raw, group, msg_num, last_byte))
    return cursor + length


class TableEntry:
    def __init__(self):
        # tag, last, gap and recovery of a swept entry are not specified
        self.valid = 0
        self.gap = None
        self.recovery = None
        self.tag = None
        self.last = None

    def copy(self):
        other = TableEntry()
        other.valid, other.gap, other.recovery, other.tag, other.last = \
            self.valid, self.gap, self.recovery, self.tag, self.last
        return other


class Packet:
    def __init__(self, feed, data, cycles):
        self.feed = feed
        self.data = data
        self.cycles = cycles


def assemble_packets(feed, beats):
    """Beats are (idle, last, keep, data) a cycle; returns the packets with the cycle of every beat."""
    packets = []
    data = bytearray()
    cycles = []
    for cycle, (idle, last, keep, word) in enumerate(beats):
        if idle:
            continue
        if last:
            count = 0
            while count < 16 and (keep >> count) & 1:
                count += 1
            if keep != (1 << count) - 1 or count == 0:
                raise ModelError("feed %s cycle %d: tkeep %04x is not contiguous from byte 0" % ("AB"[feed], cycle, keep))
        else:
            if keep != 0xFFFF:
                raise ModelError("feed %s cycle %d: tkeep %04x on a beat that is not the last" % ("AB"[feed], cycle, keep))
            count = 16
        data.extend(word.to_bytes(16, "little")[:count])
        cycles.append(cycle)
        if last:
            packets.append(Packet(feed, bytes(data), cycles))
            data = bytearray()
            cycles = []
    if cycles:
        raise ModelError("feed %s: the traffic ends inside a packet" % "AB"[feed])
    return packets


class Block:
    def __init__(self):
        self.reset()

    def reset(self):
        self.schema = [[None] * 256, [None] * 256]
        self.table = [TableEntry() for _ in range(TABLE_SIZE)]
        self.counters = [0] * 16
        self.queue = []
        self.requests = []
        self.records = [[], []]
        self.faults = [[], []]
        self.ordinal = 0
        self.applied = []
        self.ctrl = 0
        self.irq_enable = 0
        self.overflow = 0
        self.cmd_secid = 0
        self.cmd_seq = 0
        self.cmd_flags = 0
        self.res_tag = 0
        self.res_seq = 0
        self.res_flags = 0

    # counters
    def count(self, name, amount=1):
        index = COUNTER[name]
        value = self.counters[index] + amount
        if value > MASK32:
            self.overflow = 1
        self.counters[index] = value & MASK32

    # table
    def classify(self, item, feed):
        slot = self.table[table_index(item.sid)]
        if not slot.valid or slot.tag != item.sid:
            self.count("UNTRACKED")
            self.records[feed].append(item.record(CLASS_UNTRACKED, feed, 0))
            return CLASS_UNTRACKED
        d = (item.seq - slot.last) & MASK32
        if d == 1:
            slot.last = item.seq
            self.count("IN_ORDER")
            self.records[feed].append(item.record(CLASS_IN_ORDER, feed, slot.recovery))
            return CLASS_IN_ORDER
        if d == 0 or d > (1 << 32) - DUPLICATE_WINDOW:
            self.count("DUPLICATE")
            return CLASS_DUPLICATE
        expected = (slot.last + 1) & MASK32
        slot.last = item.seq
        slot.gap = 1
        slot.recovery = 1
        self.count("GAP")
        self.records[feed].append(item.record(CLASS_GAP, feed, 1))
        self.requests.append((item.sid, expected, item.seq))
        if len(self.queue) < RQ_DEPTH:
            self.queue.append((item.sid, expected, item.seq))
        else:
            self.count("RQ_DROPPED")
        return CLASS_GAP

    def command(self, op):
        slot = self.table[table_index(self.cmd_secid)]
        before = slot.copy()
        if op == OP_INSTALL:
            slot.tag = self.cmd_secid
            slot.last = self.cmd_seq
            slot.valid = self.cmd_flags & 1
            slot.gap = (self.cmd_flags >> 1) & 1
            slot.recovery = (self.cmd_flags >> 2) & 1
        elif op == OP_CLEAR:
            if slot.valid and slot.tag == self.cmd_secid:
                slot.gap = 0
                slot.recovery = 0
        self.res_tag = before.tag
        self.res_seq = before.last
        if before.gap is None:
            self.res_flags = None
        else:
            self.res_flags = before.valid | (before.gap << 1) | (before.recovery << 2)

    # host accesses; returns (ok, data) with data None where the specification leaves the value open
    def access(self, write, address, data=0):
        data &= MASK32
        if address & 3:
            return False, 0
        schema_feed = None
        if REG_SCHEMA_A <= address < REG_SCHEMA_A + 1024:
            schema_feed = 0
        elif REG_SCHEMA_B <= address < REG_SCHEMA_B + 1024:
            schema_feed = 1
        if schema_feed is not None:
            if (self.ctrl >> schema_feed) & 1:
                return False, 0
            word = (address - (REG_SCHEMA_A, REG_SCHEMA_B)[schema_feed]) >> 2
            if write:
                self.schema[schema_feed][word] = data
                return True, 0
            return True, self.schema[schema_feed][word]
        if REG_COUNTERS <= address < REG_COUNTERS + 64:
            if write:
                raise ModelError("write to the counter at %04x: not specified" % address)
            return True, self.counters[(address - REG_COUNTERS) >> 2]
        if write:
            return self.write(address, data)
        return self.read(address)

    def write(self, address, data):
        if address == REG_CTRL:
            self.ctrl = data & 3
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & 3
        elif address == REG_IRQ_STATUS:
            if data & 2:
                self.overflow = 0
        elif address == REG_CMD_SECID:
            self.cmd_secid = data
        elif address == REG_CMD_SEQ:
            self.cmd_seq = data
        elif address == REG_CMD_FLAGS:
            self.cmd_flags = data & 7
        elif address == REG_CMD:
            op = data & 3
            if op == 0:
                return False, 0
            self.command(op)
        elif address == REG_RQ_POP:
            if self.queue:
                self.queue.pop(0)
        elif address in (REG_ID, REG_STATUS, REG_RES_TAG, REG_RES_SEQ, REG_RES_FLAGS, REG_RQ_SECID,
                         REG_RQ_EXPECTED, REG_RQ_RECEIVED):
            raise ModelError("write to the read-only register at %04x: not specified" % address)
        else:
            return False, 0
        return True, 0

    def read(self, address):
        head = self.queue[0] if self.queue else (0, 0, 0)
        if address == REG_ID:
            return True, ID_VALUE
        if address == REG_CTRL:
            return True, self.ctrl
        if address == REG_STATUS:
            # no traffic is in flight between accesses, so both feeds read idle
            return True, 1 | (int(bool(self.queue)) << 1) | (int(len(self.queue) == RQ_DEPTH) << 2) | \
                (len(self.queue) << 3) | (1 << 8) | (1 << 9)
        if address == REG_IRQ_ENABLE:
            return True, self.irq_enable
        if address == REG_IRQ_STATUS:
            return True, int(bool(self.queue)) | (self.overflow << 1)
        if address == REG_CMD_SECID:
            return True, self.cmd_secid
        if address == REG_CMD_SEQ:
            return True, self.cmd_seq
        if address == REG_CMD_FLAGS:
            return True, self.cmd_flags
        if address in (REG_CMD, REG_RQ_POP):
            return True, 0
        if address == REG_RES_TAG:
            return True, self.res_tag
        if address == REG_RES_SEQ:
            return True, self.res_seq
        if address == REG_RES_FLAGS:
            return True, self.res_flags
        if address == REG_RQ_SECID:
            return True, head[0]
        if address == REG_RQ_EXPECTED:
            return True, head[1]
        if address == REG_RQ_RECEIVED:
            return True, head[2]
        return False, 0

    # traffic
    def run(self, beats_a, beats_b):
        """Both feeds from the same cycle, with CTRL as it stands; returns nothing, fills records and counters."""
        items = []
        for feed, beats in enumerate((beats_a, beats_b)):
            # boundaries are tracked on a disabled feed too, so its beats are still checked
            packets = assemble_packets(feed, beats)
            if (self.ctrl >> feed) & 1:
                for packet in packets:
                    items.extend(self.decode(feed, packet))
        items.sort(key=lambda item: (item[0], item[1], item[2]))
        for cycle, feed, _, entry_item in items:
            cls = self.classify(entry_item, feed)
            self.applied.append((cycle, feed, cls, entry_item))

    def decode(self, feed, packet):
        prefix = "AB"[feed] + "_"
        self.count(prefix + "PACKETS")
        result = decode_packet(packet.data, SchemaView(self.schema[feed], feed))
        self.count(prefix + "MESSAGES", result.messages)
        self.count(prefix + "UNKNOWN", result.unknown)
        self.count(prefix + "ENTRIES", len(result.entries))
        if result.fault:
            self.count(prefix + "DROPPED")
            self.faults[feed].append((packet.cycles[0], result.fault))
        out = []
        for item in result.entries:
            self.ordinal += 1
            out.append((packet.cycles[item.last_byte // 16], feed, self.ordinal, item))
        return out


class SchemaView:
    """Schema words as the walker reads them; a word never written since the reset has no known value."""

    def __init__(self, words, feed):
        self.words = words
        self.feed = feed

    def __getitem__(self, index):
        value = self.words[index]
        if value is None:
            raise ModelError("feed %s reads schema word %d, which was never written" % ("AB"[self.feed], index))
        return value


# hex files of a case folder
def read_hex(path, width):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines:
        raise ModelError("%s is empty" % path)
    count = int(lines[0], 16)
    values = [int(line, 16) for line in lines[1:]]
    if count != len(values):
        raise ModelError("%s: count line says %d, %d lines follow" % (path, count, len(values)))
    for line in lines[1:]:
        if len(line) != width:
            raise ModelError("%s: line %r is not %d hex digits" % (path, line, width))
    return values


def write_hex(path, values, width):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (width, len(values)))
        for value in values:
            handle.write("%0*x\n" % (width, value))


def beat_value(beat):
    idle, last, keep, data = beat
    return (idle << 146) | (last << 145) | (keep << 129) | (data << 1)


def beat_from_value(value):
    return ((value >> 146) & 1, (value >> 145) & 1, (value >> 129) & 0xFFFF, (value >> 1) & ((1 << 128) - 1))


SETUP_WRITE = 1
SETUP_READ = 2
SETUP_ERROR = 3


def setup_value(kind, address, data):
    return (kind << 52) | (address << 32) | (data & MASK32)


def apply_setup(block, accesses):
    """Accesses (kind, address, data); returns a list of complaints, one a line that the model disagrees with."""
    complaints = []
    for number, (kind, address, data) in enumerate(accesses):
        if kind == SETUP_WRITE:
            ok, _ = block.access(True, address, data)
            if not ok:
                complaints.append("setup %d: write of %08x to %04x is answered with ERROR" % (number, data, address))
        elif kind == SETUP_ERROR:
            ok, _ = block.access(True, address, data)
            if ok:
                complaints.append("setup %d: write of %08x to %04x is taken, not ERROR" % (number, data, address))
        elif kind == SETUP_READ:
            ok, value = block.access(False, address)
            if not ok:
                complaints.append("setup %d: read of %04x is answered with ERROR" % (number, address))
            elif value is None:
                complaints.append("setup %d: read of %04x has no specified value" % (number, address))
            elif value != data:
                complaints.append("setup %d: read of %04x gives %08x, expected %08x" % (number, address, value, data))
        else:
            complaints.append("setup %d: kind %d" % (number, kind))
    return complaints


CASE_FILES = {
    "setup.hex": 14, "feed_a.hex": 37, "feed_b.hex": 37, "rec_a.hex": 48, "rec_b.hex": 48,
    "counters.hex": 8, "rq.hex": 24,
}


def run_case_folder(folder):
    block = Block()
    setup = [((v >> 52) & 15, (v >> 32) & 0xFFFF, v & MASK32) for v in read_hex(os.path.join(folder, "setup.hex"), 14)]
    clear_templates(block)
    complaints = apply_setup(block, setup)
    beats_a = [beat_from_value(v) for v in read_hex(os.path.join(folder, "feed_a.hex"), 37)]
    beats_b = [beat_from_value(v) for v in read_hex(os.path.join(folder, "feed_b.hex"), 37)]
    block.run(beats_a, beats_b)
    return block, complaints


def clear_templates(block):
    """The bench writes zero to every template word of both feeds after the core reset."""
    for feed in range(2):
        for slot in range(32):
            block.schema[feed][8 * slot] = 0


def request_value(request):
    sid, expected, received = request
    return (received << 64) | (expected << 32) | sid


def case_outputs(block):
    return {
        "rec_a.hex": block.records[0],
        "rec_b.hex": block.records[1],
        "counters.hex": block.counters,
        "rq.hex": [request_value(r) for r in block.queue],
    }


def check_case_folder(folder):
    block, complaints = run_case_folder(folder)
    for name, values in case_outputs(block).items():
        stored = read_hex(os.path.join(folder, name), CASE_FILES[name])
        if stored != values:
            complaints.append("%s: %s" % (name, first_difference(stored, values)))
    return complaints


def first_difference(stored, computed, where="in the file"):
    if len(stored) != len(computed):
        return "%d lines %s, %d from the model" % (len(stored), where, len(computed))
    for index, (a, b) in enumerate(zip(stored, computed)):
        if a != b:
            return "line %d is %x %s, %x from the model" % (index + 1, a, where, b)
    return "same"


def record_text(value):
    return "sid %08x seq %08x price %016x qty %08x type %02x action %02x level %02x %s feed %s rec %d msg %d" % (
        value & MASK32, (value >> 32) & MASK32, (value >> 64) & ((1 << 64) - 1), (value >> 128) & MASK32,
        (value >> 160) & 255, (value >> 168) & 255, (value >> 176) & 255, CLASS_NAMES[(value >> 184) & 3],
        "AB"[(value >> 186) & 1], (value >> 187) & 1, (value >> 188) & 15)


# packet building, used by the self-test and the case generator
def group_bytes(length, entries, header_format=0, count=None):
    """Entries are byte strings, or (bytes, [nested group bytes]) pairs."""
    number = len(entries) if count is None else count
    out = bytearray(length.to_bytes(2, "little"))
    out += number.to_bytes(2 if header_format else 1, "little")
    for item in entries:
        raw, nested = (item, []) if isinstance(item, (bytes, bytearray)) else item
        out += bytes(raw)
        for inner in nested:
            out += inner
    return bytes(out)


def message_bytes(template_id, root=b"", groups=(), trailing=b"", size=None, root_length=None,
                  schema_id=1, version=9):
    body = bytes(root) + b"".join(groups) + bytes(trailing)
    total = 10 + len(body) if size is None else size
    stated_root = len(root) if root_length is None else root_length
    head = total.to_bytes(2, "little") + stated_root.to_bytes(2, "little") + template_id.to_bytes(2, "little") + \
        schema_id.to_bytes(2, "little") + version.to_bytes(2, "little")
    return head + body


def packet_bytes(sequence, messages, sending_time=0x17E3A5C1D2000000):
    return sequence.to_bytes(4, "little") + sending_time.to_bytes(8, "little") + b"".join(messages)


def packet_beats(data, spacing=0, fill=0):
    """Beats of one packet; spacing idle cycles after each beat but the last; fill pads the last beat."""
    beats = []
    count = (len(data) + 15) // 16
    for index in range(count):
        chunk = data[16 * index:16 * index + 16]
        keep = (1 << len(chunk)) - 1
        padded = bytes(chunk) + bytes([fill]) * (16 - len(chunk))
        last = int(index == count - 1)
        beats.append((0, last, keep, int.from_bytes(padded, "little")))
        if not last:
            beats.extend([idle_beat()] * spacing)
    return beats


def idle_beat():
    return (1, 0, 0, 0)


# self-test
def book_entry(price, quantity, sid, seq, level, action, entry_type, length=32, filler=0x5A):
    raw = price.to_bytes(8, "little", signed=True) + quantity.to_bytes(4, "little", signed=True) + \
        sid.to_bytes(4, "little") + seq.to_bytes(4, "little") + (7).to_bytes(4, "little") + \
        bytes([level, action, entry_type])
    return (raw + bytes([filler]) * length)[:length]


BOOK_A = group_word_a(32, 0, 1, 0, level=24, entry_type=26, action=25, quantity=8)
BOOK_B = group_word_b(sid=12, seq=16, price=0)


def schema_writes(feed, slot, words):
    base = (REG_SCHEMA_A, REG_SCHEMA_B)[feed] + 32 * slot
    return [[SETUP_WRITE, base + 4 * i, w] for i, w in enumerate(words)]


def install_writes(sid, last, flags=1):
    return [[SETUP_WRITE, REG_CMD_SECID, sid], [SETUP_WRITE, REG_CMD_SEQ, last],
            [SETUP_WRITE, REG_CMD_FLAGS, flags], [SETUP_WRITE, REG_CMD, OP_INSTALL]]


def self_test_vectors():
    book = [template_word(46, 11, 1), BOOK_A, BOOK_B, 0, 0, 0, 0, 0]
    book_setup = schema_writes(0, 14, book) + schema_writes(1, 14, book)
    root = bytes(11)
    vectors = []

    # two in-order book entries
    entries = [book_entry(-250, 3, 0x1001, 5, 1, 0, 0x30), book_entry(1000, -7, 0x1001, 6, 2, 1, 0x31)]
    vectors.append({
        "name": "book_in_order",
        "setup": book_setup + install_writes(0x1001, 4) + [[SETUP_WRITE, REG_CTRL, 3]],
        "packets": [["a", packet_bytes(1, [message_bytes(46, root, [group_bytes(32, entries)])]).hex()]],
        "expect": {
            "records_a": [[0x1001, 5, (-250) & (2**64 - 1), 3, 0x30, 0, 1, 0, 0, 0],
                          [0x1001, 6, 1000, (-7) & MASK32, 0x31, 1, 2, 0, 0, 0]],
            "counters": {"A_PACKETS": 1, "A_MESSAGES": 1, "A_ENTRIES": 2, "IN_ORDER": 2},
        },
    })

    # nested walk: g0 extract nested 1, g1 extract format 1, g2 extract
    plain_a = group_word_a(16, 0, 1, 1, level=0, entry_type=1, action=2, quantity=3)
    plain_b = group_word_b(sid=4, seq=8, price=8)
    inner_a = group_word_a(16, 1, 1, 0, level=0, entry_type=1, action=2, quantity=3)
    last_a = group_word_a(16, 0, 1, 0, level=0, entry_type=1, action=2, quantity=3)
    nested = [template_word(0x21, 0, 3), plain_a, plain_b, inner_a, plain_b, last_a, plain_b, 0]

    def small(sid, seq):
        return bytes([0x11, 0x22, 0x33, 0x44]) + sid.to_bytes(4, "little") + seq.to_bytes(4, "little") + bytes(4)

    g1_first = group_bytes(16, [small(0x201, 2)], header_format=1)
    g1_empty = group_bytes(16, [], header_format=1)
    g0 = group_bytes(16, [(small(0x200, 1), [g1_first]), (small(0x202, 3), [g1_empty])])
    g2 = group_bytes(16, [small(0x203, 4)])
    vectors.append({
        "name": "nested_walk",
        "setup": schema_writes(0, 1, nested) + [[SETUP_WRITE, REG_CTRL, 1]],
        "packets": [["a", packet_bytes(2, [message_bytes(0x21, b"", [g0, g2], trailing=b"\x99\x98")]).hex()]],
        "expect": {
            "records_a": [[0x200, 1, 1, 0x20044, 0x22, 0x33, 0x11, 2, 0, 0],
                          [0x201, 2, 2, 0x20144, 0x22, 0x33, 0x11, 2, 0, 0],
                          [0x202, 3, 3, 0x20244, 0x22, 0x33, 0x11, 2, 0, 0],
                          [0x203, 4, 4, 0x20344, 0x22, 0x33, 0x11, 2, 0, 0]],
            "counters": {"A_PACKETS": 1, "A_MESSAGES": 1, "A_ENTRIES": 4, "UNTRACKED": 4},
        },
    })

    # unknown message ahead of a known one: the record carries message number 1
    unknown = message_bytes(0x41, b"\x00\x01\x02\x03")
    known = message_bytes(46, root, [group_bytes(32, [book_entry(9, 9, 0x1002, 8, 0, 0, 0x32)])])
    vectors.append({
        "name": "unknown_then_known",
        "setup": book_setup + install_writes(0x1002, 7) + [[SETUP_WRITE, REG_CTRL, 3]],
        "packets": [["b", packet_bytes(3, [unknown, known]).hex()]],
        "expect": {
            "records_b": [[0x1002, 8, 9, 9, 0x32, 0, 0, 0, 0, 1]],
            "counters": {"B_PACKETS": 1, "B_MESSAGES": 2, "B_ENTRIES": 1, "B_UNKNOWN": 1, "IN_ORDER": 1},
        },
    })

    # message size 9 ends the packet after its first record; the next packet decodes
    bad = message_bytes(46, root, [group_bytes(32, [book_entry(1, 1, 0x1003, 3, 0, 0, 0x30)])])
    bad = (9).to_bytes(2, "little") + bad[2:]
    first = message_bytes(46, root, [group_bytes(32, [book_entry(1, 1, 0x1003, 2, 0, 0, 0x30)])])
    vectors.append({
        "name": "size_below_ten",
        "setup": book_setup + install_writes(0x1003, 1) + [[SETUP_WRITE, REG_CTRL, 3]],
        "packets": [["a", packet_bytes(4, [first, bad]).hex()],
                    ["a", packet_bytes(5, [message_bytes(46, root, [group_bytes(32, [
                        book_entry(1, 1, 0x1003, 3, 0, 0, 0x30)])])]).hex()]],
        "expect": {
            "records_a": [[0x1003, 2, 1, 1, 0x30, 0, 0, 0, 0, 0], [0x1003, 3, 1, 1, 0x30, 0, 0, 0, 0, 0]],
            "counters": {"A_PACKETS": 2, "A_MESSAGES": 2, "A_ENTRIES": 2, "A_DROPPED": 1, "IN_ORDER": 2},
        },
    })

    # in order, duplicate, gap with its request, in order with the recovery bit held
    seqs = [11, 11, 20, 21]
    entries = [book_entry(5, 5, 0x1004, s, 0, 0, 0x30) for s in seqs]
    vectors.append({
        "name": "gap_and_duplicate",
        "setup": book_setup + install_writes(0x1004, 10) + [[SETUP_WRITE, REG_CTRL, 3]],
        "packets": [["a", packet_bytes(6, [message_bytes(46, root, [group_bytes(32, entries)])]).hex()]],
        "expect": {
            "records_a": [[0x1004, 11, 5, 5, 0x30, 0, 0, 0, 0, 0], [0x1004, 20, 5, 5, 0x30, 0, 0, 1, 1, 0],
                          [0x1004, 21, 5, 5, 0x30, 0, 0, 0, 1, 0]],
            "counters": {"A_PACKETS": 1, "A_MESSAGES": 1, "A_ENTRIES": 4, "IN_ORDER": 2, "DUPLICATE": 1, "GAP": 1},
            "requests": [[0x1004, 12, 20]],
        },
    })

    # bytes at or past the block length and past byte 31 read zero
    tail_a = group_word_a(16, 0, 1, 0, level=17, entry_type=31, action=0, quantity=30)
    tail_b = group_word_b(sid=16, seq=0, price=28)
    tail = [template_word(0x22, 0, 1), tail_a, tail_b, 0, 0, 0, 0, 0]
    short = bytes(range(1, 19))
    long = bytes(range(1, 41))
    vectors.append({
        "name": "fields_past_end",
        "setup": schema_writes(0, 2, tail) + [[SETUP_WRITE, REG_CTRL, 1]],
        "packets": [["a", packet_bytes(7, [message_bytes(0x22, b"", [group_bytes(18, [short])]),
                                           message_bytes(0x22, b"", [group_bytes(40, [long])])]).hex()]],
        "expect": {
            "records_a": [[0x1211, 0x04030201, 0, 0, 0, 0x01, 0x12, 2, 0, 0],
                          [0x14131211, 0x04030201, 0x201F1E1D, 0x201F, 0x20, 0x01, 0x12, 2, 0, 1]],
            "counters": {"A_PACKETS": 1, "A_MESSAGES": 2, "A_ENTRIES": 2, "UNTRACKED": 2},
        },
    })

    # wrap to zero and the edges of the duplicate window
    cases = [(0x2001, 0xFFFFFFFF, 0), (0x2002, 100, (100 + 2**32 - 65536) & MASK32),
             (0x2003, 100, (100 + 2**32 - 65535) & MASK32), (0x2004, 0x80000000, 0)]
    setup = book_setup[:]
    for sid, last, _ in cases:
        setup += install_writes(sid, last)
    entries = [book_entry(0, 0, sid, seq, 0, 0, 0x30) for sid, _, seq in cases]
    vectors.append({
        "name": "wrap_and_window",
        "setup": setup + [[SETUP_WRITE, REG_CTRL, 3]],
        "packets": [["a", packet_bytes(8, [message_bytes(46, root, [group_bytes(32, entries)])]).hex()]],
        "expect": {
            "records_a": [[0x2001, 0, 0, 0, 0x30, 0, 0, 0, 0, 0], [0x2002, 0xFFFF0064, 0, 0, 0x30, 0, 0, 1, 1, 0],
                          [0x2004, 0, 0, 0, 0x30, 0, 0, 1, 1, 0]],
            "counters": {"A_PACKETS": 1, "A_MESSAGES": 1, "A_ENTRIES": 4, "IN_ORDER": 1, "DUPLICATE": 1, "GAP": 2},
            "requests": [[0x2002, 101, 0xFFFF0064], [0x2004, 0x80000001, 0]],
        },
    })

    # an 11-byte packet is counted and dropped
    vectors.append({
        "name": "short_packet",
        "setup": book_setup + [[SETUP_WRITE, REG_CTRL, 3]],
        "packets": [["b", bytes(range(11)).hex()]],
        "expect": {"counters": {"B_PACKETS": 1, "B_DROPPED": 1}},
    })

    # the copy on feed B comes later and is a duplicate
    data = packet_bytes(9, [message_bytes(46, root, [group_bytes(32, [book_entry(3, 4, 0x1005, 2, 0, 0, 0x31)])])])
    vectors.append({
        "name": "copy_on_b",
        "setup": book_setup + install_writes(0x1005, 1) + [[SETUP_WRITE, REG_CTRL, 3]],
        "packets": [["a", data.hex()], ["b", data.hex()]],
        "expect": {
            "records_a": [[0x1005, 2, 3, 4, 0x31, 0, 0, 0, 0, 0]],
            "counters": {"A_PACKETS": 1, "A_MESSAGES": 1, "A_ENTRIES": 1, "B_PACKETS": 1, "B_MESSAGES": 1,
                         "B_ENTRIES": 1, "IN_ORDER": 1, "DUPLICATE": 1},
        },
    })

    # seventeen gaps: the last request finds the queue full
    entries = [book_entry(0, 0, 0x3000 + k, 50, 0, 0, 0x30) for k in range(17)]
    setup = book_setup[:]
    for k in range(17):
        setup += install_writes(0x3000 + k, 10)
    vectors.append({
        "name": "queue_full",
        "setup": setup + [[SETUP_WRITE, REG_CTRL, 3]],
        "packets": [["a", packet_bytes(10, [message_bytes(46, root, [group_bytes(32, entries)])]).hex()]],
        "expect": {
            "records_a": [[0x3000 + k, 50, 0, 0, 0x30, 0, 0, 1, 1, 0] for k in range(17)],
            "counters": {"A_PACKETS": 1, "A_MESSAGES": 1, "A_ENTRIES": 17, "GAP": 17, "RQ_DROPPED": 1},
            "requests": [[0x3000 + k, 11, 50] for k in range(16)],
        },
    })

    # message size past tlast: the record inside the packet is delivered, then the packet is dropped
    data = packet_bytes(11, [message_bytes(46, root, [group_bytes(32, [book_entry(8, 2, 0x1006, 31, 3, 2, 0x30)])],
                                           trailing=bytes(8))])
    vectors.append({
        "name": "past_tlast",
        "setup": book_setup + install_writes(0x1006, 30) + [[SETUP_WRITE, REG_CTRL, 3]],
        "packets": [["a", data[:-4].hex()]],
        "expect": {
            "records_a": [[0x1006, 31, 8, 2, 0x30, 2, 3, 0, 0, 0]],
            "counters": {"A_PACKETS": 1, "A_MESSAGES": 1, "A_ENTRIES": 1, "A_DROPPED": 1, "IN_ORDER": 1},
        },
    })

    # nested 2 with one group after it acts as nested 1
    clamp_a = group_word_a(16, 0, 1, 2, level=0, entry_type=1, action=2, quantity=3)
    clamp = [template_word(0x24, 0, 2), clamp_a, plain_b, inner_a, plain_b, 0, 0, 0]
    g0 = group_bytes(16, [(small(0x300, 1), [group_bytes(16, [small(0x301, 1)], 1)]),
                          (small(0x302, 1), [group_bytes(16, [small(0x303, 1)], 1)])])
    vectors.append({
        "name": "nested_clamp",
        "setup": schema_writes(1, 4, clamp) + [[SETUP_WRITE, REG_CTRL, 2]],
        "packets": [["b", packet_bytes(12, [message_bytes(0x24, b"", [g0])]).hex()]],
        "expect": {
            "records_b": [[0x300, 1, 1, 0x30044, 0x22, 0x33, 0x11, 2, 0, 0],
                          [0x301, 1, 1, 0x30144, 0x22, 0x33, 0x11, 2, 0, 0],
                          [0x302, 1, 1, 0x30244, 0x22, 0x33, 0x11, 2, 0, 0],
                          [0x303, 1, 1, 0x30344, 0x22, 0x33, 0x11, 2, 0, 0]],
            "counters": {"B_PACKETS": 1, "B_MESSAGES": 1, "B_ENTRIES": 4, "UNTRACKED": 4},
        },
    })

    # an empty group whose block length is below the least is malformed
    vectors.append({
        "name": "empty_group_short",
        "setup": schema_writes(0, 1, nested) + [[SETUP_WRITE, REG_CTRL, 1]],
        "packets": [["a", packet_bytes(13, [message_bytes(0x21, b"", [group_bytes(16, [small(0x204, 5)]),
                                                                       group_bytes(16, [], 1), group_bytes(16, [])]),
                                            message_bytes(0x21, b"", [group_bytes(15, [])])]).hex()]],
        "expect": {
            "records_a": [[0x204, 5, 5, 0x20444, 0x22, 0x33, 0x11, 2, 0, 0]],
            "counters": {"A_PACKETS": 1, "A_MESSAGES": 2, "A_ENTRIES": 1, "A_DROPPED": 1, "UNTRACKED": 1},
        },
    })
    return vectors


def expected_record(fields, feed):
    sid, seq, price, quantity, entry_type, action, level, cls, recovery, msg_num = fields
    return sid | (seq << 32) | (price << 64) | (quantity << 128) | (entry_type << 160) | (action << 168) | \
        (level << 176) | (cls << 184) | (feed << 186) | (recovery << 187) | (msg_num << 188)


def run_vector(vector):
    block = Block()
    clear_templates(block)
    complaints = apply_setup(block, [tuple(access) for access in vector["setup"]])
    beats = [[], []]
    # feed B starts after every record of feed A has been applied
    beats[1].extend([idle_beat()] * 2000)
    for feed_name, text in vector["packets"]:
        feed = "ab".index(feed_name)
        beats[feed].extend(packet_beats(bytes.fromhex(text)))
        beats[feed].extend([idle_beat()] * 20)
    block.run(beats[0], beats[1])
    expect = vector["expect"]
    for feed, key in enumerate(("records_a", "records_b")):
        wanted = [expected_record(fields, feed) for fields in expect.get(key, [])]
        if wanted != block.records[feed]:
            complaints.append("%s: %s" % (key, first_difference(wanted, block.records[feed], "expected")))
            for value in block.records[feed]:
                complaints.append("  model: " + record_text(value))
    counters = [expect.get("counters", {}).get(name, 0) for name in COUNTER_NAMES]
    for name, wanted, seen in zip(COUNTER_NAMES, counters, block.counters):
        if wanted != seen:
            complaints.append("%s: expected %d, model %d" % (name, wanted, seen))
    wanted = [tuple(r) for r in expect.get("requests", [])]
    if wanted != block.queue:
        complaints.append("requests: expected %s, model %s" % (wanted, block.queue))
    return complaints


def self_test(vector_file=None):
    if vector_file:
        with open(vector_file) as handle:
            vectors = json.load(handle)
    else:
        vectors = self_test_vectors()
    failed = 0
    for vector in vectors:
        try:
            complaints = run_vector(vector)
        except ModelError as error:
            complaints = ["model error: %s" % error]
        status = "FAIL" if complaints else "ok"
        print("%-20s %s" % (vector["name"], status))
        for line in complaints:
            print("    " + line)
        failed += bool(complaints)
    print("self-test: %d of %d vectors failed" % (failed, len(vectors)))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        description="Reference model of mdd: replays a case folder (setup.hex, feed_a.hex, feed_b.hex) and gives "
                    "the records of each feed, the counters and the recovery requests.")
    parser.add_argument("--self-test", action="store_true",
                        help="run the hand-checked vectors and exit nonzero if any disagrees")
    parser.add_argument("--vectors", metavar="FILE",
                        help="with --self-test, read the vectors from this JSON file instead")
    parser.add_argument("--dump-vectors", metavar="FILE", help="write the built-in vectors as JSON")
    parser.add_argument("--check", action="store_true",
                        help="compare the model with the rec, counters and rq files of each folder")
    parser.add_argument("--write", action="store_true",
                        help="write rec_a.hex, rec_b.hex, counters.hex and rq.hex into each folder")
    parser.add_argument("--faults", action="store_true", help="list the malformed packets and why")
    parser.add_argument("--index", action="store_true",
                        help="take the folders named in tests/cases/index.txt")
    parser.add_argument("folders", nargs="*", help="case folders")
    args = parser.parse_args()
    if args.index:
        cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        with open(os.path.join(cases, "index.txt")) as handle:
            names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        if not names:
            parser.error("index.txt names no case")
        args.folders += [os.path.join(cases, name) for name in names]

    if args.dump_vectors:
        with open(args.dump_vectors, "w") as handle:
            json.dump(self_test_vectors(), handle, indent=1)
            handle.write("\n")
        return 0
    if args.self_test:
        return self_test(args.vectors)
    if not args.folders:
        parser.error("name a case folder, or give --self-test")

    status = 0
    for folder in args.folders:
        try:
            if args.check:
                complaints = check_case_folder(folder)
                print("%-28s %s" % (os.path.basename(folder.rstrip("/")), "FAIL" if complaints else "ok"))
                for line in complaints:
                    print("    " + line)
                status |= bool(complaints)
                continue
            block, complaints = run_case_folder(folder)
        except (ModelError, OSError, ValueError) as error:
            print("%s: %s" % (folder, error))
            status = 1
            continue
        for line in complaints:
            print("%s: %s" % (folder, line))
        status |= bool(complaints)
        if args.write:
            for name, values in case_outputs(block).items():
                write_hex(os.path.join(folder, name), values, CASE_FILES[name])
        print("%s:" % folder)
        for feed in range(2):
            print("  feed %s, %d records" % ("AB"[feed], len(block.records[feed])))
            for value in block.records[feed]:
                print("    " + record_text(value))
            if args.faults:
                for cycle, text in block.faults[feed]:
                    print("    dropped packet from cycle %d: %s" % (cycle, text))
        print("  counters " + " ".join("%s=%d" % (n, v) for n, v in zip(COUNTER_NAMES, block.counters) if v))
        for sid, expected, received in block.queue:
            print("  request sid %08x expected %08x received %08x" % (sid, expected, received))
    return status


if __name__ == "__main__":
    sys.exit(main())
