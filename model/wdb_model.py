# =====================================================================
# wdb_model.py
# Transaction-level reference model of the write buffer
# =====================================================================

import dataclasses
import enum


# ---------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------
SUBCHANNELS       = 8
CHANNELS          = 4
BANKS             = 32
BANK_BITS         = 5
ROW_BITS          = 18
LINE_ADDRESS_BITS = 37
LINE_BITS         = 512
BEAT_BITS         = 256
POOL_LINES        = 64
HISTORY_ENTRIES   = 16
TABLE_WORDS       = 256
TABLE_ENTRIES     = 512
COUNT_MAX         = 0xFFFF
PHY_FIFO_LINES    = 8
WQ_DEPTH          = 40
DRAIN_CREDIT_MAX  = 15
AGE_MAX           = 2

# ---------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------
REG_CONTROL      = 0
REG_KEY          = 1
REG_THRESHOLD    = 2
REG_EPOCH_LENGTH = 3
REG_MIN_INTERVAL = 4
REG_STATUS       = 5

REG_IDENT      = 0
REG_FREE_LINES = 1

THRESHOLD_RESET    = 8192
EPOCH_LENGTH_RESET = 28_800_000
MIN_INTERVAL_RESET = 2330
IDENT_VALUE        = 0x5357_4442_0001_0000

STATUS_KEY_REFUSED    = 0
STATUS_CREDIT_DROPPED = 1
STATUS_DONE_UNMATCHED = 2
STATUS_HISTORY_FULL   = 3

# Edges after the capture edge of a notice (edge 1)
READ_DELAY   = 2
UPDATE_DELAY = 3


class ModelError(Exception):
    pass


# ---------------------------------------------------------------------
# Address split
# ---------------------------------------------------------------------
@dataclasses.dataclass(frozen=True)
class HostAddress:
    subchannel: int
    line: int
    bank: int
    row: int
    column: int


def line_bank(line):
    return (line >> 7) & 0x1F


def line_row(line):
    return (line >> 12) & 0x3FFFF


def line_column(line):
    return (((line >> 30) & 0x7F) << 7) | (line & 0x7F)


def make_line(bank, row, column):
    return (((column >> 7) & 0x7F) << 30) | (row << 12) | (bank << 7) | (column & 0x7F)


def split_host_address(address):
    line = (address >> 9) & ((1 << LINE_ADDRESS_BITS) - 1)
    return HostAddress((address >> 6) & 0x7, line, line_bank(line), line_row(line), line_column(line))


def make_host_address(subchannel, bank, row, column, byte=0):
    return (make_line(bank, row, column) << 9) | (subchannel << 6) | byte


# ---------------------------------------------------------------------
# Keyed permutation
# ---------------------------------------------------------------------
def rotate_left_12(value, amount):
    return ((value << amount) | (value >> (12 - amount))) & 0xFFF


def round_function(right, subkey):
    t = right ^ subkey
    return rotate_left_12(t, 1) ^ (rotate_left_12(t, 3) & rotate_left_12(t, 7)) ^ rotate_left_12(t, 5)


def subkeys(key):
    return [(key >> (16 * i)) & 0xFFF for i in range(4)]


def permute(key, bank, row):
    x = (bank << ROW_BITS) | row
    left = x >> 12
    right = x & 0xFFF
    for subkey in subkeys(key):
        left, right = right, left ^ round_function(right, subkey)
    return (left << 12) | right


def unpermute(key, value):
    left = value >> 12
    right = value & 0xFFF
    for subkey in reversed(subkeys(key)):
        left, right = right ^ round_function(left, subkey), left
    return (left << 12) | right


def table_indices(key, bank, row):
    y = permute(key, bank, row)
    return y & 0x1FF, (y >> 9) & 0x1FF


# ---------------------------------------------------------------------
# Count table
# ---------------------------------------------------------------------
class CountTable:

    def __init__(self):
        # SRAM contents survive a reset; the ages make them read as zero
        self.counts = [[0, 0] for _ in range(TABLE_ENTRIES)]
        self.ages = [AGE_MAX] * TABLE_WORDS

    def clear_ages(self):
        self.ages = [AGE_MAX] * TABLE_WORDS

    def epoch_boundary(self):
        self.ages = [min(AGE_MAX, age + 1) for age in self.ages]

    def read_entry(self, index, parity):
        age = self.ages[index >> 1]
        slots = list(self.counts[index])
        if age >= 2:
            slots = [0, 0]
        elif age == 1:
            slots[parity] = 0
        return slots

    def increment(self, index, parity):
        word = index >> 1
        for entry in (word * 2, word * 2 + 1):
            self.counts[entry] = self.read_entry(entry, parity)
        self.counts[index] = [min(COUNT_MAX, slot + 1) for slot in self.counts[index]]
        self.ages[word] = 0
        return self.counts[index][parity ^ 1]


# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------
class HistoryAction(enum.IntEnum):
    NONE      = 0
    MADE      = 1
    RESTARTED = 2
    OVERFLOW  = 3


@dataclasses.dataclass
class NoticeResult:
    tracked: bool
    blacklisted: bool
    action: HistoryAction
    index_a: int
    index_b: int
    count_a: int
    count_b: int
    update_edge: int


class EntryState(enum.Enum):
    QUEUED    = 0
    IN_FLIGHT = 1


@dataclasses.dataclass
class QueueEntry:
    slot: int
    line: int
    pool_line: int
    state: EntryState
    superseded: bool
    sequence: int


class EnqueueKind(enum.Enum):
    NEW        = 0
    REPLACED   = 1
    SUPERSEDED = 2


@dataclasses.dataclass
class EnqueueResult:
    kind: EnqueueKind
    slot: int
    freed_pool_line: int | None


@dataclasses.dataclass
class HistoryEntry:
    bank: int
    row: int
    made_edge: int
    expire_edge: int


@dataclasses.dataclass
class DrainNotice:
    bank: int
    row: int
    column: int
    line: int
    data: int


# ---------------------------------------------------------------------
# Subchannel partition
# ---------------------------------------------------------------------
class Partition:
    """Edges are core_clk edge numbers. Calls must come in edge order, and
    within one edge in the order lookup, pick, enqueue, completion."""

    def __init__(self, wq_depth=WQ_DEPTH):
        self.wq_depth = wq_depth
        self.table_a = CountTable()
        self.table_b = CountTable()
        self.reset()

    # Core reset
    def reset(self):
        self.enabled = False
        self.key = 0
        self.threshold = THRESHOLD_RESET
        self.epoch_length = EPOCH_LENGTH_RESET
        self.min_interval = MIN_INTERVAL_RESET
        self.status = 0
        self.table_a.clear_ages()
        self.table_b.clear_ages()
        self.epoch_start = 0
        self.epoch_boundaries = 0
        self.last_notice_edge = None
        self.history = []
        self.overflow = [[] for _ in range(BANKS)]
        self.rfm_sets = [[] for _ in range(BANKS)]
        self.rfm_clears = [[] for _ in range(BANKS)]
        self.entries = {}
        self.in_flight = []
        self.sequence = 0
        self.drain_credits = 0
        self.last_enqueue_edge = None
        self.now = 0

    def _at(self, edge):
        if edge < self.now:
            raise ModelError(f"edge {edge} is before edge {self.now}")
        self.now = edge

    # -----------------------------------------------------------------
    # Registers
    # -----------------------------------------------------------------
    def write_register(self, register, value, edge):
        self._at(edge)
        if register == REG_CONTROL:
            self.enabled = bool(value & 1)
        elif register == REG_KEY:
            if self.enabled:
                self.status |= 1 << STATUS_KEY_REFUSED
                return False
            self.key = value & ((1 << 64) - 1)
        elif register == REG_THRESHOLD:
            self.threshold = value & 0xFFFF
        elif register == REG_EPOCH_LENGTH:
            self._apply_boundaries(edge)
            self.epoch_length = value & 0xFFFF_FFFF
            if self.epoch_start + self._epoch_edges() <= edge:
                self.epoch_start = edge + 1 - self._epoch_edges()
        elif register == REG_MIN_INTERVAL:
            self.min_interval = value & 0xFFFF
        elif register == REG_STATUS:
            self.status &= ~value
        else:
            return False
        return True

    def read_register(self, register):
        values = {
            REG_CONTROL:      int(self.enabled),
            REG_KEY:          0,
            REG_THRESHOLD:    self.threshold,
            REG_EPOCH_LENGTH: self.epoch_length,
            REG_MIN_INTERVAL: self.min_interval,
            REG_STATUS:       self.status,
        }
        return values.get(register)

    # -----------------------------------------------------------------
    # Epochs
    # -----------------------------------------------------------------
    def _epoch_edges(self):
        return max(1, self.epoch_length)

    # Epochs run from core reset whether or not tracking is enabled
    def _apply_boundaries(self, edge):
        while self.epoch_start + self._epoch_edges() <= edge:
            self.epoch_start += self._epoch_edges()
            self.epoch_boundaries += 1
            self.table_a.epoch_boundary()
            self.table_b.epoch_boundary()

    @property
    def parity(self):
        return self.epoch_boundaries & 1

    # -----------------------------------------------------------------
    # Activation notice
    # -----------------------------------------------------------------
    def notice(self, bank, row, edge):
        self._at(edge)
        if self.last_notice_edge is not None and edge < self.last_notice_edge + 2:
            raise ModelError("notices closer than two cycles")
        self.last_notice_edge = edge
        index_a, index_b = table_indices(self.key, bank, row)
        update_edge = edge + UPDATE_DELAY
        if not self.enabled:
            return NoticeResult(False, False, HistoryAction.NONE, index_a, index_b, 0, 0, update_edge)

        # Read, lazy clear, increment
        self._apply_boundaries(edge + READ_DELAY)
        parity = self.parity
        count_a = self.table_a.increment(index_a, parity)
        count_b = self.table_b.increment(index_b, parity)

        # A boundary at the write-back edge ages the written word to 1
        self._apply_boundaries(update_edge)

        blacklisted = count_a >= self.threshold and count_b >= self.threshold
        action = HistoryAction.NONE
        if blacklisted:
            action = self._blacklist(bank, row, update_edge)
        return NoticeResult(True, blacklisted, action, index_a, index_b, count_a, count_b, update_edge)

    def _blacklist(self, bank, row, edge):
        self._prune(edge)
        self.rfm_sets[bank].append(edge)

        # An entry expiring at this edge still counts as live and as occupied
        live = [entry for entry in self.history if entry.made_edge <= edge - 1 < entry.expire_edge]
        for entry in live:
            if (entry.bank, entry.row) == (bank, row):
                entry.expire_edge = edge + self.min_interval
                return HistoryAction.RESTARTED
        if len(live) < HISTORY_ENTRIES:
            self.history.append(HistoryEntry(bank, row, edge, edge + self.min_interval))
            return HistoryAction.MADE
        self.overflow[bank].append((edge, edge + self.min_interval))
        self.status |= 1 << STATUS_HISTORY_FULL
        return HistoryAction.OVERFLOW

    # Picks can still ask about the edge before the notice was captured
    def _prune(self, edge):
        oldest_query = edge - UPDATE_DELAY - 1
        self.history = [entry for entry in self.history if entry.expire_edge > oldest_query]

    # -----------------------------------------------------------------
    # Holds, as seen after an edge
    # -----------------------------------------------------------------
    def row_held(self, bank, row, edge):
        return any(entry.made_edge <= edge < entry.expire_edge and (entry.bank, entry.row) == (bank, row)
                   for entry in self.history)

    def rfm_pending(self, bank, edge):
        sets = [s for s in self.rfm_sets[bank] if s <= edge]
        if not sets:
            return False
        last_set = max(sets)
        return not any(last_set < c <= edge for c in self.rfm_clears[bank])

    def overflow_active(self, bank, edge):
        return any(start <= edge < end for start, end in self.overflow[bank])

    def bank_held(self, bank, edge):
        return self.rfm_pending(bank, edge) or self.overflow_active(bank, edge)

    def rfm_request(self, edge):
        return sum(1 << bank for bank in range(BANKS) if self.rfm_pending(bank, edge))

    # A done is applied at the edge after its capture; a blacklisting at that edge wins
    def rfm_done(self, bank, edge):
        self._at(edge)
        if self.rfm_pending(bank, edge):
            self.rfm_clears[bank].append(edge + 1)
        else:
            self.status |= 1 << STATUS_DONE_UNMATCHED

    # -----------------------------------------------------------------
    # Write queue
    # -----------------------------------------------------------------
    def free_slots(self):
        return self.wq_depth - len(self.entries)

    def _live_entry(self, line):
        live = [entry for entry in self.entries.values()
                if entry.line == line and (entry.state == EntryState.QUEUED or not entry.superseded)]
        if len(live) > 1:
            raise ModelError(f"line {line:#x} has {len(live)} live entries")
        return live[0] if live else None

    def enqueue(self, line, pool_line, edge):
        self._at(edge)
        self.last_enqueue_edge = edge
        live = self._live_entry(line)
        if live is not None and live.state == EntryState.QUEUED:
            freed = live.pool_line
            live.pool_line = pool_line
            return EnqueueResult(EnqueueKind.REPLACED, live.slot, freed)
        kind = EnqueueKind.NEW
        if live is not None:
            live.superseded = True
            kind = EnqueueKind.SUPERSEDED
        free = [slot for slot in range(self.wq_depth) if slot not in self.entries]
        if not free:
            raise ModelError("enqueue without a free slot")
        self.sequence += 1
        self.entries[free[0]] = QueueEntry(free[0], line, pool_line, EntryState.QUEUED, False, self.sequence)
        return EnqueueResult(kind, free[0], None)

    def lookup(self, line, edge):
        self._at(edge)
        live = self._live_entry(line)
        if live is None:
            return False, None
        return True, live.pool_line

    def ready(self, entry, edge):
        bank = line_bank(entry.line)
        return (entry.state == EntryState.QUEUED
                and not self.row_held(bank, line_row(entry.line), edge - 1)
                and not self.bank_held(bank, edge - 1))

    def pick(self, edge, phy_ready=True):
        self._at(edge)
        if self.last_enqueue_edge == edge:
            raise ModelError("a pick must be modelled before the enqueue of its edge")
        if self.drain_credits == 0 or len(self.in_flight) >= PHY_FIFO_LINES or not phy_ready:
            return None
        ready = [entry for entry in self.entries.values() if self.ready(entry, edge)]
        if not ready:
            return None
        entry = min(ready, key=lambda e: e.sequence)
        entry.state = EntryState.IN_FLIGHT
        self.in_flight.append(entry.slot)
        self.drain_credits -= 1
        return entry

    # Completion follows pick order, which is not age order once holds reorder picks
    def complete(self, edge):
        self._at(edge)
        if not self.in_flight:
            raise ModelError("completion with no line in flight")
        entry = self.entries.pop(self.in_flight.pop(0))
        return entry

    # Lines whose two beats were sent before the reset complete, so they
    # are not announced twice
    def phy_reset(self, sent=0):
        freed = []
        for position, slot in enumerate(self.in_flight):
            entry = self.entries[slot]
            if position < sent or entry.superseded:
                freed.append(self.entries.pop(slot))
            else:
                entry.state = EntryState.QUEUED
        self.in_flight = []
        return freed

    def drain_credit(self, edge):
        self._at(edge)
        if self.drain_credits == DRAIN_CREDIT_MAX:
            self.status |= 1 << STATUS_CREDIT_DROPPED
        else:
            self.drain_credits += 1


