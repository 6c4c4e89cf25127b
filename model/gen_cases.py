#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mdd_model as m  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")

# records of one tracked instrument on both feeds, or gap records of both feeds, must be this many cycles apart,
# so the outcome does not hang on how the sequencer interleaves the feeds; without commands during traffic an
# untracked record stays untracked in any order
FEED_SEPARATION = 200

# idle cycles between the beats of every packet, in place of each case's own choice
SPACING = None

# added to each case's seed, for trial variants
SEED = ""


class Group:
    def __init__(self, least, header_format=0, extract=1, nested=0, level=0, entry_type=0, action=0, quantity=0,
                 sid=0, seq=0, price=0):
        self.least = least
        self.header_format = header_format
        self.extract = extract
        self.nested = nested
        self.offsets = {"level": (level, 1), "entry_type": (entry_type, 1), "action": (action, 1),
                        "quantity": (quantity, 4), "sid": (sid, 4), "seq": (seq, 4), "price": (price, 8)}

    def words(self):
        o = self.offsets
        return (m.group_word_a(self.least, self.header_format, self.extract, self.nested, o["level"][0],
                               o["entry_type"][0], o["action"][0], o["quantity"][0]),
                m.group_word_b(o["sid"][0], o["seq"][0], o["price"][0]))


class Template:
    def __init__(self, template_id, least_root, groups, valid=1):
        self.template_id = template_id
        self.least_root = least_root
        self.groups = groups
        self.valid = valid
        self.slot = template_id & 31

    def words(self):
        out = [m.template_word(self.template_id, self.least_root, len(self.groups), self.valid)]
        for group in self.groups:
            out.extend(group.words())
        while len(out) < 8:
            out.append(0)
        return out


# book entry of 32 bytes: price, quantity, security ID, sequence, orders, level, action, type, padding
BOOK_GROUP = Group(32, 0, 1, 0, level=24, entry_type=26, action=25, quantity=8, sid=12, seq=16, price=0)
BOOK = Template(46, 11, [BOOK_GROUP])


class Case:
    def __init__(self, name, ctrl=3, classes=(m.CLASS_IN_ORDER, m.CLASS_UNTRACKED)):
        self.name = name
        self.classes = classes
        self.rng = random.Random("mdd-" + name + SEED)
        self.setup = []
        self.beats = [[], []]
        self.ctrl = ctrl
        self.used_index = set()
        self.next_seq = {}
        self.packet_seq = [1, 1]
        self.words = [[0] * 256, [0] * 256]
        self.setup_ctrl = 0
        self.slots = {}
        self.pending = []

    # setup
    def write(self, address, data):
        self.setup.append((m.SETUP_WRITE, address, data))
        if address == m.REG_CTRL:
            self.setup_ctrl = data & 3
        for feed, base in enumerate((m.REG_SCHEMA_A, m.REG_SCHEMA_B)):
            if base <= address < base + 1024 and not (self.setup_ctrl >> feed) & 1:
                self.words[feed][(address - base) >> 2] = data

    def read(self, address):
        self.setup.append((m.SETUP_READ, address, None))

    def error(self, address, data):
        self.setup.append((m.SETUP_ERROR, address, data))

    def template(self, template, feeds=(0, 1)):
        for feed in feeds:
            if self.slots.setdefault((feed, template.slot), template.template_id) != template.template_id:
                raise ValueError("%s: slot %d holds two templates" % (self.name, template.slot))
            base = (m.REG_SCHEMA_A, m.REG_SCHEMA_B)[feed] + 32 * template.slot
            for index, word in enumerate(template.words()):
                self.write(base + 4 * index, word)

    def command(self, op, sid, seq=0, flags=0):
        self.write(m.REG_CMD_SECID, sid)
        if op == m.OP_INSTALL:
            self.write(m.REG_CMD_SEQ, seq)
            self.write(m.REG_CMD_FLAGS, flags)
        self.write(m.REG_CMD, op)

    def install(self, sid, last, flags=1):
        self.command(m.OP_INSTALL, sid, last, flags)
        self.used_index.add(m.table_index(sid))
        self.next_seq[sid] = (last + 1) & m.MASK32

    def instrument(self, last=None, flags=1, install=True):
        """A new security ID at a table index not yet used in this case."""
        while True:
            sid = self.rng.randrange(1, 1 << 31)
            if m.table_index(sid) not in self.used_index:
                break
        self.used_index.add(m.table_index(sid))
        if install:
            self.install(sid, self.rng.randrange(1, 1 << 20) if last is None else last, flags)
        return sid

    def tick(self, sid, step=1):
        seq = self.next_seq.get(sid, 1)
        self.next_seq[sid] = (seq + step) & m.MASK32
        self.pending.append((sid, seq))
        return seq

    def settle(self, feed, data):
        """Sequence numbers of entries that a malformed or ignored packet never delivers are used again."""
        delivered = set()
        if (self.ctrl >> feed) & 1:
            result = m.decode_packet(data, self.words[feed])
            delivered = {(item.sid, item.seq) for item in result.entries}
        lost = {}
        highest = {}
        for sid, seq in self.pending:
            if (sid, seq) in delivered:
                highest[sid] = max(highest.get(sid, seq), seq)
            else:
                lost[sid] = min(lost.get(sid, seq), seq)
        for sid, seq in lost.items():
            self.next_seq[sid] = max(seq, highest.get(sid, seq - 1) + 1) & m.MASK32
        self.pending = []

    def enable(self):
        self.read(m.REG_STATUS)
        self.write(m.REG_CTRL, self.ctrl)
        self.read(m.REG_CTRL)

    # traffic
    def send(self, feed, data, spacing=0, gap=8, fill=0xC3):
        self.settle(feed, data)
        if SPACING is not None:
            spacing = SPACING
        self.beats[feed].extend(m.packet_beats(data, spacing, fill))
        self.beats[feed].extend([m.idle_beat()] * gap)

    def packet(self, feed, messages):
        number = self.packet_seq[feed]
        self.packet_seq[feed] += 1
        return m.packet_bytes(number, messages, 0x17E3A5C1D2000000 + 977 * number)

    def wait(self, feed, cycles):
        self.beats[feed].extend([m.idle_beat()] * cycles)

    def align(self, cycle=None):
        target = max(len(self.beats[0]), len(self.beats[1])) if cycle is None else cycle
        for feed in range(2):
            if len(self.beats[feed]) > target:
                raise ValueError("%s: feed %s is at cycle %d, past %d" % (self.name, "AB"[feed],
                                                                           len(self.beats[feed]), target))
            self.wait(feed, target - len(self.beats[feed]))

    # entries
    def entry(self, group, length, sid=None, seq=None, distinct=False, **fields):
        if distinct:
            raw = bytearray(self.rng.sample(range(1, 256), length))
        else:
            raw = bytearray(self.rng.randrange(1, 256) for _ in range(length))
        values = dict(fields)
        if seq is not None:
            values["seq"] = seq
        if sid is not None:
            values["sid"] = sid
        for name in ("price", "quantity", "level", "action", "entry_type", "seq", "sid"):
            if name in values:
                offset, width = group.offsets[name]
                for i in range(width):
                    if offset + i < length:
                        raw[offset + i] = (values[name] >> (8 * i)) & 255
        return bytes(raw)

    def book(self, sid, seq=None, length=32, **fields):
        values = {"price": self.rng.randrange(-(1 << 40), 1 << 40), "quantity": self.rng.randrange(1, 5000),
                  "level": self.rng.randrange(1, 11), "action": self.rng.randrange(0, 3),
                  "entry_type": self.rng.choice(b"01")}
        values.update(fields)
        raw = m.book_entry(values["price"], values["quantity"], sid, self.tick(sid) if seq is None else seq,
                           values["level"], values["action"], values["entry_type"], 32,
                           self.rng.randrange(1, 256))
        return (raw + bytes(self.rng.randrange(256) for _ in range(max(0, length - 32))))[:length]

    def book_message(self, entries, root_length=11, **options):
        root = bytes(self.rng.randrange(256) for _ in range(root_length))
        return m.message_bytes(46, root, [m.group_bytes(32, entries)], **options)

    # outputs
    def build(self):
        self.align()
        self.wait(0, 16)
        self.wait(1, 16)
        block = m.Block()
        m.clear_templates(block)
        setup = []
        for kind, address, data in self.setup:
            if kind == m.SETUP_READ:
                ok, value = block.access(False, address)
                if not ok or value is None:
                    raise ValueError("%s: read of %04x has no specified value" % (self.name, address))
                setup.append((kind, address, value))
                continue
            ok, _ = block.access(True, address, data)
            if ok != (kind == m.SETUP_WRITE):
                raise ValueError("%s: write of %08x to %04x, ERROR %s" % (self.name, data, address, not ok))
            setup.append((kind, address, data))
        if block.ctrl != self.ctrl:
            raise ValueError("%s: CTRL is %d after the setup" % (self.name, block.ctrl))
        block.run(self.beats[0], self.beats[1])
        check_separation(self.name, block)
        unplanned = {m.CLASS_NAMES[cls] for _, _, cls, _ in block.applied if cls not in self.classes}
        if unplanned:
            raise ValueError("%s: records classed %s" % (self.name, ", ".join(sorted(unplanned))))
        return block, setup

    def write_folder(self, folder):
        block, setup = self.build()
        os.makedirs(folder, exist_ok=True)
        m.write_hex(os.path.join(folder, "setup.hex"), [m.setup_value(*a) for a in setup], 14)
        m.write_hex(os.path.join(folder, "feed_a.hex"), [m.beat_value(b) for b in self.beats[0]], 37)
        m.write_hex(os.path.join(folder, "feed_b.hex"), [m.beat_value(b) for b in self.beats[1]], 37)
        for name, values in m.case_outputs(block).items():
            m.write_hex(os.path.join(folder, name), values, m.CASE_FILES[name])
        return block


