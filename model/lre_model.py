TRIM = 1
TRIM_RETX = 2
LANDED = 3
PULL = 4
ACK = 5

CONNECTIONS = 512
BITMAP_BANKS = 8
WINDOW = 16 * BITMAP_BANKS
QUEUE_ENTRIES = 512
REPLAY_SETS = 256
REPLAY_WAYS = 4
PSN_MASK = 0xFFFFFF

ID_VALUE = 0x4C524501

# REGISTER MAP
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_DEFAULT_LIMIT = 0x00C
REG_IND_ADDR = 0x010
REG_IND_DATA_LO = 0x014
REG_IND_DATA_HI = 0x018
REG_IND_CMD = 0x01C

TARGET_BITMAP = 0
TARGET_PACER = 1
TARGET_REPLAY = 2

COUNTER_BASE = 0x100
COUNTER_NAMES = [
    "rx0_trim", "rx0_trim_retx", "rx0_landed", "rx0_pull", "rx0_ack",
    "rx1_trim", "rx1_trim_retx", "rx1_landed", "rx1_pull", "rx1_ack",
    "rx0_parity", "rx1_parity",
    "rx0_format", "rx1_format",
    "rx0_fifo_drops", "rx1_fifo_drops",
    "duplicates",
    "stale_landings",
    "pulls_dropped",
    "pulls_released",
    "pulls_deferred",
    "descriptors_written",
    "pulls_served",
    "stale_pulls",
    "stale_acks",
    "desc_ready_low_cycles",
    "descriptors_waiting",
    "relocations",
    "merge_stalls",
]
COUNTER_ADDR = {name: COUNTER_BASE + 4 * index for index, name in enumerate(COUNTER_NAMES)}

# Counters that cycle timing decides rather than the records, so never compared
TIMED_COUNTERS = {"pulls_deferred", "desc_ready_low_cycles", "relocations", "merge_stalls"}


def parity(value):
    return bin(value).count("1") & 1


def make_record(conn, psn, kind, reserved=0, flip_parity=False):
    record = (conn & 0x1FF) << 31
    record |= (psn & PSN_MASK) << 7
    record |= (kind & 7) << 4
    record |= (reserved & 7) << 1
    record |= parity(record)
    if flip_parity:
        record ^= 1
    return record


def split_record(record):
    conn = (record >> 31) & 0x1FF
    psn = (record >> 7) & PSN_MASK
    kind = (record >> 4) & 7
    reserved = (record >> 1) & 7
    return conn, psn, kind, reserved


def pull_payload(conn, psn, retrim):
    return ((conn & 0x1FF) << 55) | ((psn & PSN_MASK) << 31) | ((retrim & 1) << 30)


def make_descriptor(conn, psn, rest):
    mask = (1 << 95) - 1
    return ((conn & 0x1FF) << 119) | ((psn & PSN_MASK) << 95) | (rest & mask)


def descriptor_key(desc):
    return (desc >> 119) & 0x1FF, (desc >> 95) & PSN_MASK


def reverse_bits(value, width):
    result = 0
    for bit in range(width):
        if value >> bit & 1:
            result |= 1 << (width - 1 - bit)
    return result


def swap_nibbles(value):
    return ((value << 4) | (value >> 4)) & 0xFF


def reverse_nibbles(value):
    return reverse_bits(value & 0xF, 4) | reverse_bits(value >> 4, 4) << 4


# Offset of each replay bank from connection bits 7 to 0, and the value added
# by XOR when connection bit 8 is 1
REPLAY_OFFSETS = (
    (lambda x: reverse_bits(x, 8), 0x5A),
    (lambda x: swap_nibbles(x) ^ (swap_nibbles(x) << 3), 0xC3),
    (lambda x: reverse_nibbles(x) ^ (reverse_nibbles(x) << 2), 0x96),
    (lambda x: x ^ (x << 1) ^ (x << 5), 0x3C),
)


def replay_offsets(conn):
    offsets = []
    for function, constant in REPLAY_OFFSETS:
        offset = function(conn & 0xFF) & 0xFF
        if conn >> 8 & 1:
            offset ^= constant
        offsets.append(offset)
    return offsets


def replay_sets(conn, psn):
    """Candidate set of a descriptor in each replay bank."""
    return [((psn & 0xFF) + offset) & 0xFF for offset in replay_offsets(conn)]


def psn_for_set(conn, bank, place, high=0):
    """A PSN whose set in the given bank is place, with bits 23 to 8 from high."""
    return (high << 8 | ((place - replay_offsets(conn)[bank]) & 0xFF)) & PSN_MASK