# ---------------------------------------------------------------------
# Pool of one subchannel
# ---------------------------------------------------------------------
class Pool:

    def __init__(self):
        self.reset()

    def reset(self):
        self.data = [None] * POOL_LINES
        self.free = set(range(POOL_LINES))
        self.pending_reads = [0] * POOL_LINES

    def allocatable(self):
        return sorted(line for line in self.free if self.pending_reads[line] == 0)

    def allocate(self, data):
        lines = self.allocatable()
        if not lines:
            raise ModelError("no pool line")
        line = lines[0]
        self.free.remove(line)
        self.data[line] = data
        return line

    def release(self, line):
        if line in self.free:
            raise ModelError(f"pool line {line} freed twice")
        self.free.add(line)


# ---------------------------------------------------------------------
# Whole block
# ---------------------------------------------------------------------
@dataclasses.dataclass
class ForwardToken:
    subchannel: int
    line: int
    hit: bool
    pool_line: int | None
    expected: int | None


class WriteBuffer:
    """Host writes and forward requests take effect in call order: for a
    write and a forward request of one line in one cycle, call forward
    first. A line counts as present until drain_complete(); the window
    between drain_send() and drain_complete() is the crossing latency."""

    def __init__(self, wq_depth=WQ_DEPTH):
        self.partitions = [Partition(wq_depth) for _ in range(SUBCHANNELS)]
        self.pools = [Pool() for _ in range(SUBCHANNELS)]
        self.phy_fifo = [[] for _ in range(SUBCHANNELS)]
        self.sent = [0] * SUBCHANNELS
        self.newest = {}
        self.drained = [[] for _ in range(SUBCHANNELS)]

    def core_reset(self):
        for s in range(SUBCHANNELS):
            self.partitions[s].reset()
            self.pools[s].reset()
            self.phy_fifo[s] = []
            self.sent[s] = 0
        self.newest = {}

    # -----------------------------------------------------------------
    # Host ingest
    # -----------------------------------------------------------------
    def can_accept(self, address):
        s = split_host_address(address).subchannel
        return self.partitions[s].free_slots() > 0 and bool(self.pools[s].allocatable())

    def host_write(self, address, data, edge):
        split = split_host_address(address)
        s = split.subchannel
        if not self.can_accept(address):
            return False
        pool_line = self.pools[s].allocate(data)
        result = self.partitions[s].enqueue(split.line, pool_line, edge)
        if result.freed_pool_line is not None:
            self.pools[s].release(result.freed_pool_line)
        self.newest[(s, split.line)] = data
        return True

    # -----------------------------------------------------------------
    # Forward path
    # -----------------------------------------------------------------
    def forward_request(self, address, edge):
        split = split_host_address(address)
        s = split.subchannel
        hit, pool_line = self.partitions[s].lookup(split.line, edge)
        if hit:
            self.pools[s].pending_reads[pool_line] += 1
        return ForwardToken(s, split.line, hit, pool_line, self.newest.get((s, split.line)))

    def forward_response(self, token):
        if not token.hit:
            return False, 0
        pool = self.pools[token.subchannel]
        pool.pending_reads[token.pool_line] -= 1
        data = pool.data[token.pool_line]
        if data != token.expected:
            raise ModelError("forward returned data other than the newest write")
        return True, data

    def forward(self, address, edge):
        return self.forward_response(self.forward_request(address, edge))

    # -----------------------------------------------------------------
    # Drain
    # -----------------------------------------------------------------
    def drain_credit(self, subchannel, edge):
        self.partitions[subchannel].drain_credit(edge)

    def drain_pick(self, subchannel, edge):
        entry = self.partitions[subchannel].pick(edge)
        if entry is None:
            return None
        data = self.pools[subchannel].data[entry.pool_line]
        self.phy_fifo[subchannel].append((entry.line, data))
        return DrainNotice(line_bank(entry.line), line_row(entry.line), line_column(entry.line), entry.line, data)

    def drain_send(self, subchannel):
        if not self.phy_fifo[subchannel]:
            return None
        line, data = self.phy_fifo[subchannel].pop(0)
        self.sent[subchannel] += 1
        self.drained[subchannel].append((line, data))
        return line, data & ((1 << BEAT_BITS) - 1), data >> BEAT_BITS

    def drain_complete(self, subchannel, edge):
        if self.sent[subchannel] == 0:
            raise ModelError("completion before both beats were sent")
        self.sent[subchannel] -= 1
        entry = self.partitions[subchannel].complete(edge)
        self.pools[subchannel].release(entry.pool_line)
        return entry

    def phy_reset(self, channel):
        for s in (2 * channel, 2 * channel + 1):
            for entry in self.partitions[s].phy_reset(self.sent[s]):
                self.pools[s].release(entry.pool_line)
            self.phy_fifo[s] = []
            self.sent[s] = 0

    # -----------------------------------------------------------------
    # Scheduler sideband
    # -----------------------------------------------------------------
    def notice(self, subchannel, bank, row, edge):
        return self.partitions[subchannel].notice(bank, row, edge)

    def rfm_done(self, subchannel, bank, edge):
        self.partitions[subchannel].rfm_done(bank, edge)

    def rfm_request(self, subchannel, edge):
        return self.partitions[subchannel].rfm_request(edge)

    # -----------------------------------------------------------------
    # Registers
    # -----------------------------------------------------------------
    def write_register(self, target, register, value, edge):
        if target == "top":
            return False
        return self.partitions[target].write_register(register, value, edge)

    def read_register(self, target, register):
        if target == "top":
            if register == REG_IDENT:
                return IDENT_VALUE
            if register == REG_FREE_LINES:
                return sum(len(self.pools[s].allocatable()) << (7 * s) for s in range(SUBCHANNELS))
            return None
        return self.partitions[target].read_register(register)
