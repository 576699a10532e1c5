import re
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

# SIZES
TOWERS = 8
LANES = 64
CHANNELS = 16
DIES = 4
MAPPINGS = 4
SLOTS = 4
ENTRIES = 24
MASK64 = (1 << 64) - 1
MISR_POLY = 0x1B

# SLOT KINDS
KIND_IDLE = 0
KIND_HEADER = 1
KIND_DATA = 2
KIND_CONFIG = 3

# CONFIGURATION OPS AND TARGETS
OP_WRITE = 0
OP_READ = 1
OP_ABORT = 2
OP_START = 3
TARGET_SPINE = 0
TARGET_TILE = 1

# RECORD KINDS
REC_START = 1
REC_DONE = 2
REC_ERROR = 3
REC_READBACK = 4

# ERROR CODES
ERR_IDLE_TOWER = 1
ERR_SECOND_SLOT = 2
ERR_RESERVED = 3
ERR_CONFIG_BUSY = 4
ERR_ENTRY_BUSY = 5
ERR_NEVER_FITS = 6
ERR_WATCHDOG = 7
ERR_ERROR_LOST = 8
ERR_START_LOST = 9

# HUB RECORD QUEUES
ERROR_QUEUE = 4
START_QUEUE = 8
READBACK_QUEUE = 4

# ENTRY STATES
EMPTY = 0
PENDING = 1
RUNNING = 2
DONE = 3
FAILED = 4

# SPINE ADDRESSES
ADDR_POWER = 0x20
ADDR_SHARE = 0x21
ADDR_LIMIT = 0x22
ADDR_ERRORS = 0x23
ADDR_SUMS = 0x24
ADDR_CYCLES = 0x25
ADDR_TOWERS = 0x26

# TILE ADDRESSES
ADDR_MAPPING = 0x00
ADDR_UP = 0x10
ADDR_DOWN = 0x18
ADDR_DIE = 0x20
ADDR_STATIC_MASK = 0x22
ADDR_TIMING = 0x23


def read_deskew_depth(package=REPO / "rtl" / "common" / "tam_pkg.sv"):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+DESKEW_DEPTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"DESKEW_DEPTH not found in {package}")
    depth = int(match.group(1))
    if not 8 <= depth <= 24:
        raise RuntimeError(f"DESKEW_DEPTH {depth} outside 8 to 24")
    return depth


def trunk_delay(tower):
    return 2 + tower // 2


def misr_step(misr, value):
    feedback = MISR_POLY if misr >> 63 else 0
    return ((misr << 1) & MASK64) ^ feedback ^ value


# WORD FORMATS

def descriptor(kind, tower=0, flag=0, select=0):
    return (kind & 3) | ((tower & 7) << 2) | ((flag & 1) << 5) | ((select & 3) << 6)


def config_word(op, target, address, data=0):
    return ((op & 0xF) << 124) | ((target & 0xF) << 120) | ((address & 0xFFFF) << 96) | (data & MASK64)


def entry_word(tower, dies, mode, weight, share, count, pending=True):
    return ((1 if pending else 0) << 60) | ((tower & 7) << 56) | ((dies & 0xF) << 52) \
        | ((mode & 1) << 51) | ((weight & 0xFF) << 40) | ((share & 7) << 36) | (count & 0xFFFF)


def direct_word(stimulus, mask):
    word = 0
    for lane in range(LANES):
        word |= ((stimulus >> lane) & 1) << (2 * lane)
        word |= ((mask >> lane) & 1) << (2 * lane + 1)
    return word


def broadcast_word(stimuli, masks):
    word = 0
    for shift in range(4):
        for channel in range(CHANNELS):
            word |= ((stimuli[shift] >> channel) & 1) << (32 * shift + 2 * channel)
            word |= ((masks[shift] >> channel) & 1) << (32 * shift + 2 * channel + 1)
    return word


def mapping_words(channels):
    words = []
    for group in range(4):
        value = 0
        for index in range(16):
            value |= (channels[16 * group + index] & 0xF) << (4 * index)
        words.append(value)
    return words