class PacerWord:
    COUNT_BITS = 11

    def __init__(self, limit):
        self.unanswered = 0
        self.limit = limit
        self.released = 0
        self.deferred = 0
        self.returned = 0
        self.deferred_known = True

    @staticmethod
    def compose(unanswered, limit, released=0, deferred=0, returned=0):
        value = unanswered & 0x7FF
        value |= (limit & 0xFF) << 11
        value |= (released & 0x1FFF) << 19
        value |= (deferred & 0xFFFF) << 32
        value |= (returned & 0xFFFF) << 48
        return value

    def pack(self):
        value = self.compose(self.unanswered, self.limit, self.released, self.deferred, self.returned)
        mask = (1 << 64) - 1
        if not self.deferred_known:
            mask &= ~(0xFFFF << 32)
        return value, mask

    @classmethod
    def signed_count(cls, value):
        count = value & ((1 << cls.COUNT_BITS) - 1)
        return count - (1 << cls.COUNT_BITS) if count >> (cls.COUNT_BITS - 1) else count

    def check_range(self):
        credit = self.limit - self.unanswered
        assert -(1 << self.COUNT_BITS - 1) <= credit < 1 << self.COUNT_BITS - 1, "pacer credit outside the bank's range"

    def unpack(self, value):
        self.unanswered = self.signed_count(value)
        self.limit = (value >> 11) & 0xFF
        self.check_range()
        self.released = (value >> 19) & 0x1FFF
        self.deferred = (value >> 32) & 0xFFFF
        self.returned = (value >> 48) & 0xFFFF
        self.deferred_known = True


