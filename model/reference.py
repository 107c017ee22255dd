from collections import namedtuple

BANKS = 8
SETS = 64
WAYS = 4
MISS_ENTRIES = 16
WAITER_RECORDS = 64
HOLD_RESERVE = 6

FORMAT_NAMES = {1: "BC1", 2: "BC2", 3: "BC3", 4: "BC4", 5: "BC5"}
BLOCK_BYTES = {1: 8, 2: 16, 3: 16, 4: 8, 5: 16}


# REQUEST FIELDS

def pack_request(request_id, fmt, addr):
    return (request_id & 0x7FF) << 37 | (fmt & 7) << 34 | (addr & (1 << 34) - 1)


def unpack_request(word):
    return (word >> 37) & 0x7FF, (word >> 34) & 7, word & ((1 << 34) - 1)


def split_address(addr):
    """Bank, set and tag of a block index."""
    return addr & 7, (addr >> 3) & 63, addr >> 9


def legal_format(fmt):
    return fmt in FORMAT_NAMES


# DECODING

def widen5(value):
    return (value << 3) | (value >> 2)


def widen6(value):
    return (value << 2) | (value >> 4)


def pack_texel(red, green, blue, alpha):
    return red | green << 8 | blue << 16 | alpha << 24


def rgb565(word):
    return widen5(word >> 11 & 31), widen6(word >> 5 & 63), widen5(word & 31)