def delay_words(delays):
    words = []
    for group in range(8):
        value = 0
        for index in range(8):
            value |= (delays[8 * group + index] & 0x1F) << (8 * index)
        words.append(value)
    return words


def die_words(dies):
    words = []
    for group in range(2):
        value = 0
        for index in range(32):
            value |= (dies[32 * group + index] & 3) << (2 * index)
        words.append(value)
    return words


def tile_table_writes(mappings, up, down, dies, static_mask, strobe_delay, tap):
    writes = []
    for select in range(MAPPINGS):
        for group, value in enumerate(mapping_words(mappings[select])):
            writes.append((ADDR_MAPPING + 4 * select + group, value))
    for group, value in enumerate(delay_words(up)):
        writes.append((ADDR_UP + group, value))
    for group, value in enumerate(delay_words(down)):
        writes.append((ADDR_DOWN + group, value))
    for group, value in enumerate(die_words(dies)):
        writes.append((ADDR_DIE + group, value))
    writes.append((ADDR_STATIC_MASK, static_mask))
    writes.append((ADDR_TIMING, (strobe_delay & 0x1F) | ((tap & 0x3F) << 8)))
    return writes


# RECORD HEADERS

def record_header(kind, tower=0, entry=31):
    return (kind << 60) | ((tower & 7) << 57) | ((entry & 31) << 52)


def start_header(tower, entry, dies, mode, clock):
    return record_header(REC_START, tower, entry) | (dies << 48) | (mode << 47) | (clock & 0xFFFFFFFF)


def error_header(code, tower, entry, slot, clock):
    return record_header(REC_ERROR, tower, entry) | (code << 48) | (slot << 46) | (clock & 0xFFFFFFFF)


def readback_header(target, address, tower=0):
    return record_header(REC_READBACK, tower, 31) | (target << 51) | (address & 0xFFFF)


TIMESTAMP = 0xFFFFFFFF
QUEUE_SIZES = {"error": ERROR_QUEUE, "start": START_QUEUE, "read": READBACK_QUEUE}
HOLD_QUIET = 200  # clocks after a hold in which the held records leave
FIELD_ENTRY = 31 << 52


class Record:
    def __init__(self, source, clock, words, masks=None, kind=None, order=0):
        self.source = source
        self.clock = clock
        self.words = words
        self.masks = masks if masks is not None else [MASK64] * len(words)
        self.kind = kind
        self.order = order


# STACK

class Stack:
    def __init__(self):
        self.round_trip = [[0] * LANES for _ in range(TOWERS)]
        self.unknown = [[False] * LANES for _ in range(TOWERS)]


# SCHEDULE AND HUB STATE

class Entry:
    __slots__ = ("state", "tower", "dies", "mode", "weight", "share", "count", "passes")

    def __init__(self):
        self.state = EMPTY
        self.tower = 0
        self.dies = 0
        self.mode = 0
        self.weight = 0
        self.share = 0
        self.count = 0
        self.passes = 0

    def copy(self):
        other = Entry.__new__(Entry)
        other.state, other.tower, other.dies, other.mode = self.state, self.tower, self.dies, self.mode
        other.weight, other.share, other.count, other.passes = self.weight, self.share, self.count, self.passes
        return other

    def word(self):
        return (self.state << 61) | (self.tower << 56) | (self.dies << 52) | (self.mode << 51) \
            | (self.weight << 40) | (self.share << 36) | self.count