class Engine:
    """One engine from core reset on, taking records one at a time.

    Pulls wait in the queue only while their connection has as many pulls
    unanswered as its limit, and every other pull is released at once, in
    queue order.
    """

    def __init__(self):
        self.replay_clear()
        self.core_reset()

    # RESET AND INITIALIZATION
    def core_reset(self):
        self.control = 0x3
        self.default_limit = 0x10
        self.ind_addr = 0
        self.ind_data = 0
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.counter_known = {name: True for name in COUNTER_NAMES}
        self.ind_data_mask = (1 << 64) - 1
        self.replay_clear()
        self.sweep()

    def sweep(self):
        self.queue = []
        self.bitmap = set()
        self.pacer = [PacerWord(self.default_limit) for _ in range(CONNECTIONS)]

    def clear_counters(self):
        for name in COUNTER_NAMES:
            self.counters[name] = 0
            self.counter_known[name] = True

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def mark_unknown(self, name):
        self.counter_known[name] = False

    # RECEIVE SIDE
    def record(self, lane, record):
        """Apply one inbound record; returns the outbound items it causes."""
        if not (self.control >> lane) & 1:
            return []
        if parity(record):
            self.count(f"rx{lane}_parity")
            return []
        conn, psn, kind, reserved = split_record(record)
        if kind not in (TRIM, TRIM_RETX, LANDED, PULL, ACK) or reserved:
            self.count(f"rx{lane}_format")
            return []
        names = {TRIM: "trim", TRIM_RETX: "trim_retx", LANDED: "landed", PULL: "pull", ACK: "ack"}
        self.count(f"rx{lane}_{names[kind]}")
        if kind == PULL:
            return self.replay_pull(conn, psn)
        if kind == ACK:
            self.replay_ack(conn, psn)
            return []
        return self.bitmap_update(conn, psn, kind)

    def bitmap_update(self, conn, psn, kind):
        hole = (conn, psn % WINDOW)
        is_set = hole in self.bitmap
        full = len(self.queue) >= QUEUE_ENTRIES
        if kind == TRIM:
            if is_set:
                self.count("duplicates")
                return []
            if full:
                self.count("pulls_dropped")
                return []
            self.bitmap.add(hole)
            self.queue.append((conn, psn, 0))
        elif kind == TRIM_RETX:
            # A retransmission of a hole that is no longer marked answers nothing
            if not is_set:
                self.count("stale_landings")
                return []
            self.credit_return(conn)
            if full:
                self.bitmap.discard(hole)
                self.count("pulls_dropped")
                return self.pace()
            self.queue.append((conn, psn, 1))
        else:
            if not is_set:
                self.count("stale_landings")
                return []
            self.bitmap.discard(hole)
            self.credit_return(conn)
        return self.pace()

    # A return is not clipped at zero. One that arrives while the pull of its
    # hole still waits in the queue takes the count below the pulls out, and
    # that pull brings it back when it is released.
    def credit_return(self, conn):
        word = self.pacer[conn]
        word.unanswered -= 1
        word.check_range()
        word.returned = (word.returned + 1) & 0xFFFF

    def pace(self):
        """Release every queued pull whose connection is below its limit, in queue order."""
        released = []
        waiting = []
        for conn, psn, retrim in self.queue:
            word = self.pacer[conn]
            if word.unanswered < word.limit:
                word.unanswered += 1
                word.released = (word.released + 1) & 0x1FFF
                self.count("pulls_released")
                released.append(("pull", pull_payload(conn, psn, retrim)))
            else:
                word.deferred_known = False
                self.mark_unknown("pulls_deferred")
                waiting.append((conn, psn, retrim))
        self.queue = waiting
        return released

    # SEND SIDE
    # Descriptors take places by the write rule of the specification: the
    # first free candidate in bank order, else one relocation step, else a wait
    # in the input buffer until an entry is freed. When a moving occupant has
    # more than one free place, the specification leaves its choice open, and
    # from then on the places are no longer exact.
    def replay_clear(self):
        self.replay = {}
        self.places = [[None] * REPLAY_SETS for _ in range(REPLAY_WAYS)]
        self.where = {}
        self.waiting = []
        self.places_exact = True

    def put(self, key, bank, place):
        self.places[bank][place] = key
        self.where[key] = (bank, place)

    def take(self, key):
        bank, place = self.where.pop(key)
        self.places[bank][place] = None

    def place(self, key):
        sets = replay_sets(*key)
        for bank in range(REPLAY_WAYS):
            if self.places[bank][sets[bank]] is None:
                self.put(key, bank, sets[bank])
                return True
        for bank in range(REPLAY_WAYS):
            occupant = self.places[bank][sets[bank]]
            occupant_sets = replay_sets(*occupant)
            free = [other for other in range(REPLAY_WAYS)
                    if other != bank and self.places[other][occupant_sets[other]] is None]
            if free:
                if len(free) > 1:
                    self.places_exact = False
                    self.mark_unknown("descriptors_waiting")
                self.take(occupant)
                self.put(occupant, free[0], occupant_sets[free[0]])
                self.put(key, bank, sets[bank])
                self.count("relocations")
                return True
        return False

    def free(self, key):
        self.take(key)
        for waiting in list(self.waiting):
            if self.place(waiting):
                self.waiting.remove(waiting)
        if not self.where and not self.waiting:
            self.places_exact = True

    def descriptor(self, desc):
        key = descriptor_key(desc)
        assert key not in self.replay, "descriptor key already held"
        self.replay[key] = desc
        self.count("descriptors_written")
        self.mark_unknown("desc_ready_low_cycles")
        if not self.place(key):
            self.waiting.append(key)
            self.count("descriptors_waiting")

    def replay_pull(self, conn, psn):
        desc = self.replay.get((conn, psn))
        if desc is None:
            self.count("stale_pulls")
            return []
        self.count("pulls_served")
        return [("desc", desc)]

    def replay_ack(self, conn, psn):
        key = (conn, psn)
        if key not in self.replay:
            self.count("stale_acks")
            return
        del self.replay[key]
        if key in self.where:
            self.free(key)
        else:
            self.waiting.remove(key)

    def replay_entry(self, bank, place):
        """Tag word of one replay entry and the mask of what is known of it."""
        key = self.places[bank][place]
        mask = (1 << 64) - 1 if self.places_exact else 0
        if key is None:
            # A free entry's tag bits are left from its last descriptor
            return 0, mask & 1 << 63
        return 1 << 63 | key[0] << 24 | key[1], mask

    # REGISTERS
    def status(self):
        value = 0x1
        if len(self.waiting) < 2:
            value |= 0x2
        if not self.queue:
            value |= 0x4
        return value, 0xF

    def read(self, addr):
        """Returns (value, mask) of a 32-bit register read."""
        if addr == REG_ID:
            return ID_VALUE, 0xFFFFFFFF
        if addr == REG_CONTROL:
            return self.control, 0xFFFFFFFF
        if addr == REG_STATUS:
            return self.status()
        if addr == REG_DEFAULT_LIMIT:
            return self.default_limit, 0xFFFFFFFF
        if addr == REG_IND_ADDR:
            return self.ind_addr, 0xFFFFFFFF
        if addr == REG_IND_DATA_LO:
            return self.ind_data & 0xFFFFFFFF, 0xFFFFFFFF
        if addr == REG_IND_DATA_HI:
            return self.ind_data >> 32, 0xFFFFFFFF
        if addr == REG_IND_CMD:
            return 0, 0xFFFFFFFF
        if COUNTER_BASE <= addr < COUNTER_BASE + 4 * len(COUNTER_NAMES) and addr % 4 == 0:
            name = COUNTER_NAMES[(addr - COUNTER_BASE) // 4]
            if name in TIMED_COUNTERS or not self.counter_known[name]:
                return self.counters[name], 0
            return self.counters[name], 0xFFFFFFFF
        return 0, 0xFFFFFFFF

    def write(self, addr, data, strb=0xF):
        bytemask = 0
        for lane in range(4):
            if strb >> lane & 1:
                bytemask |= 0xFF << (8 * lane)

        def merge(old):
            return (old & ~bytemask) | (data & bytemask)

        if addr == REG_CONTROL:
            self.control = merge(self.control) & 0x3
            if bytemask & 0xFF and data & 0x10:
                self.sweep()
            if bytemask & 0xFF00 and data & 0x100:
                self.clear_counters()
        elif addr == REG_DEFAULT_LIMIT:
            self.default_limit = merge(self.default_limit) & 0xFF
        elif addr == REG_IND_ADDR:
            self.ind_addr = merge(self.ind_addr) & 0x30FFF
        elif addr == REG_IND_DATA_LO:
            low = merge(self.ind_data & 0xFFFFFFFF)
            self.ind_data = (self.ind_data & ~0xFFFFFFFF) | low
        elif addr == REG_IND_DATA_HI:
            high = merge(self.ind_data >> 32)
            self.ind_data = (self.ind_data & 0xFFFFFFFF) | (high << 32)
        elif addr == REG_IND_CMD:
            if bytemask & 0xFF and data & 0x4:
                return self.adjust()
            if bytemask & 0xFF and data & 0x3:
                return self.indirect(write=bool(data & 0x2))
        return []

    def indirect(self, write):
        """Indirect access; returns outbound items that a credit write releases."""
        target = (self.ind_addr >> 16) & 0x3
        address = self.ind_addr & 0xFFF
        self.ind_data_mask = (1 << 64) - 1
        if target == TARGET_BITMAP:
            bank = (address >> 7) & 0x7
            word = address & 0x7F
            if write:
                self.bitmap_write(bank, word, self.ind_data)
            else:
                self.ind_data = self.bitmap_read(bank, word)
        elif target == TARGET_PACER:
            conn = address & 0x1FF
            if write:
                self.pacer[conn].unpack(self.ind_data)
                return self.pace()
            self.ind_data, self.ind_data_mask = self.pacer[conn].pack()
        elif target == TARGET_REPLAY:
            bank = (address >> 8) & 0x3
            place = address & 0xFF
            key = self.places[bank][place]
            if write:
                # A free names a descriptor by connection and PSN and frees it wherever the ring holds it
                named = ((self.ind_data >> 24) & 0x1FF, self.ind_data & PSN_MASK)
                if named in self.replay and named in self.where:
                    del self.replay[named]
                    self.free(named)
            else:
                self.ind_data, self.ind_data_mask = self.replay_entry(bank, place)
        elif not write:
            self.ind_data = 0
        return []

    def adjust(self):
        """Adjust: a pacer word's limit is replaced and its count moved by a signed change, or one bitmap bit written."""
        target = (self.ind_addr >> 16) & 0x3
        if target == TARGET_BITMAP:
            bank = (self.ind_addr >> 7) & 0x7
            bit = self.ind_data & 0x3F
            hole = (4 * (self.ind_addr & 0x7F) + bit // 16, 16 * bank + bit % 16)
            if self.ind_data >> 6 & 1:
                self.bitmap.add(hole)
            else:
                self.bitmap.discard(hole)
            return []
        if target != TARGET_PACER:
            return []
        word = self.pacer[self.ind_addr & 0x1FF]
        word.unanswered += PacerWord.signed_count(self.ind_data)
        word.limit = (self.ind_data >> 11) & 0xFF
        word.check_range()
        return self.pace()

    def bitmap_read(self, bank, word):
        value = 0
        for slot in range(4):
            conn = 4 * word + slot
            for bit in range(16):
                if (conn, 16 * bank + bit) in self.bitmap:
                    value |= 1 << (16 * slot + bit)
        return value

    def bitmap_write(self, bank, word, value):
        for slot in range(4):
            conn = 4 * word + slot
            for bit in range(16):
                hole = (conn, 16 * bank + bit)
                if value >> (16 * slot + bit) & 1:
                    self.bitmap.add(hole)
                else:
                    self.bitmap.discard(hole)
