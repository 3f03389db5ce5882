# ============================================================================
# bdc_model.py
# Transaction-level reference model of Woodstock-BDC
# ============================================================================

"""Line formats, the memory image and the request outcomes that do not
depend on cycle timing, as the interface datasheet states them."""

MASK32 = 0xFFFFFFFF

ZERO = 0
D8 = 1
D16 = 2
OVERFLOW = 3

HIT = "HIT"
ACK = "ACK"
MISS = "MISS"
RETRY = "RETRY"
BYPASS = "BYPASS"
STATUSES = (HIT, ACK, MISS, RETRY, BYPASS)


# ---------------------------------------------------------------- words and lines
def words(line):
    return [(line >> (32 * i)) & MASK32 for i in range(16)]


def from_words(values):
    line = 0
    for i, word in enumerate(values):
        line |= (word & MASK32) << (32 * i)
    return line


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(delta, bits):
    return -(1 << (bits - 1)) <= signed(delta, 32) < (1 << (bits - 1))


def classify(line, base):
    if line == 0:
        return ZERO
    deltas = [(word - base) & MASK32 for word in words(line)]
    if all(fits(delta, 8) for delta in deltas):
        return D8
    if all(fits(delta, 16) for delta in deltas):
        return D16
    return OVERFLOW


def pack(line, base, fmt):
    slot = 0
    for i, word in enumerate(words(line)):
        delta = (word - base) & MASK32
        if fmt == D8:
            slot |= (delta & 0xFF) << (8 * i)
        elif fmt == D16:
            slot |= (delta & 0xFFFF) << (16 * i)
    return slot


def unpack(slot, base, fmt):
    values = []
    for i in range(16):
        if fmt == D8:
            values.append(base + signed(slot >> (8 * i), 8))
        elif fmt == D16:
            values.append(base + signed(slot >> (16 * i), 16))
        else:
            values.append(0)
    return from_words(values)


def merge(old, data, mask):
    line = old
    for k in range(64):
        if (mask >> k) & 1:
            byte = 0xFF << (8 * k)
            line = (line & ~byte) | (data & byte)
    return line


def line_hash(line):
    value = 0x811C9DC5
    for word in words(line):
        value = ((value ^ word) * 0x01000193) & MASK32
    return value


# ---------------------------------------------------------------- addresses and headers
def split_address(addr):
    """Group tag, line and channel of a byte address."""
    return addr >> 10, (addr >> 6) & 0xF, (addr >> 10) & 0x3


def header_fields(header):
    base = header & MASK32
    formats = [(header >> (32 + 8 * i)) & 0x3 for i in range(16)]
    tag = (header >> 160) & 0x3FFFFFFF
    split = (header >> 192) & 1
    return base, formats, tag, split


def make_header(tag, base, formats, split):
    header = base & MASK32
    for i, fmt in enumerate(formats):
        header |= (fmt & 0x3) << (32 + 8 * i)
    header |= (tag & 0x3FFFFFFF) << 160
    header |= (split & 1) << 192
    return header


# ---------------------------------------------------------------- memory image of one group
class Group:
    def __init__(self, tag, header):
        self.tag = tag
        self.header = header
        self.slots = {}
        self.lines = {}

    @property
    def base(self):
        return header_fields(self.header)[0]

    @property
    def split(self):
        return header_fields(self.header)[3] == 1

    @property
    def bad(self):
        """A corrupt header: a foreign tag or a format byte of code 3."""
        _, formats, tag, _ = header_fields(self.header)
        return tag != self.tag or OVERFLOW in formats

    def decode(self, line):
        if self.split:
            return self.lines.get(line, 0)
        base, formats, _, _ = header_fields(self.header)
        return unpack(self.slots.get(line, 0), base, formats[line])


# ---------------------------------------------------------------- the block as the L2 sees it
class Model:
    """L2 view of every line, with the legality rules of each status."""

    def __init__(self):
        self.groups = {}
        self.view = {}
        self.split_started = set()
        self.fill_enable = 0xF
        self.uncertain = set()
        self.reset_cycle = None
        self.absent = set()

    def reset(self, cycle):
        """A fabric or channel reset invalidates every entry."""
        self.reset_cycle = cycle
        self.absent = set(self.groups)

    def respond(self, status, write, addr, accepted):
        """Reasons that a response breaks the reset rules, empty when legal.

        After a reset, a request accepted later must not HIT or ACK a group
        that no MISS accepted after the reset has fetched again."""
        if self.reset_cycle is None or accepted <= self.reset_cycle:
            return []
        tag, _, _ = split_address(addr)
        if status == MISS:
            self.absent.discard(tag)
        elif status in (HIT, ACK) and tag in self.absent:
            return [f"{status} on group {tag:08x} before a MISS after the reset fetched it again"]
        return []

    def add_group(self, group):
        self.groups[group.tag] = group
        for line in range(16):
            self.view[(group.tag, line)] = group.decode(line)

    def legal(self, status, write, addr):
        """Reasons that a status breaks the datasheet, empty when legal."""
        tag, _, channel = split_address(addr)
        group = self.groups.get(tag)
        if group is None:
            return ["request to a group outside the image"]
        if status not in STATUSES:
            return ["status code not in the datasheet"]
        fills_off = not (self.fill_enable >> channel) & 1
        split = group.split or tag in self.split_started
        if status == HIT and (write or group.bad or group.split):
            return ["HIT for a write, a bad header or a split group"]
        if status == ACK and (not write or group.bad or group.split):
            return ["ACK for a read, a bad header or a split group"]
        if status == BYPASS and not (fills_off or group.bad or split):
            return ["BYPASS on an ordinary group with fills enabled"]
        return []

    def read(self, addr):
        tag, line, _ = split_address(addr)
        return self.view[(tag, line)]

    def write(self, addr, data, mask):
        """Applies an ACKed write and tells whether it starts a split."""
        tag, line, _ = split_address(addr)
        value = merge(self.view[(tag, line)], data, mask)
        self.view[(tag, line)] = value
        group = self.groups[tag]
        if tag not in self.split_started and classify(value, group.base) == OVERFLOW:
            self.split_started.add(tag)
            return True
        return False

    def check_image(self, final_groups):
        """Compares a final memory image with the view, line by line."""
        problems = []
        for tag, group in sorted(final_groups.items()):
            if group.bad:
                continue
            expect_split = tag in self.split_started or self.groups[tag].split
            if group.split != expect_split:
                problems.append(f"group {tag:08x}: split flag {int(group.split)}, expected {int(expect_split)}")
            for line in range(16):
                value = group.decode(line)
                if value != self.view[(tag, line)]:
                    problems.append(f"line {tag:08x}.{line}: memory differs from the L2 view")
                if not group.split:
                    fmt = header_fields(group.header)[1][line]
                    if fmt != classify(value, group.base):
                        problems.append(f"line {tag:08x}.{line}: stored as format {fmt}, not its own format")
        return problems
