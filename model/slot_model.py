import random
from collections import deque
from dataclasses import dataclass, field

import reference

SMS = 8
BANKS = 8
RING = 1024  # longer than any scheduled delay

# event codes
RETURN, POSITION, CREDIT, FILL_SENT, L2_ARRIVE, BANK_ARRIVE, TAG_WRITTEN, L2_CREDIT = range(8)


@dataclass
class Config:
    workload: str = "walk"  # walk, random or footprint
    fmt: int = 1
    byte_units: bool = False  # old addressing in 8-byte units
    hit_latency: int = 11
    l1_depth: int = 24
    l1_queue: int = 8  # unissued misses the L1 can choose from
    l1_drain: int = 2  # beat 1 to smK_rsp_credit
    return_credits: int = 12
    l2_round_trip: int = 150
    l2_credits: int = 16
    l2_flight: int = 16
    l2_credit_loop: int = 40
    l2_request_path: int = 4  # bank l2req transfer to l2_req_valid
    l2_return_path: int = 3  # return buffer to bank l2rsp
    hold_reserve: int = 6
    miss_entries: int = 16
    waiter_records: int = 64
    fill_buffer: int = 2
    forced_fill_after: int = 2
    release_after_walk: bool = False
    permit_on_hold: bool = True  # a held slot still carries a credit for fill returns
    reset_cycles: int = 16
    new_fraction: float = 0.08  # gives about 10% misses and merges
    share_fraction: float = 0.05
    recent_spans: int = 8
    cycles: int = 14000
    warmup: int = 3000
    watchdog: int = 2000  # cycles without a return while requests are outstanding
    seed: int = 1


@dataclass
class Result:
    config: Config
    lines_per_cycle: float = 0.0
    max_hit_latency: int = 0
    mean_fill_latency: float = 0.0
    requests: int = 0
    hits: int = 0
    merges: int = 0
    misses: int = 0
    l2_returns_per_cycle: float = 0.0
    hold_fraction: float = 0.0
    max_entries_used: int = 0
    max_records_used: int = 0
    max_l2_buffer: int = 0
    bank_requests: list = field(default_factory=lambda: [0] * BANKS)
    slots: dict = field(default_factory=lambda: dict(open=0, forced=0, hold=0, credit=0, reset=0))

    @property
    def miss_fraction(self):
        return (self.misses + self.merges) / max(self.requests, 1)


# WORKLOADS

class Stream:
    """Block indices that one SM's L1 misses on.

    The walk takes spans of eight blocks in bank order. Each span is a new
    one (all eight blocks miss) or one walked before, by this SM or by a
    neighbour. Random banks and footprints choose the bank first and then a
    new block or one used before on that bank. Reuse skips the newest two
    spans or blocks, because the L1 still holds those itself.
    """

    def __init__(self, sm, config, rng, shared):
        self.sm = sm
        self.config = config
        self.rng = rng
        self.shared = shared
        self.pending = deque()

    def choose(self, recent, bank=None):
        config = self.config
        draw = self.rng.random()
        own = recent[self.sm] if bank is None else recent[self.sm][bank]
        if draw >= config.new_fraction and len(own) > 2:
            source = own
            if draw < config.new_fraction + config.share_fraction:
                neighbour = recent[(self.sm + self.rng.choice((1, -1))) % SMS]
                neighbour = neighbour if bank is None else neighbour[bank]
                if neighbour:
                    return self.rng.choice(neighbour)
            return self.rng.choice(source[:-2])

        span = self.shared["next_span"]
        self.shared["next_span"] += 1
        value = span if bank is None else span * 8 + bank
        own.append(value)
        if len(own) > self.config.recent_spans + 2:
            own.pop(0)
        return value

    def group(self):
        workload = self.config.workload
        if workload == "walk":
            span = self.choose(self.shared["spans"])
            return [span * 8 + bank for bank in range(8)]
        if workload == "random":
            banks = [self.rng.randrange(8)]
        elif workload == "footprint":
            width, height = self.rng.choice(((1, 1), (2, 1), (1, 2), (2, 2), (2, 2)))
            x0 = self.rng.randrange(5 - width)
            y0 = self.rng.randrange(3 - height)
            banks = [y * 4 + x for y in range(y0, y0 + height) for x in range(x0, x0 + width)]
        else:
            raise ValueError(workload)
        return [self.choose(self.shared["blocks"], bank) for bank in banks]

    def next_block(self):
        if not self.pending:
            self.pending.extend(self.group())
        return self.pending.popleft()