def check_separation(name, block):
    last_seen = {}
    last_gap = [None, None]
    for cycle, feed, cls, item in block.applied:
        if cls == m.CLASS_UNTRACKED:
            continue
        other = last_seen.get((item.sid, 1 - feed))
        if other is not None and cycle - other < FEED_SEPARATION:
            raise ValueError("%s: instrument %08x on both feeds %d cycles apart" % (name, item.sid, cycle - other))
        last_seen[(item.sid, feed)] = cycle
        if cls == m.CLASS_GAP:
            if last_gap[1 - feed] is not None and cycle - last_gap[1 - feed] < FEED_SEPARATION:
                raise ValueError("%s: gap records of both feeds %d cycles apart" % (name, cycle - last_gap[1 - feed]))
            last_gap[feed] = cycle


def summary(block):
    classes = {}
    for _, feed, cls, _ in block.applied:
        key = "%s %s" % ("AB"[feed], m.CLASS_NAMES[cls])
        classes[key] = classes.get(key, 0) + 1
    return ", ".join("%s %d" % item for item in sorted(classes.items()))


# cases
def case_nested_groups():
    case = Case("nested_groups")
    trade_group = Group(32, 0, 1, 1, level=24, entry_type=26, action=25, quantity=8, sid=12, seq=16, price=0)
    order_group = Group(16, 1, 0, 0)
    trade = Template(48, 11, [trade_group, order_group])
    wide = Template(0x21, 4, [Group(16, 0, 1, 2, level=0, entry_type=1, action=2, quantity=4, sid=8, seq=12, price=0),
                              Group(16, 1, 1, 0, level=15, entry_type=14, action=13, quantity=0, sid=4, seq=8,
                                    price=8),
                              Group(8, 0, 0, 0)])
    inner = Template(0x43, 0, [Group(8, 0, 0, 1),
                               Group(24, 1, 1, 1, level=20, entry_type=21, action=22, quantity=16, sid=0, seq=4,
                                     price=8),
                               Group(16, 0, 1, 0, level=3, entry_type=2, action=1, quantity=12, sid=4, seq=8, price=0)])
    clamp = Template(0x24, 2, [Group(16, 0, 1, 2, level=0, entry_type=1, action=2, quantity=12, sid=4, seq=8,
                                     price=4),
                               Group(16, 1, 1, 0, level=0, entry_type=1, action=2, quantity=12, sid=4, seq=8,
                                     price=4)])
    second = Template(0x3A, 0, [Group(16, 0, 1, 0, level=0, entry_type=1, action=2, quantity=3, sid=8, seq=12,
                                      price=0),
                                Group(12, 0, 0, 1),
                                Group(16, 1, 1, 0, level=0, entry_type=1, action=2, quantity=3, sid=8, seq=12,
                                      price=0)])
    for template in (trade, wide, inner, clamp, second):
        case.template(template)
    sids = [[case.instrument() for _ in range(6)], [case.instrument() for _ in range(6)]]
    stranger = [case.instrument(install=False), case.instrument(install=False)]
    case.enable()

    def pick(feed):
        return case.rng.choice(sids[feed] + [stranger[feed]])

    def group(template, index, count, length=None, nested=None, feed=0):
        g = template.groups[index]
        size = g.least if length is None else length
        entries = []
        for k in range(count):
            if g.extract:
                sid = pick(feed)
                raw = case.entry(g, size, sid=sid, seq=case.tick(sid), price=case.rng.randrange(1 << 62),
                                 quantity=case.rng.randrange(1 << 31))
            else:
                raw = bytes(case.rng.randrange(256) for _ in range(size))
            entries.append((raw, nested(k) if nested else []))
        return m.group_bytes(size, entries, g.header_format)

    for feed in range(2):
        for round_number in range(2):
            messages = []
            # trade entries, each followed by its order entries
            counts = [2, 0, 3] if round_number == 0 else [1, 2, 1]
            messages.append(m.message_bytes(48, bytes(11), [group(trade, 0, len(counts), nested=lambda k, c=counts:
                                            [group(trade, 1, c[k], feed=feed)], feed=feed)]))
            # two nested groups after each parent entry, parent entries longer than the least
            messages.append(m.message_bytes(0x21, bytes(range(6)), [
                group(wide, 0, 2, length=20, feed=feed, nested=lambda k: [
                    group(wide, 1, k + 1, feed=feed), group(wide, 2, 2 - k, length=9, feed=feed)])],
                trailing=b"\x01\x02\x03"))
            case.send(feed, case.packet(feed, messages), spacing=1)

            # the nested group's own nested field is ignored; the last group stands at the top level
            messages = [m.message_bytes(0x43, b"", [
                group(inner, 0, 2, feed=feed, nested=lambda k: [group(inner, 1, 1 + k, length=28, feed=feed)]),
                group(inner, 2, 2, feed=feed)])]
            # nested 2 with one group after it is taken as nested 1
            messages.append(m.message_bytes(0x24, b"\xaa\xbb", [
                group(clamp, 0, 2, feed=feed, nested=lambda k: [group(clamp, 1, 1, feed=feed)])]))
            # second group nests the third; the first stands alone
            messages.append(m.message_bytes(0x3A, b"", [
                group(second, 0, 1, feed=feed),
                group(second, 1, 2, length=12, feed=feed, nested=lambda k: [group(second, 2, 1 + k, feed=feed)])]))
            case.send(feed, case.packet(feed, messages), spacing=1)
        # a parent with no entries: its nested groups are absent
        messages = [m.message_bytes(48, bytes(11), [group(trade, 0, 0)]),
                    m.message_bytes(0x21, bytes(4), [group(wide, 0, 0)]),
                    m.message_bytes(0x43, b"", [group(inner, 0, 0), group(inner, 2, 1, feed=feed)])]
        case.send(feed, case.packet(feed, messages), spacing=1)
    return case