class HubState:
    def __init__(self):
        self.entries = [Entry() for _ in range(ENTRIES)]
        self.power_budget = 0xFFF
        self.share_budget = 16
        self.limit = 0
        self.sticky = 0
        self.discarded = 0
        self.running = [None] * TOWERS
        self.drain_end = [0] * TOWERS
        self.drain_weight = [0] * TOWERS
        self.watch_base = [0] * TOWERS
        self.last_data = [None] * TOWERS

    def copy(self):
        other = HubState.__new__(HubState)
        other.entries = [entry.copy() for entry in self.entries]
        other.power_budget = self.power_budget
        other.share_budget = self.share_budget
        other.limit = self.limit
        other.sticky = self.sticky
        other.discarded = self.discarded
        other.running = list(self.running)
        other.drain_end = list(self.drain_end)
        other.drain_weight = list(self.drain_weight)
        other.watch_base = list(self.watch_base)
        other.last_data = list(self.last_data)
        return other

    def draining(self, tower, clock):
        return self.running[tower] is None and clock < self.drain_end[tower]

    def idle(self, tower, clock):
        return self.running[tower] is None and not self.draining(tower, clock)

    def power_sum(self, clock):
        total = 0
        for tower in range(TOWERS):
            if self.running[tower] is not None:
                total += self.entries[self.running[tower]].weight
            elif self.draining(tower, clock):
                total += self.drain_weight[tower]
        return total

    def share_sum(self):
        return sum(self.entries[entry].share for entry in self.running if entry is not None)

    def tower_bits(self, clock):
        bits = 0
        for tower in range(TOWERS):
            if self.running[tower] is not None:
                bits |= 1 << tower
            if self.draining(tower, clock):
                bits |= 1 << (8 + tower)
        return bits


class Beat:
    def __init__(self, slots, not_before=0, label=""):
        self.slots = list(slots) + [(0, 0)] * (SLOTS - len(slots))
        self.not_before = not_before
        self.label = label
        self.taken = None
        self.issued = None

    def tuser(self):
        return sum((user & 0xFF) << (8 * n) for n, (user, _) in enumerate(self.slots))

    def tdata(self):
        return sum((data & ((1 << 128) - 1)) << (128 * n) for n, (_, data) in enumerate(self.slots))


def decode_slot(user, data):
    kind = user & 3
    tower = (user >> 2) & 7
    flag = (user >> 5) & 1
    select = (user >> 6) & 3
    op = (data >> 124) & 0xF
    target = (data >> 120) & 0xF
    address = (data >> 96) & 0xFFFF
    value = data & MASK64
    return kind, tower, flag, select, op, target, address, value


def spine_address_legal(op, address):
    if op == OP_ABORT:
        return address < ENTRIES
    if address < ENTRIES or ADDR_POWER <= address <= ADDR_ERRORS:
        return True
    return op == OP_READ and ADDR_SUMS <= address <= ADDR_TOWERS


def slot_reserved(kind, flag, select, op, target, address):
    if kind == KIND_DATA:
        return select != 0
    if kind != KIND_CONFIG:
        return False
    if flag or select or op > OP_ABORT or target > TARGET_TILE or (op == OP_ABORT and target == TARGET_TILE):
        return True
    if target == TARGET_SPINE:
        return not spine_address_legal(op, address)
    return address > ADDR_TIMING


# HUB