def unit_address(config, index):
    if config.byte_units and reference.BLOCK_BYTES[config.fmt] == 16:
        return index * 2
    return index


# MODEL

class Deadlock(AssertionError):
    pass


class Station:
    def __init__(self, config):
        self.credits = config.return_credits
        self.announce = [(False, 0, False)] * 4  # (open, bank, permit) by slot mod 4
        self.used_position = [False] * 16  # by slot mod 16
        self.queue = []  # (bank, unit)
        self.inflight = set()
        self.outstanding = 0
        self.return_buffer = 0
        self.last_beat = -2


class BankTiming:
    def __init__(self, config):
        self.contents = reference.Bank(config.hold_reserve, config.miss_entries, config.waiter_records,
                                       config.release_after_walk)
        self.slots = [[0, False, None] for _ in range(8)]  # (sm, permit, request) by slot mod 8
        self.fill_buffers = [deque() for _ in range(SMS)]  # [fill return, slots taken]
        self.fill_pending = 0
        self.history = [(False, 0)] * 8  # registered (hold, fill_pending) by cycle mod 8
        self.walk_entry = None
        self.decoder_free = 0
        self.l2_waiting = False


class SlotModel:
    def __init__(self, config):
        self.config = config
        self.rng = random.Random(config.seed)
        shared = dict(
            spans=[[] for _ in range(SMS)],
            blocks=[[[] for _ in range(BANKS)] for _ in range(SMS)],
            next_span=1,
        )
        self.streams = [Stream(sm, config, self.rng, shared) for sm in range(SMS)]
        self.stations = [Station(config) for _ in range(SMS)]
        self.banks = [BankTiming(config) for _ in range(BANKS)]
        self.events = [[] for _ in range(RING)]
        self.requests = {}  # request number -> (sm, unit, c0)
        self.next_request = 0
        self.l2_pending = deque()  # (ready cycle, bank, entry)
        self.l2_credits = config.l2_credits
        self.l2_buffer = []  # (bank, entry) in arrival order
        self.arbiter_next = 0
        self.result = Result(config)
        self.lines = 0
        self.l2_returns = 0
        self.hold_cycles = 0
        self.fill_latency = 0
        self.fills = 0
        self.last_return = 0

    def schedule(self, cycle, *event):
        self.events[cycle % RING].append(event)

    def run(self):
        config = self.config
        for station, stream in zip(self.stations, self.streams):
            self.refill(station, stream)
        for now in range(config.cycles):
            self.measuring = now >= config.warmup
            self.step(now)
            if self.requests and now - self.last_return > config.watchdog:
                raise Deadlock(f"no block returned from cycle {self.last_return} to {now}")
        window = config.cycles - config.warmup
        result = self.result
        result.lines_per_cycle = self.lines / window
        result.l2_returns_per_cycle = self.l2_returns / window
        result.hold_fraction = self.hold_cycles / (window * BANKS)
        result.mean_fill_latency = self.fill_latency / max(self.fills, 1)
        return result

    def refill(self, station, stream):
        while len(station.queue) < self.config.l1_queue:
            unit = unit_address(self.config, stream.next_block())
            # the L1 merges a miss on a block it already has in flight
            if unit in station.inflight:
                continue
            station.inflight.add(unit)
            station.queue.append((unit & 7, unit))

    # one cycle

    def step(self, now):
        bucket = self.events[now % RING]
        self.events[now % RING] = []
        for event in bucket:
            self.handle(now, event)

        if now & 1:
            self.decide(now, (now + 3) >> 1)
            for bank in self.banks:
                self.walk_push(bank)
        else:
            slot = now >> 1
            self.present(now, slot)
            for index, bank in enumerate(self.banks):
                self.bank_slot_start(now, index, bank, slot - 2)
                self.bank_compare(now, index, bank, slot - 3)
                self.walk_read(bank)

        self.l2_step(now)

        for bank in self.banks:
            contents = bank.contents
            bank.history[now & 7] = (contents.hold, bank.fill_pending)
            if self.measuring and contents.hold:
                self.hold_cycles += 1
            result = self.result
            result.max_entries_used = max(result.max_entries_used, contents.entries_used)
            result.max_records_used = max(result.max_records_used, contents.records_used)

    def handle(self, now, event):
        code = event[0]
        config = self.config

        if code == RETURN:
            _, sm, number, kind = event
            station = self.stations[sm]
            owner, unit, c0 = self.requests.pop(number)
            assert owner == sm
            assert now >= station.last_beat + 2, "two blocks on one return port"
            station.last_beat = now
            self.last_return = now
            station.outstanding -= 1
            station.inflight.discard(unit)
            station.return_buffer += 1
            assert station.return_buffer <= config.return_credits, "L1 return buffer overrun"
            self.schedule(now + 1 + config.l1_drain, CREDIT, sm, True)
            if self.measuring:
                self.lines += 1
                if kind == "hit":
                    self.result.max_hit_latency = max(self.result.max_hit_latency, now - c0)
                else:
                    self.fill_latency += now - c0
                    self.fills += 1

        elif code == POSITION:
            _, sm, slot = event
            station = self.stations[sm]
            if station.used_position[slot & 15]:
                station.used_position[slot & 15] = False
            else:
                station.credits += 1

        elif code == CREDIT:
            # smK_rsp_credit is registered at the station before it counts
            _, sm, from_l1 = event
            station = self.stations[sm]
            if from_l1:
                station.return_buffer -= 1
                self.schedule(now + 1, CREDIT, sm, False)
            else:
                station.credits += 1

        elif code == FILL_SENT:
            _, bank_index, fill = event
            self.banks[bank_index].contents.fill_sent(fill)

        elif code == L2_ARRIVE:
            _, bank_index, entry = event
            self.l2_buffer.append((bank_index, entry))
            assert len(self.l2_buffer) <= config.l2_credits, "L2 return buffer overrun"
            self.result.max_l2_buffer = max(self.result.max_l2_buffer, len(self.l2_buffer))

        elif code == BANK_ARRIVE:
            _, bank_index, entry = event
            self.banks[bank_index].contents.begin_fill(entry, None)
            write_a = now + 2 + (now & 1)  # macros 0 and 1 in the next phase A
            tag_write = write_a + 1
            # valid and DRAIN two cycles after the tag write, so a lookup that
            # read the old tag still merges
            self.schedule(tag_write + 2, TAG_WRITTEN, bank_index, entry)

        elif code == TAG_WRITTEN:
            _, bank_index, entry = event
            self.banks[bank_index].contents.complete_fill(entry)

        elif code == L2_CREDIT:
            self.l2_credits += 1

    # SM stations: announce a slot one slot ahead

    def decide(self, now, slot):
        config = self.config
        in_reset = now < config.reset_cycles
        for sm, station in enumerate(self.stations):
            bank_index = (slot + sm) & 7
            hold, fill_pending = self.banks[bank_index].history[(now - 4) & 7]
            forced = bool(fill_pending >> sm & 1)
            has_credit = station.credits > 0 and not in_reset
            if forced and has_credit:
                announce = (False, bank_index, True)
                reason = "forced"
            elif has_credit and not hold:
                announce = (True, bank_index, True)
                reason = "open"
            else:
                announce = (False, bank_index, has_credit and config.permit_on_hold)
                reason = "hold" if has_credit else "reset" if in_reset else "credit"
            if self.measuring:
                self.result.slots[reason] += 1
            station.announce[slot & 3] = announce
            bank_slot = self.banks[bank_index].slots[slot & 7]
            bank_slot[0] = sm
            bank_slot[1] = announce[2]
            bank_slot[2] = None
            if announce[2]:
                station.credits -= 1
                c0 = 2 * slot + 1
                self.schedule(c0 + config.hit_latency + 1, POSITION, sm, slot)

    # L1s: present in the first cycle, accepted in the second

    def present(self, now, slot):
        config = self.config
        for sm, station in enumerate(self.stations):
            is_open, bank_index, _ = station.announce[slot & 3]
            if not is_open or station.outstanding >= config.l1_depth:
                continue
            for position, (bank, unit) in enumerate(station.queue):
                if bank == bank_index:
                    break
            else:
                continue
            del station.queue[position]
            number = self.next_request
            self.next_request += 1
            c0 = now + 1
            self.requests[number] = (sm, unit, c0)
            station.outstanding += 1
            self.banks[bank_index].slots[slot & 7][2] = (number, unit)
            if self.measuring:
                self.result.requests += 1
                self.result.bank_requests[bank_index] += 1
            self.refill(station, self.streams[sm])

    # bank: slot fields in the input register (b0)

    def bank_slot_start(self, now, bank_index, bank, slot):
        if slot < 0:
            return
        sm, permit, request = bank.slots[slot & 7]
        fill_buffer = bank.fill_buffers[sm]
        if not fill_buffer:
            return

        if request is not None:
            fill_buffer[0][1] += 1
            if fill_buffer[0][1] >= self.config.forced_fill_after:
                bank.fill_pending |= 1 << sm
            return

        if permit:
            fill, _ = fill_buffer.popleft()
            self.update_fill_pending(bank, sm)
            c0 = 2 * slot + 1
            self.stations[sm].used_position[slot & 15] = True
            self.schedule(c0 + self.config.hit_latency, RETURN, sm, fill.request_id, "fill")
            self.schedule(now + 4, FILL_SENT, bank_index, fill)

    def update_fill_pending(self, bank, sm):
        fill_buffer = bank.fill_buffers[sm]
        if fill_buffer and fill_buffer[0][1] >= self.config.forced_fill_after:
            bank.fill_pending |= 1 << sm
        else:
            bank.fill_pending &= ~(1 << sm)

    # bank: tag and miss-table compare (b2)

    def bank_compare(self, now, bank_index, bank, slot):
        if slot < 0:
            return
        sm, permit, request = bank.slots[slot & 7]
        if request is None:
            return
        number, unit = request
        outcome = bank.contents.lookup(sm, number, self.config.fmt, unit >> 3)
        if self.measuring:
            result = self.result
            if outcome.kind == "hit":
                result.hits += 1
            elif outcome.kind == "merge":
                result.merges += 1
            else:
                result.misses += 1
        if outcome.kind == "hit":
            c0 = 2 * slot + 1
            self.stations[sm].used_position[slot & 15] = True
            self.schedule(c0 + self.config.hit_latency, RETURN, sm, number, "hit")

    # bank: waiter walk, read in phase A and pushed in phase B

    def walk_read(self, bank):
        if bank.walk_entry is None:
            bank.walk_entry = bank.contents.next_drain()

    def walk_push(self, bank):
        entry = bank.walk_entry
        if entry is None:
            return
        sm, _ = bank.contents.head_waiter(entry)
        if len(bank.fill_buffers[sm]) >= self.config.fill_buffer:
            return
        fill = bank.contents.pop_waiter(entry)
        bank.fill_buffers[sm].append([fill, 0])
        self.update_fill_pending(bank, sm)
        bank.walk_entry = None

    # L2 arbiter, L2 and return buffer

    def l2_step(self, now):
        config = self.config

        # round robin over banks with an entry in NEED_L2
        for offset in range(BANKS):
            bank_index = (self.arbiter_next + offset) & 7
            contents = self.banks[bank_index].contents
            entry = contents.next_l2_request()
            if entry is not None:
                contents.l2_sent(entry)
                port = now + config.l2_request_path
                self.l2_pending.append((port + config.l2_round_trip - config.l2_flight, bank_index, entry))
                self.arbiter_next = (bank_index + 1) & 7
                break

        # one return a cycle, under credits
        if self.l2_pending and self.l2_pending[0][0] <= now and self.l2_credits > 0:
            _, bank_index, entry = self.l2_pending.popleft()
            self.l2_credits -= 1
            self.schedule(now + config.l2_flight, L2_ARRIVE, bank_index, entry)

        # dispatch the oldest block whose bank can take it
        for position, (bank_index, entry) in enumerate(self.l2_buffer):
            bank = self.banks[bank_index]
            if bank.decoder_free <= now:
                del self.l2_buffer[position]
                bank.decoder_free = now + 2
                self.schedule(now + config.l2_return_path, BANK_ARRIVE, bank_index, entry)
                self.schedule(now + config.l2_credit_loop - config.l2_flight, L2_CREDIT)
                if self.measuring:
                    self.l2_returns += 1
                break


def run(**settings):
    return SlotModel(Config(**settings)).run()