def case_unknown_templates():
    case = Case("unknown_templates")
    small = Group(16, 0, 1, 0, level=0, entry_type=1, action=2, quantity=12, sid=4, seq=8, price=8)
    case.template(BOOK)
    case.template(Template(0x21, 0, [small]))
    case.template(Template(0x25, 0, [small], valid=0))
    case.template(Template(0x27, 6, []))
    sids = [[case.instrument() for _ in range(4)], [case.instrument() for _ in range(4)]]
    case.enable()
    # slot 1 holds 0x21, slot 14 holds 46, slot 5 is not valid, slot 31 was cleared
    unknown_ids = [0x41, 0x1021, 78, 0x802E, 0x25, 0xFF]

    def unknown(size=None):
        size = case.rng.randrange(10, 41) if size is None else size
        body = bytes(case.rng.randrange(256) for _ in range(size - 10))
        return m.message_bytes(case.rng.choice(unknown_ids), body, root_length=case.rng.choice([0, 3, 0xFFFF, 200]),
                               schema_id=case.rng.randrange(1 << 16), version=case.rng.randrange(1 << 16))

    def known(feed, count):
        if case.rng.random() < 0.5:
            return case.book_message([case.book(case.rng.choice(sids[feed])) for _ in range(count)])
        entries = []
        for _ in range(count):
            sid = case.rng.choice(sids[feed])
            entries.append(case.entry(small, 16, sid=sid, seq=case.tick(sid)))
        return m.message_bytes(0x21, b"", [m.group_bytes(16, entries)])

    for feed in range(2):
        layouts = [
            lambda: [unknown(13), known(feed, 3)],
            lambda: [unknown(10), unknown(22), known(feed, 4), unknown(17)],
            lambda: [known(feed, 1), unknown(40), known(feed, 2)],
            lambda: [unknown(), known(feed, 3), unknown(), known(feed, 1)],
            lambda: [m.message_bytes(0x27, bytes(range(6))), unknown(14), known(feed, 2)],
            lambda: [m.message_bytes(0x27, bytes(range(20)), trailing=b"\x55" * 5), known(feed, 3)],
            lambda: [unknown(25), unknown(11), unknown(31), known(feed, 4)],
            lambda: [unknown(19)],
        ]
        for number, layout in enumerate(layouts):
            case.send(feed, case.packet(feed, layout()), spacing=number % 3, gap=12)
    return case