class Hub:
    def __init__(self, depth):
        self.depth = depth
        self.drain_clocks = 2 * depth + 16
        self.clock = 0
        self.state = HubState()
        self.previous = HubState()
        self.buffer = []
        self.started_last = None
        self.marked_last = None
        self.hold = None
        self.queued = {"error": 0, "start": 0, "read": 0}
        self.start_now = None
        self.fail_now = None
        self.starts = []
        self.ends = []
        self.records = []
        self.deliveries = [[] for _ in range(TOWERS)]
        self.issued = []
        self.waits = 0
        self.reads = []
        self.sequence = 0

    # ADMISSION

    def choose_start(self, state, clock, marked=None):
        power = state.power_sum(clock)
        share = state.share_sum()
        lower_towers = set()
        for number, entry in enumerate(state.entries):
            if entry.state != PENDING:
                continue
            if number != marked and state.idle(entry.tower, clock) and entry.tower not in lower_towers \
                    and power + entry.weight <= state.power_budget \
                    and share + entry.share <= state.share_budget:
                return number
            lower_towers.add(entry.tower)
            if entry.passes >= 8:
                return None
        return None

    def never_fit_candidates(self, state):
        found = []
        for number, entry in enumerate(state.entries):
            if entry.state == PENDING and (entry.weight > state.power_budget
                                           or entry.share > state.share_budget):
                found.append(number)
        return found

    # RECORDS AND ERRORS

    # While the egress is held with a tile's record part way out, nothing leaves the hub's
    # queues, so each keeps exactly as many records as it holds. The hold is (first, blocked,
    # released). From first to blocked the tile record takes the egress and the hub makes no
    # record. Outside the hold the cases keep the queues from filling.
    def egress_held(self, clock):
        if self.hold is None:
            return False
        first, blocked, released = self.hold
        if first <= clock < blocked:
            raise RuntimeError(f"hub record in clock {clock}, before the egress is blocked at {blocked}")
        if released is not None and released <= clock < released + HOLD_QUIET:
            raise RuntimeError(f"hub record in clock {clock}, while the queues empty after {released}")
        return blocked <= clock and (released is None or clock < released)

    def queue_room(self, clock, queue):
        if not self.egress_held(clock):
            return True
        if self.queued[queue] >= QUEUE_SIZES[queue]:
            return False
        self.queued[queue] += 1
        return True

    def add_record(self, clock, words, masks=None, kind=None):
        self.records.append(Record(0, clock, words, masks, kind, self.sequence))
        self.sequence += 1

    def error(self, following, clock, code, tower=0, entry=31, slot=0, masks=None):
        following.sticky |= 1 << code
        if code <= ERR_CONFIG_BUSY:
            following.discarded = (following.discarded + 1) & 0xFFFF
        if not self.queue_room(clock, "error"):
            following.sticky |= 1 << ERR_ERROR_LOST
            return
        header_mask = MASK64
        if code in (ERR_RESERVED, ERR_CONFIG_BUSY):
            header_mask &= ~FIELD_ENTRY
        self.add_record(clock, [error_header(code, tower, entry, slot, clock)], [header_mask], ("error", code))

    def deliver(self, tower, clock, kind, payload):
        self.deliveries[tower].append((clock + trunk_delay(tower), kind, payload))

    def end_test(self, following, clock, tower, failed, causes=0, abort_delay=0):
        entry = self.state.running[tower]
        following.running[tower] = None
        following.entries[entry].state = FAILED if failed else DONE
        following.drain_end[tower] = clock + 1 + self.drain_clocks
        following.drain_weight[tower] = self.state.entries[entry].weight
        self.ends.append((clock, entry, tower, failed))
        if failed:
            self.deliver(tower, clock + abort_delay, "abort", causes)

    # INGRESS

    # A slot that issue() will discard, as a reserved slot or as a second slot for its tower,
    # never waits. A reserved slot addresses no tower, and a stream word behind it still waits.
    def must_wait(self, beat, clock):
        state = self.state
        addressed = set()
        for user, data in beat.slots:
            kind, tower, flag, select, op, target, address, _ = decode_slot(user, data)
            if kind == KIND_IDLE or slot_reserved(kind, flag, select, op, target, address):
                continue
            if kind in (KIND_HEADER, KIND_DATA) or target == TARGET_TILE:
                if tower in addressed:
                    continue
                addressed.add(tower)
            if kind not in (KIND_HEADER, KIND_DATA):
                continue
            entry = state.running[tower]
            if entry is None or state.entries[entry].mode == 0:
                continue
            if state.last_data[tower] is not None and clock < state.last_data[tower] + 4:
                return True
        return False

    # An abort looks only at each tower's first addressing slot, because a later one is
    # discarded. A last word discarded as a second slot therefore lets the abort through, and
    # a word that goes to the tower makes the abort word follow it one clock later.
    def first_slot_claims(self, beat):
        state = self.state
        claimed = set()
        words = set()
        last_words = set()
        for user, data in beat.slots:
            kind, tower, flag, select, op, target, address, _ = decode_slot(user, data)
            if kind == KIND_IDLE or slot_reserved(kind, flag, select, op, target, address):
                continue
            if kind not in (KIND_HEADER, KIND_DATA) and target != TARGET_TILE:
                continue
            if tower in claimed:
                continue
            claimed.add(tower)
            if kind in (KIND_HEADER, KIND_DATA) and state.running[tower] is not None:
                words.add(tower)
                if kind == KIND_DATA and flag:
                    last_words.add(tower)
        return words, last_words

    def issue(self, beat, clock, following, start_tower, expiring):
        state = self.state
        addressed = set()
        words_to = set()
        word_claims, last_words = self.first_slot_claims(beat)
        for slot, (user, data) in enumerate(beat.slots):
            kind, tower, flag, select, op, target, address, value = decode_slot(user, data)
            if kind == KIND_IDLE:
                continue
            tile_bound = kind in (KIND_HEADER, KIND_DATA) or target == TARGET_TILE
            if slot_reserved(kind, flag, select, op, target, address):
                self.error(following, clock, ERR_RESERVED, 0, 31, slot)
                continue
            if tile_bound:
                if tower in addressed:
                    self.error(following, clock, ERR_SECOND_SLOT, tower, 31, slot)
                    continue
                addressed.add(tower)
            if kind in (KIND_HEADER, KIND_DATA):
                entry = state.running[tower]
                if entry is None:
                    self.error(following, clock, ERR_IDLE_TOWER, tower, 31, slot)
                    continue
                self.deliver(tower, clock, "header" if kind == KIND_HEADER else "data",
                             (flag, select, data))
                words_to.add(tower)
                following.watch_base[tower] = clock + 1
                if kind == KIND_DATA:
                    following.last_data[tower] = clock
                    if flag:
                        self.end_test(following, clock, tower, False)
                continue
            if target == TARGET_TILE:
                if state.running[tower] is not None or state.draining(tower, clock) \
                        or start_tower == tower:
                    self.error(following, clock, ERR_CONFIG_BUSY, tower, 31, slot)
                    continue
                self.deliver(tower, clock, "config", (op, address, value))
                if op == OP_READ:
                    self.reads.append((clock, tower, address))
                continue
            self.spine(following, clock, slot, op, address, value, word_claims, last_words, expiring)
        return words_to

    def spine(self, following, clock, slot, op, address, value, word_claims, last_words, expiring):
        state = self.state
        if op == OP_ABORT:
            entry = state.entries[address]
            if entry.state != RUNNING or entry.tower in last_words:
                self.error(following, clock, ERR_ENTRY_BUSY, entry.tower, address, slot)
                return
            if entry.tower in expiring and entry.tower not in word_claims:
                expiring[entry.tower] |= 2
                return
            self.end_test(following, clock, entry.tower, True, 2, 1 if entry.tower in word_claims else 0)
            return
        if op == OP_READ:
            if not self.queue_room(clock, "read"):
                raise RuntimeError(f"spine read in clock {clock} would wait for the held read-back queue")
            self.add_record(clock, [readback_header(0, address), self.spine_read(address, clock)],
                            kind=("read", address))
            self.reads.append((clock, None, address))
            return
        if address < ENTRIES:
            entry = state.entries[address]
            if entry.state in (PENDING, RUNNING):
                self.error(following, clock, ERR_ENTRY_BUSY, entry.tower, address, slot)
                return
            target = following.entries[address]
            target.state = PENDING if (value >> 60) & 1 else EMPTY
            target.tower = (value >> 56) & 7
            target.dies = (value >> 52) & 0xF
            target.mode = (value >> 51) & 1
            target.weight = (value >> 40) & 0xFF
            target.share = (value >> 36) & 7
            target.count = value & 0xFFFF
            target.passes = 0
        elif address == ADDR_POWER:
            following.power_budget = value & 0xFFF
        elif address == ADDR_SHARE:
            following.share_budget = value & 0x1F
        elif address == ADDR_LIMIT:
            following.limit = value & 0xFFFF
        elif address == ADDR_ERRORS:
            following.sticky &= ~(value & 0xFFFF)
            if (value >> 63) & 1:
                following.discarded = 0

    def spine_read(self, address, clock):
        state = self.state
        if address < ENTRIES:
            return state.entries[address].word()
        if address == ADDR_POWER:
            return state.power_budget
        if address == ADDR_SHARE:
            return state.share_budget
        if address == ADDR_LIMIT:
            return state.limit
        if address == ADDR_ERRORS:
            return (state.sticky & 0xFFFF) | (state.discarded << 32)
        if address == ADDR_SUMS:
            return state.power_sum(clock) | (state.share_sum() << 16)
        if address == ADDR_CYCLES:
            return clock & 0xFFFFFFFF
        if address == ADDR_TOWERS:
            return state.tower_bits(clock)
        raise ValueError(address)

    # CLOCK

    # Admission acts on S(c-1), so decide() must run before step() in every clock. The entries
    # marked failed and started in the previous clock are still pending in S(c-1). The marked
    # one does not start, though it still holds back higher entries of its tower, and neither
    # is marked, so that a code 6 is made once and is final.
    def decide(self):
        clock = self.clock
        self.start_now = None
        if self.started_last is None:
            self.start_now = self.choose_start(self.previous, clock - 1, self.marked_last)
        candidates = [n for n in self.never_fit_candidates(self.previous)
                      if n != self.marked_last and n != self.started_last]
        self.fail_now = candidates[0] if candidates else None
        return self.start_now

    def ready(self):
        return len(self.buffer) <= 1

    def step(self, beat):
        clock = self.clock
        state = self.state
        following = state.copy()
        start = self.start_now
        start_tower = state.entries[start].tower if start is not None else None

        expiring = {}
        if state.limit > 0:
            for tower in range(TOWERS):
                if state.running[tower] is not None and clock - state.watch_base[tower] + 1 >= state.limit:
                    expiring[tower] = 1

        taken = beat is not None and self.ready()

        words_to = set()
        if self.buffer and self.buffer[0].taken < clock:
            head = self.buffer[0]
            if self.must_wait(head, clock):
                self.waits += 1
            else:
                words_to = self.issue(head, clock, following, start_tower, expiring)
                head.issued = clock
                self.issued.append(head)
                self.buffer.pop(0)
        if taken:
            beat.taken = clock
            self.buffer.append(beat)

        if start is not None:
            entry = state.entries[start]
            target = following.entries[start]
            target.state = RUNNING
            target.passes = 0
            following.running[entry.tower] = start
            following.watch_base[entry.tower] = clock + 1
            following.last_data[entry.tower] = None
            for number in range(start):
                if self.previous.entries[number].state == PENDING and following.entries[number].state == PENDING:
                    following.entries[number].passes = min(8, following.entries[number].passes + 1)
            if self.queue_room(clock, "start"):
                self.add_record(clock, [start_header(entry.tower, start, entry.dies, entry.mode, clock)],
                                kind=("start", start))
            else:
                following.sticky |= 1 << ERR_START_LOST
            self.starts.append((clock, start, entry.tower))
            command = (3 << 124) | (1 << 120) | start | (entry.tower << 5) | (entry.dies << 8) \
                | (entry.mode << 12) | (entry.count << 16)
            self.deliver(entry.tower, clock, "start",
                         (start, entry.dies, entry.mode, entry.count, command))
        self.started_last = start

        self.marked_last = None
        if self.fail_now is not None:
            entry = state.entries[self.fail_now]
            if entry.state == PENDING:
                following.entries[self.fail_now].state = FAILED
                self.error(following, clock, ERR_NEVER_FITS, entry.tower, self.fail_now, 0)
                self.marked_last = self.fail_now

        # watchdog records follow the start and never-fit records of the clock
        for tower in sorted(expiring):
            if tower in words_to:
                continue
            entry = state.running[tower]
            self.error(following, clock, ERR_WATCHDOG, tower, entry, 0)
            self.end_test(following, clock, tower, True, expiring[tower])

        self.previous = state
        self.state = following
        self.clock += 1
        return taken