def colour_block(bits, four_colour):
    """Sixteen (r, g, b, a) tuples of a 64-bit colour block."""
    c0 = bits & 0xFFFF
    c1 = bits >> 16 & 0xFFFF
    e0 = rgb565(c0)
    e1 = rgb565(c1)
    if four_colour or c0 > c1:
        e2 = tuple((2 * a + b + 1) // 3 for a, b in zip(e0, e1))
        e3 = tuple((a + 2 * b + 1) // 3 for a, b in zip(e0, e1))
        palette = [e0 + (255,), e1 + (255,), e2 + (255,), e3 + (255,)]
    else:
        e2 = tuple((a + b + 1) // 2 for a, b in zip(e0, e1))
        palette = [e0 + (255,), e1 + (255,), e2 + (255,), (0, 0, 0, 0)]
    return [palette[bits >> (32 + 2 * t) & 3] for t in range(16)]


def alpha_block(bits):
    """Sixteen 8-bit values of a 64-bit alpha block (BC3 alpha, BC4, BC5)."""
    a0 = bits & 0xFF
    a1 = bits >> 8 & 0xFF
    if a0 > a1:
        palette = [a0, a1] + [((8 - i) * a0 + (i - 1) * a1 + 3) // 7 for i in range(2, 8)]
    else:
        palette = [a0, a1] + [((6 - i) * a0 + (i - 1) * a1 + 2) // 5 for i in range(2, 6)] + [0, 255]
    return [palette[bits >> (16 + 3 * t) & 7] for t in range(16)]


def decode_block(fmt, raw):
    """Sixteen RGBA8 texels (red in bits 7:0) of a raw block, byte 0 in bits 7:0."""
    low = raw & (1 << 64) - 1
    high = raw >> 64 & (1 << 64) - 1

    if fmt == 1:
        return [pack_texel(*texel) for texel in colour_block(low, False)]

    if fmt == 2:
        colour = colour_block(high, True)
        return [pack_texel(r, g, b, (low >> 4 * t & 15) * 17) for t, (r, g, b, _) in enumerate(colour)]

    if fmt == 3:
        colour = colour_block(high, True)
        alpha = alpha_block(low)
        return [pack_texel(r, g, b, a) for (r, g, b, _), a in zip(colour, alpha)]

    if fmt == 4:
        return [pack_texel(red, 0, 0, 255) for red in alpha_block(low)]

    if fmt == 5:
        return [pack_texel(red, green, 0, 255) for red, green in zip(alpha_block(low), alpha_block(high))]

    return [0] * 16


def beats(texels):
    """The two 256-bit beats of a returned block."""
    beat0 = 0
    beat1 = 0
    for t in range(8):
        beat0 |= texels[t] << 32 * t
        beat1 |= texels[t + 8] << 32 * t
    return beat0, beat1


# BANK CONTENTS

FREE, WAIT_WAY, NEED_L2, WAIT_L2, FILLING, DRAIN = "FREE", "WAIT_WAY", "NEED_L2", "WAIT_L2", "FILLING", "DRAIN"

Outcome = namedtuple("Outcome", "kind set way entry texels")
FillReturn = namedtuple("FillReturn", "sm request_id set way entry texels")


class TableOverflow(AssertionError):
    pass


class MissEntry:
    __slots__ = ("state", "fmt", "line", "way", "marked", "waiters", "unsent", "raw")

    def __init__(self):
        self.state = FREE
        self.fmt = 0
        self.line = 0
        self.way = None
        self.marked = False
        self.waiters = []  # head first
        self.unsent = 0
        self.raw = None

    @property
    def set(self):
        return self.line & 63


class Bank:
    """One bank at the level of lookups, L2 traffic and fill returns.

    ``line`` is the bank's view of the block index (``addr[33:3]``).
    """

    def __init__(self, hold_reserve=HOLD_RESERVE, entries=MISS_ENTRIES, records=WAITER_RECORDS,
                 release_after_walk=False):
        self.hold_reserve = hold_reserve
        # Variant: free the entry once its last waiter is in a fill buffer and
        # keep the way pinned by the fill returns still to be sent.
        self.release_after_walk = release_after_walk
        self.way_pins = {}
        self.records = records
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS
        self.lines = [[None] * WAYS for _ in range(SETS)]
        self.entries = [MissEntry() for _ in range(entries)]
        self.records_used = 0
        self.entries_used = 0
        self.stats = dict(hit=0, miss=0, merge=0, fill=0, l2req=0, illegal=0)

    # occupancy and hold

    @property
    def free_entries(self):
        return len(self.entries) - self.entries_used

    @property
    def free_records(self):
        return self.records - self.records_used

    @property
    def hold(self):
        return self.free_entries <= self.hold_reserve or self.free_records <= self.hold_reserve

    @property
    def marked(self):
        return any(entry.state != FREE and entry.marked for entry in self.entries)

    def pinned(self, set_index, way):
        if self.way_pins.get((set_index, way)):
            return True
        for entry in self.entries:
            if entry.state != FREE and entry.way == way and entry.set == set_index:
                return True
        return False

    # pseudo-LRU

    def touch(self, set_index, way):
        bits = self.plru[set_index]
        if way < 2:
            bits = (bits | 1) & ~2 | (0 if way else 2)
        else:
            bits = (bits & ~1) & ~4 | (0 if way == 3 else 4)
        self.plru[set_index] = bits

    def victim(self, set_index):
        """PLRU choice over the unpinned ways, or None when every way is pinned."""
        free = [not self.pinned(set_index, way) for way in range(WAYS)]
        bits = self.plru[set_index]
        right = bool(bits & 1)
        if not (free[2] or free[3]):
            right = False
        if not (free[0] or free[1]):
            right = True
        if right:
            way = 3 if bits & 4 else 2
            if not free[way]:
                way ^= 1
        else:
            way = 1 if bits & 2 else 0
            if not free[way]:
                way ^= 1
        return way if free[way] else None

    # lookup

    def lookup(self, sm, request_id, fmt, line):
        if not legal_format(fmt):
            self.stats["illegal"] += 1
            return Outcome("illegal", None, None, None, [0] * 16)

        set_index = line & 63
        tag_word = (fmt, line >> 6)

        for way in range(WAYS):
            if self.valid[set_index][way] and self.tags[set_index][way] == tag_word:
                self.touch(set_index, way)
                self.stats["hit"] += 1
                return Outcome("hit", set_index, way, None, self.lines[set_index][way])

        for index, entry in enumerate(self.entries):
            if entry.state in (FREE, DRAIN) or entry.marked:
                continue
            if entry.fmt == fmt and entry.line == line:
                self.add_waiter(entry, sm, request_id)
                self.stats["merge"] += 1
                return Outcome("merge", set_index, entry.way, index, None)

        return self.allocate(sm, request_id, fmt, line)

    def add_waiter(self, entry, sm, request_id):
        if self.records_used >= self.records:
            raise TableOverflow("waiter records exhausted")
        self.records_used += 1
        entry.waiters.insert(0, (sm, request_id))

    def allocate(self, sm, request_id, fmt, line):
        index = next((i for i, entry in enumerate(self.entries) if entry.state == FREE), None)
        if index is None:
            raise TableOverflow("miss table exhausted")
        entry = self.entries[index]
        entry.fmt = fmt
        entry.line = line
        entry.marked = False
        entry.waiters = []
        entry.unsent = 0
        entry.raw = None
        self.add_waiter(entry, sm, request_id)
        self.entries_used += 1
        self.stats["miss"] += 1
        self.assign_way(entry)
        return Outcome("miss", entry.set, entry.way, index, None)

    def assign_way(self, entry):
        way = self.victim(entry.set)
        if way is None:
            entry.way = None
            entry.state = WAIT_WAY
            return
        entry.way = way
        entry.state = NEED_L2
        self.valid[entry.set][way] = False

    # L2 traffic

    def next_l2_request(self):
        return next((i for i, entry in enumerate(self.entries) if entry.state == NEED_L2), None)

    def l2_sent(self, index):
        entry = self.entries[index]
        assert entry.state == NEED_L2
        entry.state = WAIT_L2
        self.stats["l2req"] += 1

    def begin_fill(self, index, raw):
        entry = self.entries[index]
        assert entry.state == WAIT_L2, entry.state
        entry.state = FILLING
        entry.raw = raw

    def complete_fill(self, index):
        """Tag and line written; the entry takes no more waiters."""
        entry = self.entries[index]
        assert entry.state == FILLING
        set_index = entry.set
        self.tags[set_index][entry.way] = (entry.fmt, entry.line >> 6)
        if entry.raw is not None:
            self.lines[set_index][entry.way] = decode_block(entry.fmt, entry.raw)
        self.valid[set_index][entry.way] = not entry.marked
        self.touch(set_index, entry.way)
        entry.state = DRAIN

    def fill(self, index, raw):
        self.begin_fill(index, raw)
        self.complete_fill(index)

    # drain

    def next_drain(self):
        return next((i for i, entry in enumerate(self.entries) if entry.state == DRAIN and entry.waiters), None)

    def head_waiter(self, index):
        return self.entries[index].waiters[0]

    def pop_waiter(self, index):
        entry = self.entries[index]
        assert entry.state == DRAIN and entry.waiters
        sm, request_id = entry.waiters.pop(0)
        self.records_used -= 1
        fill = FillReturn(sm, request_id, entry.set, entry.way, index, self.lines[entry.set][entry.way])
        if self.release_after_walk:
            key = (entry.set, entry.way)
            self.way_pins[key] = self.way_pins.get(key, 0) + 1
            if not entry.waiters:
                self.release(index)
        else:
            entry.unsent += 1
        return fill

    def fill_sent(self, fill):
        self.stats["fill"] += 1
        if self.release_after_walk:
            key = (fill.set, fill.way)
            self.way_pins[key] -= 1
            if not self.way_pins[key]:
                del self.way_pins[key]
                self.retry_waiting(fill.set)
            return
        entry = self.entries[fill.entry]
        assert entry.unsent > 0
        entry.unsent -= 1
        if not entry.waiters and entry.unsent == 0:
            self.release(fill.entry)

    def drain(self, index):
        returns = []
        while self.entries[index].state == DRAIN and self.entries[index].waiters:
            returns.append(self.pop_waiter(index))
        for fill in returns:
            self.fill_sent(fill)
        return returns

    def release(self, index):
        entry = self.entries[index]
        set_index = entry.set
        entry.state = FREE
        entry.way = None
        entry.waiters = []
        entry.raw = None
        self.entries_used -= 1
        self.retry_waiting(set_index)

    def retry_waiting(self, set_index):
        """A freed way goes to the lowest entry of the set in WAIT_WAY."""
        for waiting in self.entries:
            if waiting.state == WAIT_WAY and waiting.set == set_index:
                self.assign_way(waiting)
                if waiting.state == WAIT_WAY:
                    break

    # invalidate

    def invalidate(self):
        for set_valid in self.valid:
            for way in range(WAYS):
                set_valid[way] = False
        for entry in self.entries:
            if entry.state != FREE:
                entry.marked = True


# CACHE

class TextureCache:
    """Eight banks behind the request interleave, with an L2 image to fetch from.

    ``memory(fmt, addr)`` gives the raw 128-bit block that the L2 returns.
    Fetches and drains happen only when ``service`` is called, so a caller
    can place lookups before or after a fill as the hardware orders them.
    """

    def __init__(self, memory, hold_reserve=HOLD_RESERVE):
        self.memory = memory
        self.banks = [Bank(hold_reserve) for _ in range(BANKS)]
        self.error = None

    def request(self, sm, word):
        request_id, fmt, addr = unpack_request(word)
        bank = addr & 7
        outcome = self.banks[bank].lookup(sm, request_id, fmt, addr >> 3)
        if outcome.kind == "illegal" and self.error is None:
            self.error = (sm, fmt, request_id)
        return outcome

    def service(self):
        """Send every L2 request, fill every entry and return every waiter."""
        returns = []
        for bank_index, bank in enumerate(self.banks):
            while True:
                index = bank.next_l2_request()
                if index is None:
                    break
                bank.l2_sent(index)
                entry = bank.entries[index]
                addr = entry.line << 3 | bank_index
                bank.fill(index, self.memory(entry.fmt, addr))
                returns.extend(bank.drain(index))
        return returns

    def invalidate(self):
        for bank in self.banks:
            bank.invalidate()

    @property
    def stats(self):
        total = dict.fromkeys(self.banks[0].stats, 0)
        for bank in self.banks:
            for key, value in bank.stats.items():
                total[key] += value
        return total


def expected_texels(word, memory):
    """Texels that a request must return while the L2 image is unchanged."""
    _, fmt, addr = unpack_request(word)
    if not legal_format(fmt):
        return [0] * 16
    return decode_block(fmt, memory(fmt, addr))