def case_message_numbers():
    case = Case("message_numbers")
    small = Group(16, 0, 1, 0, level=0, entry_type=1, action=2, quantity=12, sid=4, seq=8, price=8)
    case.template(Template(0x21, 0, [small]))
    sids = [[case.instrument() for _ in range(3)], [case.instrument() for _ in range(3)]]
    case.enable()
    for feed in range(2):
        # twenty messages, every third known with one entry: numbers run past 15 and wrap
        messages = []
        for number in range(20):
            if number % 3 == 1 or number >= 16:
                sid = case.rng.choice(sids[feed])
                messages.append(m.message_bytes(0x21, b"", [m.group_bytes(16, [case.entry(small, 16, sid=sid,
                                                                                          seq=case.tick(sid))])]))
            else:
                messages.append(m.message_bytes(0x41 + number, bytes(case.rng.randrange(0, 6))))
        case.send(feed, case.packet(feed, messages), spacing=2, gap=20)
        # thirty-four messages of zero entries and two of one each, at numbers 16 and 33
        messages = [m.message_bytes(0x21, b"", [m.group_bytes(16, [])]) for _ in range(34)]
        for number in (16, 33):
            sid = case.rng.choice(sids[feed])
            messages[number] = m.message_bytes(0x21, b"", [m.group_bytes(16, [case.entry(small, 16, sid=sid,
                                                                                         seq=case.tick(sid))])])
        case.send(feed, case.packet(feed, messages), spacing=2, gap=20)
    return case


def spread_fields(rng):
    """Offsets of the seven fields in random order, none overlapping, all inside 32 bytes."""
    widths = {"level": 1, "entry_type": 1, "action": 1, "quantity": 4, "sid": 4, "seq": 4, "price": 8}
    names = list(widths)
    rng.shuffle(names)
    spare = 32 - sum(widths.values())
    cuts = sorted(rng.randrange(spare + 1) for _ in range(len(names)))
    offsets = {}
    position = 0
    previous = 0
    for name, cut in zip(names, cuts):
        position += cut - previous
        previous = cut
        offsets[name] = position
        position += widths[name]
    return offsets