# TILE

class TileTables:
    def __init__(self, depth):
        self.depth = depth
        self.words = {}

    @staticmethod
    def field_mask(address):
        if ADDR_UP <= address < ADDR_DIE:
            return 0x1F1F1F1F1F1F1F1F
        if address == ADDR_TIMING:
            return 0x3F1F
        return MASK64

    def write(self, address, value):
        self.words[address] = value & self.field_mask(address)

    def read(self, address):
        return self.words.get(address, 0)

    def snapshot(self):
        depth = self.depth
        limit = depth - 1
        view = {}
        view["mapping"] = [[(self.read(4 * select + lane // 16) >> (4 * (lane % 16))) & 0xF
                            for lane in range(LANES)] for select in range(MAPPINGS)]
        view["up"] = [min(limit, (self.read(ADDR_UP + lane // 8) >> (8 * (lane % 8))) & 0x1F)
                      for lane in range(LANES)]
        view["down"] = [min(limit, (self.read(ADDR_DOWN + lane // 8) >> (8 * (lane % 8))) & 0x1F)
                        for lane in range(LANES)]
        view["die"] = [(self.read(ADDR_DIE + lane // 32) >> (2 * (lane % 32))) & 3 for lane in range(LANES)]
        view["static"] = self.read(ADDR_STATIC_MASK)
        timing = self.read(ADDR_TIMING)
        view["strobe"] = min(limit, timing & 0x1F)
        view["tap"] = min(2 * depth - 1, (timing >> 8) & 0x3F)
        return view


class TileTest:
    def __init__(self, entry, dies, mode, count, tables):
        self.entry = entry
        self.dies = dies
        self.mode = mode
        self.count = count
        self.tables = tables
        self.headers = 0
        self.causes = 0
        self.slots = []
        self.end_slot = None
        self.closed = False
        self.start_clock = None
        self.previous = None
        self.held_folds = 0


# The tile depends only on its own stream, so it is evaluated after the hub has run.
class Tile:
    def __init__(self, tower, depth, stack):
        self.tower = tower
        self.depth = depth
        self.stack = stack
        self.tables = TileTables(depth)
        self.current_map = [0] * LANES  # channels copied at the last header; reset sends channel 0
        self.tests = []
        self.records = []
        self.up = {}
        self.strobe = {}

    def run(self, arrivals):
        test = None
        last_clock = None
        for clock, kind, payload in arrivals:
            if last_clock is not None and clock <= last_clock:
                raise RuntimeError(f"tower {self.tower}: two words in tile clock {clock}")
            last_clock = clock
            # slots are kept in clock order, so the last one is the latest
            if test is not None and not test.closed:
                pending = test.slots and test.slots[-1][0] > clock
                if pending and kind != "abort":
                    raise RuntimeError(f"tower {self.tower}: word in clock {clock} overlaps a broadcast word")
            if kind == "config":
                op, address, value = payload
                if op == OP_WRITE:
                    self.tables.write(address, value)
                else:
                    header = readback_header(1, address, self.tower)
                    self.records.append(Record(0x10 + self.tower, clock + 2,
                                               [header, self.tables.read(address)], kind=("read", address)))
            elif kind == "start":
                entry, dies, mode, count, _ = payload
                previous = self.tests[-1] if self.tests else None
                test = TileTest(entry, dies, mode, count, self.tables.snapshot())
                test.start_clock = clock
                test.previous = previous
                self.tests.append(test)
            elif test is None or test.closed:
                continue
            elif kind == "abort":
                slot = clock + 1
                test.slots = [s for s in test.slots if s[0] < slot]
                test.slots.append((slot, "abort", None))
                test.causes |= payload
                test.end_slot = slot
                test.closed = True
            elif kind == "header":
                flag, select, _ = payload
                test.headers += 1
                test.slots.append((clock + 1, "header", (flag, select)))
            elif kind == "data":
                flag, _, data = payload
                shifts = 1 if test.mode == 0 else 4
                for shift in range(shifts):
                    test.slots.append((clock + 1 + shift, "shift", (shift, data)))
                if flag:
                    test.end_slot = clock + shifts
                    test.closed = True
        for test in self.tests:
            self.elevator(test)
        for test in self.tests:
            self.fold(test)
        self.records.sort(key=lambda record: record.clock)

    def elevator(self, test):
        view = test.tables
        strobe_delay = view["strobe"]
        shifts = []
        for pipeline, kind, payload in sorted(test.slots, key=lambda s: s[0]):
            if kind == "header":
                flag, select = payload
                if flag:
                    self.strobe[pipeline + 1 + strobe_delay] = self.strobe.get(pipeline + 1 + strobe_delay, 0) | 2
                self.current_map = list(view["mapping"][select])
            elif kind == "shift":
                shift, data = payload
                stimulus = 0
                mask = 0
                for lane in range(LANES):
                    if test.mode == 0:
                        bit = 2 * lane
                    else:
                        bit = 32 * shift + 2 * self.current_map[lane]
                    stimulus |= ((data >> bit) & 1) << lane
                    mask |= ((data >> (bit + 1)) & 1) << lane
                for lane in range(LANES):
                    if (stimulus >> lane) & 1 and (test.dies >> view["die"][lane]) & 1:
                        clock = pipeline + 1 + view["up"][lane]
                        self.up[clock] = self.up.get(clock, 0) | (1 << lane)
                self.strobe[pipeline + 1 + strobe_delay] = self.strobe.get(pipeline + 1 + strobe_delay, 0) | 1
                shifts.append((pipeline, mask))
        test.shifts = shifts

    def response(self, lane, clock):
        sent = self.up.get(clock - self.stack.round_trip[self.tower][lane], 0)
        return ((sent >> lane) & 1) ^ (lane & 1)

    # A fold whose sample is older than the test's start word reads what the down line held when
    # it stopped, at a clock of the previous drain that the interface does not fix. The response
    # must therefore hold one value over the whole window. The model cannot see echoes from before
    # a reset, so no case may fold held samples in the first test after one.
    def held_response(self, test, lane):
        previous = test.previous
        if previous is None:
            first, last = -(self.depth + 16), 0
        else:
            if previous.end_slot is None:
                raise RuntimeError(f"tower {self.tower}: test started before the last one ended")
            closing = previous.end_slot + 3 + previous.tables["tap"]
            first, last = closing - self.depth - 2, closing + 2 * self.depth + 16
        last = min(last, test.start_clock)
        values = {self.response(lane, clock) for clock in range(first, last + 1)}
        if len(values) != 1:
            raise RuntimeError(f"tower {self.tower} lane {lane}: down line held no single value "
                               f"from {first} to {last}")
        return values.pop()

    def sample(self, test, lane, clock):
        fresh = self.response(lane, clock)
        if clock >= test.start_clock + 2:
            return fresh
        held = self.held_response(test, lane)
        if clock > test.start_clock - 3 and held != fresh:
            raise RuntimeError(f"tower {self.tower} lane {lane}: sample of clock {clock} too close "
                               f"to the start word at {test.start_clock}")
        if clock <= test.start_clock - 3:
            test.held_folds += 1
        return held

    def fold(self, test):
        view = test.tables
        tap = view["tap"]
        misrs = [0] * DIES
        for pipeline, mask in test.shifts:
            fold_clock = pipeline + 3 + tap
            inputs = [0] * DIES
            for lane in range(LANES):
                die = view["die"][lane]
                if (mask >> lane) & 1 or (view["static"] >> lane) & 1 or not (test.dies >> die) & 1:
                    continue
                if self.stack.unknown[self.tower][lane]:
                    raise RuntimeError(f"tower {self.tower} lane {lane}: unknown response folded at {fold_clock}")
                if self.sample(test, lane, fold_clock - 2 - view["down"][lane]):
                    inputs[die] |= 1 << lane
            misrs = [misr_step(misrs[die], inputs[die]) for die in range(DIES)]
        test.misrs = misrs
        if test.end_slot is None:
            test.done_clock = None
            return
        test.done_clock = test.end_slot + 3 + tap + 1
        mismatch = 1 if test.headers != test.count + 1 else 0
        header = record_header(REC_DONE, self.tower, test.entry) | (test.dies << 48) | (test.mode << 47) \
            | (((test.causes >> 1) & 1) << 46) | ((test.causes & 1) << 45) | (mismatch << 44) \
            | ((test.headers & 0xFFFF) << 28)
        self.records.append(Record(0x10 + self.tower, test.done_clock, [header] + misrs, kind=("done", test.entry)))

    def events(self):
        clocks = set(self.up) | set(self.strobe)
        return {clock: (self.up.get(clock, 0), self.strobe.get(clock, 0)) for clock in clocks
                if self.up.get(clock, 0) or self.strobe.get(clock, 0)}


def run_tiles(hub, stack):
    tiles = []
    for tower in range(TOWERS):
        tile = Tile(tower, hub.depth, stack)
        # an abort from an earlier slot is listed ahead of the word that it follows
        tile.run(sorted(hub.deliveries[tower], key=lambda delivery: delivery[0]))
        tiles.append(tile)
    return tiles