def entry_layouts(name, lengths_a, lengths_b):
    case = Case(name)
    templates = [[], []]
    for feed in range(2):
        for number in range(4):
            if number == 0:
                # fields that run past byte 31
                offsets = dict(price=28, quantity=30, sid=29, seq=31, level=31, entry_type=0, action=16)
            else:
                offsets = spread_fields(case.rng)
            group = Group(16, number % 2, 1, 0, **offsets)
            template = Template(0x30 + 4 * number + feed, 0, [group])
            case.template(template, feeds=(feed,))
            templates[feed].append(template)
    case.enable()
    for feed, lengths in enumerate((lengths_a, lengths_b)):
        messages = []
        size = 12
        covered = set()
        for length in lengths:
            for start in range(16):
                if (length, start) in covered:
                    continue
                template = case.rng.choice(templates[feed])
                group = template.groups[0]
                header = 4 if group.header_format else 3
                root = (start - (size + 10 + header)) % 16
                # as many entries as there are new start offsets, up to three
                count = min(3, 16 // math.gcd(length, 16))
                entries = [case.entry(group, length, distinct=True) for _ in range(count)]
                message = m.message_bytes(template.template_id, bytes(case.rng.randrange(256) for _ in range(root)),
                                          [m.group_bytes(length, entries, group.header_format)])
                for k in range(count):
                    covered.add((length, (start + k * length) % 16))
                messages.append(message)
                size += len(message)
                if len(messages) == 5:
                    case.send(feed, case.packet(feed, messages), spacing=1)
                    messages = []
                    size = 12
        if messages:
            case.send(feed, case.packet(feed, messages), spacing=1)
        missing = [(length, start) for length in lengths for start in range(16) if (length, start) not in covered]
        if missing:
            raise ValueError("%s: %s not covered" % (name, missing))
    return case


def case_entry_layouts_short():
    return entry_layouts("entry_layouts_16_21", [16, 18, 21], [17, 19, 20])


def case_entry_layouts_middle():
    return entry_layouts("entry_layouts_22_27", [22, 24, 27], [23, 25, 26])


def case_entry_layouts_long():
    return entry_layouts("entry_layouts_28_32", [28, 30, 32], [29, 31])


def case_sequence_edges():
    case = Case("sequence_edges", classes=(m.CLASS_IN_ORDER, m.CLASS_GAP, m.CLASS_UNTRACKED, m.CLASS_DUPLICATE))
    case.template(BOOK)
    distances = [1, 0, 2**31 - 1, 2**31, 2**31 + 1, 2**32 - 65536, 2**32 - 65537, 2**32 - 65535, 2**32 - 1, 2]
    plans = [[], []]
    for feed in range(2):
        for d in distances:
            last = case.rng.randrange(1 << 32)
            plans[feed].append((case.instrument(last), (last + d) & m.MASK32))
        # the wrap from 0xffffffff to 0, then on to 1
        wrap = case.instrument(0xFFFFFFFF)
        plans[feed].extend([(wrap, 0), (wrap, 1)])
        # an exchange reset to 1: a gap after a long run, a duplicate after a short one
        plans[feed].append((case.instrument(0x00123456), 1))
        plans[feed].append((case.instrument(900 + feed), 1))
        # after a gap, in order again with the recovery bit held; after a duplicate the state is unchanged
        follow = case.instrument(5000)
        plans[feed].extend([(follow, 6000), (follow, 6001), (follow, 6001), (follow, 6002), (follow, 5999)])
        near = case.instrument(77)
        plans[feed].extend([(near, 78), (near, 78), (near, 79), (near, 81), (near, 80)])
    case.enable()
    for feed in range(2):
        if feed == 1:
            case.align(300)
        plan = plans[feed]
        entries = [case.book(sid, seq) for sid, seq in plan]
        half = len(entries) // 2
        case.send(feed, case.packet(feed, [case.book_message(entries[:6]), case.book_message(entries[6:half])]))
        case.send(feed, case.packet(feed, [case.book_message(entries[half:])]))
    return case


def case_gaps_untracked():
    case = Case("gaps_untracked", classes=(m.CLASS_IN_ORDER, m.CLASS_GAP, m.CLASS_UNTRACKED, m.CLASS_DUPLICATE))
    case.template(BOOK)
    tracked = [[case.instrument(1000) for _ in range(6)], [case.instrument(2000) for _ in range(6)]]
    never = [case.instrument(install=False) for _ in range(2)]
    # same table index as a tracked instrument, other tag
    alias = []
    for feed in range(2):
        sid = tracked[feed][0]
        alias.append(sid ^ (1 << 11) ^ (1 << 22))
    invalid = [case.instrument(3000, flags=0), case.instrument(3000, flags=6)]
    removed = [case.instrument(4000), case.instrument(4000)]
    for sid in removed:
        case.command(m.OP_INSTALL, sid, 4000, 0)
    flagged = [case.instrument(500, flags=7), case.instrument(500, flags=5)]
    cleared = [case.instrument(600, flags=7), case.instrument(600, flags=3)]
    for sid in cleared:
        case.command(m.OP_CLEAR, sid)
    case.enable()
    for feed in range(2):
        if feed == 1:
            case.align(320)
        entries = []
        for sid in tracked[feed]:
            entries.append(case.book(sid, 1001 + 1000 * feed))
            entries.append(case.book(sid, 1003 + 1000 * feed + tracked[feed].index(sid)))
        entries += [case.book(never[feed], 9), case.book(alias[feed], 1001), case.book(invalid[feed], 3001),
                    case.book(removed[feed], 4001), case.book(flagged[feed], 501), case.book(cleared[feed], 601)]
        case.send(feed, case.packet(feed, [case.book_message(entries[:8]), case.book_message(entries[8:])]))
        # a gap for every tracked instrument again: ten requests queued on A, then the queue fills on B
        entries = [case.book(sid, 1100 + 1000 * feed) for sid in tracked[feed][:4 + feed]]
        entries += [case.book(flagged[feed], 502), case.book(cleared[feed], 610)]
        case.send(feed, case.packet(feed, [case.book_message(entries)]), gap=40)
    return case


def case_table_commands():
    case = Case("table_commands")
    case.template(BOOK)
    case.read(m.REG_ID)
    case.read(m.REG_SCHEMA_A + 32 * 14)
    case.read(m.REG_SCHEMA_B + 32 * 14 + 4)
    # opcode 0 is refused and does nothing
    first = case.instrument(100)
    case.write(m.REG_CMD_SECID, first)
    case.error(m.REG_CMD, 0)
    case.error(m.REG_CMD, 4)
    # read and clear results
    case.command(m.OP_READ, first)
    for address in (m.REG_RES_TAG, m.REG_RES_SEQ, m.REG_RES_FLAGS, m.REG_CMD, m.REG_CMD_SECID):
        case.read(address)
    gapped = case.instrument(200, flags=7)
    case.command(m.OP_CLEAR, gapped)
    case.read(m.REG_RES_FLAGS)
    case.command(m.OP_READ, gapped)
    case.read(m.REG_RES_FLAGS)
    case.read(m.REG_RES_SEQ)
    # clear flags of another tag at the index changes nothing
    other = gapped ^ (1 << 12) ^ (1 << 23)
    case.install(gapped, 300, 7)
    case.command(m.OP_CLEAR, other)
    case.read(m.REG_RES_TAG)
    case.read(m.REG_RES_FLAGS)
    # an install of another tag at a used index replaces the entry
    replaced = case.instrument(400)
    newcomer = replaced ^ (1 << 11) ^ (1 << 22)
    case.install(newcomer, 50)
    case.read(m.REG_RES_TAG)
    case.read(m.REG_RES_SEQ)
    case.read(m.REG_RES_FLAGS)
    case.read(m.REG_CMD_FLAGS)
    # schema reads and writes are refused once the feed is enabled, and odd addresses always
    case.error(0x0014, 1)
    case.error(0x0050, 1)
    case.error(0x1800, 1)
    case.enable()
    case.error(m.REG_SCHEMA_A + 32 * 14, 0)
    case.error(m.REG_SCHEMA_B + 32 * 14, 0)
    case.read(m.REG_STATUS)
    case.read(m.REG_IRQ_STATUS)
    feed_sids = [[first, gapped, other], [replaced, newcomer]]
    seqs = [[101, 301, 7], [401, 51]]
    for feed in range(2):
        if feed == 1:
            case.align(250)
        entries = [case.book(sid, seq) for sid, seq in zip(feed_sids[feed], seqs[feed])]
        case.send(feed, case.packet(feed, [case.book_message(entries)]))
    return case


def case_zero_entry_groups():
    case = Case("zero_entry_groups")
    plain = dict(level=0, entry_type=1, action=2, quantity=3, sid=8, seq=12, price=0)
    three = Template(0x22, 0, [Group(16, 0, 1, 0, **plain), Group(0, 1, 0, 0), Group(16, 1, 1, 0, **plain)])
    nest = Template(0x23, 0, [Group(16, 0, 1, 2, **plain), Group(16, 1, 1, 0, **plain), Group(4, 0, 0, 0)])
    plain_book = Template(0x26, 0, [Group(16, 0, 1, 0, **plain)])
    for template in (three, nest, plain_book):
        case.template(template)
    sids = [[case.instrument() for _ in range(4)], [case.instrument() for _ in range(4)]]
    case.enable()

    def entries(feed, count, length=16):
        out = []
        for _ in range(count):
            sid = case.rng.choice(sids[feed])
            out.append(case.entry(three.groups[0], length, sid=sid, seq=case.tick(sid)))
        return out

    for feed in range(2):
        # empty first and last groups, and a middle group of zero-length entries counted past 255
        messages = [
            m.message_bytes(0x22, b"", [m.group_bytes(16, []), m.group_bytes(0, [b""] * 300, 1),
                                        m.group_bytes(16, entries(feed, 2), 1)]),
            m.message_bytes(0x22, b"", [m.group_bytes(16, entries(feed, 1)), m.group_bytes(0, [], 1),
                                        m.group_bytes(16, [], 1)]),
            m.message_bytes(0x22, b"", [m.group_bytes(16, []), m.group_bytes(0, [], 1), m.group_bytes(16, [], 1)]),
            m.message_bytes(0x26, b"", [m.group_bytes(16, [])], trailing=b"\x77" * 4),
        ]
        case.send(feed, case.packet(feed, messages), spacing=1)
        # empty nested groups after every parent entry
        messages = [
            m.message_bytes(0x23, b"", [m.group_bytes(16, [(e, [m.group_bytes(16, [], 1), m.group_bytes(4, [])])
                                                           for e in entries(feed, 3)])]),
            m.message_bytes(0x23, b"", [m.group_bytes(16, [
                (entries(feed, 1)[0], [m.group_bytes(16, [], 1), m.group_bytes(4, [b"abcd"] * 3)]),
                (entries(feed, 1)[0], [m.group_bytes(16, entries(feed, 1), 1), m.group_bytes(4, [])])])]),
            m.message_bytes(0x23, b"", [m.group_bytes(16, [])]),
        ]
        case.send(feed, case.packet(feed, messages), spacing=1)
        # a count of 0x0103 one-byte entries needs the high count byte; the walker steps such entries two a
        # cycle, so the beats come one in ten cycles to keep it from falling behind the port
        messages = [m.message_bytes(0x22, b"", [m.group_bytes(16, []), m.group_bytes(1, [b"\x00"] * 0x103, 1),
                                                m.group_bytes(16, entries(feed, 1), 1)])]
        case.send(feed, case.packet(feed, messages), spacing=9)
    return case


def case_malformed_sizes():
    case = Case("malformed_sizes")
    case.template(BOOK)
    sids = [[case.instrument() for _ in range(4)], [case.instrument() for _ in range(4)]]
    case.enable()

    def good(feed, count=1):
        return case.book_message([case.book(case.rng.choice(sids[feed])) for _ in range(count)])

    for size in range(10):
        # feed A: the bad size after a good message, the next packet after a pause
        bad = case.book_message([case.book(sids[0][0], 1)], size=size)
        case.send(0, case.packet(0, [good(0, 2), bad, good(0)]), gap=10)
        case.send(0, case.packet(0, [good(0)]), gap=10)
        # feed B: the bad size first, the next packet right behind it
        bad = bytes([size, 0]) + bytes(case.rng.randrange(256) for _ in range(14))
        case.send(1, case.packet(1, [bad, good(1)]), gap=0)
        case.send(1, case.packet(1, [good(1, 2)]), gap=10)
    return case


def case_malformed_lengths():
    case = Case("malformed_lengths")
    case.template(BOOK)
    plain = dict(level=0, entry_type=1, action=2, quantity=3, sid=8, seq=12, price=24)
    long = Template(0x28, 0, [Group(16, 0, 1, 0, **plain)])
    three = Template(0x2F, 0, [Group(16, 0, 1, 0, **plain), Group(8, 1, 0, 1), Group(16, 0, 1, 0, **plain)])
    bare = Template(0x29, 8, [])
    for template in (long, three, bare):
        case.template(template)
    sids = [[case.instrument() for _ in range(4)], [case.instrument() for _ in range(4)]]
    case.enable()

    def good(feed, count=1):
        return case.book_message([case.book(case.rng.choice(sids[feed])) for _ in range(count)])

    def plain_entries(feed, count, length=16):
        out = []
        for _ in range(count):
            sid = case.rng.choice(sids[feed])
            out.append(case.entry(long.groups[0], length, sid=sid, seq=case.tick(sid)))
        return out

    def sized(message, size):
        return size.to_bytes(2, "little") + message[2:]

    def three_groups(feed):
        return m.message_bytes(0x2F, b"", [
            m.group_bytes(16, plain_entries(feed, 1)),
            m.group_bytes(8, [(bytes(8), [m.group_bytes(16, plain_entries(feed, 1))])], 1)])

    def follow(feed, parts, cut=0):
        data = case.packet(feed, parts)
        case.send(feed, data[:len(data) - cut], gap=0 if cut else 6)
        case.send(feed, case.packet(feed, [good(feed)]), gap=10)

    for feed in range(2):
        # message size past tlast: the entries inside the packet are delivered
        head = good(feed)
        message = good(feed, 2)
        follow(feed, [head, sized(message, len(message) + 6 + feed)])
        follow(feed, [good(feed), case.book_message([case.book(case.rng.choice(sids[feed])) for _ in range(2)],
                                                    trailing=bytes(8))], cut=5 + feed)
        # a 40-byte entry whose first 32 bytes are in the packet, or one that is cut inside them
        follow(feed, [good(feed), m.message_bytes(0x28, b"", [m.group_bytes(40, plain_entries(feed, 2, 40))])],
               cut=7 if feed == 0 else 12)
        # a nested group header cut by tlast
        follow(feed, [good(feed), three_groups(feed)], cut=17 + feed)
        # unknown and group-less messages past tlast
        follow(feed, [good(feed), m.message_bytes(0x49, bytes(20))], cut=3)
        follow(feed, [good(feed), m.message_bytes(0x29, bytes(12))], cut=1)
        # an entry past the message end, inside the packet
        head = good(feed)
        message = good(feed, 3)
        follow(feed, [head, sized(message, len(message) - 10 - 6 * feed), good(feed)])
        # a group header past the message end
        message = three_groups(feed)
        follow(feed, [sized(message, 10 + 3 + 16 + 2 + feed), good(feed)])
        # a nested entry, or a nested group header, past the message end
        message = three_groups(feed)
        follow(feed, [sized(message, len(message) - 1 - 16 * feed), good(feed)])
        # root block past the message end: malformed with groups, stepped over without
        follow(feed, [good(feed), m.message_bytes(46, bytes(11), root_length=30)])
        case.send(feed, case.packet(feed, [m.message_bytes(0x29, bytes(8), root_length=40), good(feed)]), gap=10)
    return case


def case_malformed_blocks():
    case = Case("malformed_blocks")
    case.template(BOOK)
    plain = dict(level=0, entry_type=1, action=2, quantity=3, sid=8, seq=12, price=0)
    nest = Template(0x23, 4, [Group(16, 0, 1, 1, **plain), Group(12, 1, 0, 0), Group(20, 0, 1, 0, **plain)])
    bare = Template(0x2A, 9, [])
    for template in (nest, bare):
        case.template(template)
    sids = [[case.instrument() for _ in range(4)], [case.instrument() for _ in range(4)]]
    case.enable()

    def good(feed, count=1):
        return case.book_message([case.book(case.rng.choice(sids[feed])) for _ in range(count)])

    def plain_entries(feed, count, length=16):
        out = []
        for _ in range(count):
            sid = case.rng.choice(sids[feed])
            out.append(case.entry(nest.groups[0], length, sid=sid, seq=case.tick(sid)))
        return out

    def follow(feed, parts, gap=6):
        case.send(feed, case.packet(feed, parts), gap=gap)
        case.send(feed, case.packet(feed, [good(feed)]), gap=10)

    for feed in range(2):
        # root block below its least length, with and without groups
        follow(feed, [good(feed), case.book_message([case.book(sids[feed][0])], root_length=10)])
        follow(feed, [good(feed), m.message_bytes(0x2A, bytes(8 - feed))])
        # a short root block of an unknown template is no fault
        case.send(feed, case.packet(feed, [m.message_bytes(0x4A, bytes(1)), good(feed)]), gap=10)
        # block length below the least: top group, nested group, empty groups
        follow(feed, [good(feed), m.message_bytes(0x23, bytes(4), [m.group_bytes(15, plain_entries(feed, 1, 15))])])
        follow(feed, [m.message_bytes(0x23, bytes(4), [
            m.group_bytes(16, [(plain_entries(feed, 1)[0], [m.group_bytes(12, [bytes(12)], 1)]),
                               (plain_entries(feed, 1)[0], [m.group_bytes(11, [bytes(11)], 1)])]),
            m.group_bytes(20, plain_entries(feed, 1, 20))])])
        follow(feed, [good(feed), m.message_bytes(0x23, bytes(4), [m.group_bytes(8 + feed, [])])])
        follow(feed, [m.message_bytes(0x23, bytes(4), [
            m.group_bytes(16, [(plain_entries(feed, 1)[0], [m.group_bytes(3, [], 1)])]),
            m.group_bytes(20, plain_entries(feed, 1, 20))])])
        follow(feed, [m.message_bytes(0x23, bytes(4), [
            m.group_bytes(16, [(plain_entries(feed, 1)[0], [m.group_bytes(12, [], 1)])]), m.group_bytes(19, [])])])
        # block lengths at the least are good
        case.send(feed, case.packet(feed, [m.message_bytes(0x23, bytes(4), [
            m.group_bytes(16, [(plain_entries(feed, 1)[0], [m.group_bytes(12, [], 1)])]),
            m.group_bytes(20, plain_entries(feed, 1, 20))])]), gap=10)
    return case


def case_malformed_short():
    case = Case("malformed_short")
    case.template(BOOK)
    case.template(Template(0x2B, 0, []))
    sids = [[case.instrument() for _ in range(4)], [case.instrument() for _ in range(4)]]
    case.enable()

    def good(feed, count=1):
        return case.book_message([case.book(case.rng.choice(sids[feed])) for _ in range(count)])

    for length in range(1, 12):
        feed = length % 2
        data = bytes(case.rng.randrange(256) for _ in range(length))
        case.send(feed, data, gap=0 if length > 6 else 5)
        case.send(feed, case.packet(feed, [good(feed)]), gap=8)
    for feed in range(2):
        # the bare packet header is a packet of no messages; one to nine bytes after it are a fault
        case.send(feed, case.packet(feed, []), gap=4)
        for left in (1, 5 + feed, 9):
            case.send(feed, case.packet(feed, [])[:12] + bytes(case.rng.randrange(256) for _ in range(left)), gap=0)
            case.send(feed, case.packet(feed, [good(feed)]), gap=8)
        # one to nine bytes after the last message
        for left in range(1, 10):
            data = case.packet(feed, [good(feed), m.message_bytes(0x2B, bytes(left))])
            case.send(feed, data[:len(data) - 10], gap=6 if left % 2 else 0)
            case.send(feed, case.packet(feed, [good(feed)]), gap=8)
        # ten bytes left make a message of its own
        case.send(feed, case.packet(feed, [good(feed), m.message_bytes(0x2B)]), gap=8)
        case.send(feed, case.packet(feed, [good(feed), m.message_bytes(0x4C)]), gap=8)
    return case


def case_feed_disabled():
    case = Case("feed_disabled", ctrl=2)
    case.template(BOOK)
    sids = [[case.instrument() for _ in range(3)], [case.instrument() for _ in range(3)]]
    case.enable()
    # feed A's schema stays open while it is disabled; feed B's is refused
    case.read(m.REG_SCHEMA_A + 32 * 14)
    case.write(m.REG_SCHEMA_A + 32 * 20, m.template_word(0x54, 0, 0))
    case.read(m.REG_SCHEMA_A + 32 * 20)
    case.error(m.REG_SCHEMA_B + 32 * 20, m.template_word(0x54, 0, 0))
    for feed in range(2):
        for _ in range(4):
            entries = [case.book(case.rng.choice(sids[feed])) for _ in range(3)]
            case.send(feed, case.packet(feed, [case.book_message(entries)]), gap=5)
        case.send(feed, bytes(7), gap=5)
    return case


def case_cross_feed():
    case = Case("cross_feed", classes=(m.CLASS_IN_ORDER, m.CLASS_GAP, m.CLASS_UNTRACKED, m.CLASS_DUPLICATE))
    case.template(BOOK)
    lead_a = [case.instrument(100) for _ in range(4)]
    lead_b = [case.instrument(200) for _ in range(4)]
    case.enable()
    # packets 1 and 2 lead on A and 3 and 4 on B, each copy 230 cycles behind; A misses packet 5, which B carries
    plans = {
        1: [(s, 101) for s in lead_a], 2: [(s, 102) for s in lead_a] + [(lead_a[0], 103)],
        3: [(s, 201) for s in lead_b], 4: [(s, 202) for s in lead_b] + [(lead_b[1], 204)],
        5: [(s, 104) for s in lead_a[:2]], 6: [(s, 105) for s in lead_a],
    }
    contents = {}
    for number, plan in plans.items():
        entries = [case.book(sid, seq) for sid, seq in plan]
        contents[number] = m.packet_bytes(number, [case.book_message(entries)])
    timeline = [(0, 0, 1), (0, 20, 2), (1, 0, 3), (1, 20, 4), (1, 230, 1), (1, 250, 2), (0, 230, 3), (0, 250, 4),
                (1, 270, 5), (0, 500, 6)]
    for feed, cycle, number in sorted(timeline, key=lambda t: (t[0], t[1])):
        case.wait(feed, cycle - len(case.beats[feed]))
        case.send(feed, contents[number], gap=0)
    return case


def case_long_short_entries():
    case = Case("long_short_entries")
    offsets = dict(level=7, entry_type=6, action=5, quantity=4, sid=0, seq=4, price=0)
    short = Template(0x2C, 0, [Group(8, 0, 1, 0, **offsets)])
    wide = dict(level=31, entry_type=30, action=29, quantity=28, sid=20, seq=24, price=12)
    long = Template(0x2D, 3, [Group(32, 1, 1, 0, **wide)])
    for template in (short, long):
        case.template(template)
    sids = [[case.instrument() for _ in range(4)], [case.instrument() for _ in range(4)]]
    case.enable()
    for feed in range(2):
        for lengths in (range(8, 12), range(12, 16)):
            messages = []
            for length in lengths:
                sid = case.rng.choice(sids[feed])
                entries = [case.entry(short.groups[0], length, sid=sid, seq=case.tick(sid), distinct=True)
                           for _ in range(2)]
                messages.append(m.message_bytes(0x2C, b"", [m.group_bytes(length, entries)]))
            case.send(feed, case.packet(feed, messages), spacing=2)
        for lengths in ((33, 40, 47), (63, 64, 100)):
            messages = []
            for length in lengths:
                sid = case.rng.choice(sids[feed])
                entries = [case.entry(long.groups[0], length, sid=sid, seq=case.tick(sid), distinct=length < 250)
                           for _ in range(2)]
                messages.append(m.message_bytes(0x2D, bytes(3 + length % 5), [m.group_bytes(length, entries, 1)]))
            case.send(feed, case.packet(feed, messages), spacing=2)
    return case


def case_line_rate():
    case = Case("line_rate")
    plain = dict(level=0, entry_type=1, action=2, quantity=3, sid=8, seq=12, price=0)
    small = Template(0x21, 0, [Group(16, 0, 1, 0, **plain)])
    triple = Template(0x43, 2, [Group(24, 0, 1, 0, **plain), Group(24, 1, 1, 0, **plain),
                                Group(16, 0, 1, 0, **plain)])
    parent = Template(0x24, 0, [Group(16, 0, 1, 1, **plain), Group(16, 1, 1, 0, **plain)])
    for template in (BOOK, small, triple, parent):
        case.template(template)
    sids = [[case.instrument() for _ in range(8)], [case.instrument() for _ in range(8)]]
    case.enable()

    def entries(feed, count, length=16):
        out = []
        for _ in range(count):
            sid = case.rng.choice(sids[feed])
            out.append(case.entry(small.groups[0], length, sid=sid, seq=case.tick(sid)))
        return out

    def parents(feed):
        items = []
        for k in range(3):
            entry = entries(feed, 1)[0]
            items.append((entry, [m.group_bytes(16, entries(feed, 1 + k % 2), 1)]))
        return m.message_bytes(0x24, b"", [m.group_bytes(16, items)])

    # only layouts that the walker sustains at one beat a cycle, packets back to back
    layouts = [
        lambda feed: [m.message_bytes(0x21, b"", [m.group_bytes(16, entries(feed, 8))]) for _ in range(9)],
        lambda feed: [case.book_message([case.book(case.rng.choice(sids[feed])) for _ in range(2 + k % 3)])
                      for k in range(4)],
        lambda feed: [m.message_bytes(0x43, bytes(2), [m.group_bytes(24, entries(feed, 2, 24)),
                                                       m.group_bytes(24, entries(feed, 2, 24), 1),
                                                       m.group_bytes(16, entries(feed, 2))]) for _ in range(3)],
        lambda feed: [parents(feed) for _ in range(3)],
        lambda feed: [m.message_bytes(0x21, b"", [m.group_bytes(16, entries(feed, 2 + k % 4))]) for k in range(6)],
    ]
    for feed in range(2):
        for layout in layouts + layouts[::-1]:
            case.send(feed, case.packet(feed, layout(feed)), gap=0)
    return case


CASE_BUILDERS = [
    case_nested_groups, case_unknown_templates, case_message_numbers, case_entry_layouts_short,
    case_entry_layouts_middle, case_entry_layouts_long, case_long_short_entries, case_zero_entry_groups,
    case_sequence_edges, case_gaps_untracked, case_table_commands, case_cross_feed, case_feed_disabled,
    case_line_rate, case_malformed_sizes, case_malformed_lengths, case_malformed_blocks, case_malformed_short,
]


def main():
    parser = argparse.ArgumentParser(description="Write the model cases into tests/cases/ and tests/cases/index.txt.")
    parser.add_argument("--out", default=CASES, help="folder of the cases (default tests/cases)")
    parser.add_argument("--only", nargs="*", help="write these cases only, and leave index.txt alone")
    parser.add_argument("--list", action="store_true", help="print the case names and stop")
    parser.add_argument("--spacing", type=int,
                        help="idle cycles between the beats of every packet (0 for line rate), for trials")
    parser.add_argument("--seed", default="", help="text added to every case's seed, for trial variants")
    args = parser.parse_args()
    global SPACING, SEED
    SPACING = args.spacing
    SEED = args.seed
    names = []
    for builder in CASE_BUILDERS:
        case = builder()
        names.append(case.name)
        if args.list or (args.only and case.name not in args.only):
            continue
        block = case.write_folder(os.path.join(args.out, case.name))
        cycles = len(case.beats[0])
        print("%-22s %5d cycles  %3d + %3d records  %s" % (case.name, cycles, len(block.records[0]),
                                                            len(block.records[1]), summary(block)))
    if args.list:
        print("\n".join(names))
        return 0
    if not args.only:
        with open(os.path.join(args.out, "index.txt"), "w") as handle:
            handle.write("\n".join(names) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
