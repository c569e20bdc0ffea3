import copy

NUM_QP = 16
CID_BITS = 6           # 10 - log2(NUM_QP)
SLOTS = 1024
SETS = 256
WAYS = 4
READ_POOL = 64
READS_PER_PAIR = 16

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
HALF_PSN = 1 << 23

# DESCRIPTOR KINDS AND OPCODES
KIND_PACKET = 0
KIND_CONFIG = 1
KIND_READBACK = 2

SEND_ONLY = 0x04
WRITE_FIRST = 0x06
WRITE_MIDDLE = 0x07
WRITE_LAST = 0x08
WRITE_ONLY = 0x0A
READ_REQUEST = 0x0C
READ_RESPONSE_FIRST = 0x0D
READ_RESPONSE_MIDDLE = 0x0E
READ_RESPONSE_LAST = 0x0F
READ_RESPONSE_ONLY = 0x10
READ_RESPONSES = (READ_RESPONSE_FIRST, READ_RESPONSE_MIDDLE, READ_RESPONSE_LAST, READ_RESPONSE_ONLY)
WRITES = (WRITE_FIRST, WRITE_MIDDLE, WRITE_LAST, WRITE_ONLY)

CAPSULE_COMMAND = 1
CAPSULE_RESPONSE = 2

REG_GLOBAL = 0x00
REG_PAIR = 0x01
REG_CLEAR = 0x02

# COUNTERS
DESCRIPTORS = 0x00
COMMANDS = 0x01
COMPLETIONS = 0x02
ATTRIBUTED = 0x03
RETRANSMITTED = 0x04
LATE = 0x05
UNATTRIBUTED = 0x06
UNINDEXED = 0x07
EVICTED = 0x08
READ_OVERFLOW = 0x09
UNTRACKED = 0x0A
PSN_GAP = 0x0B
UNMATCHED = 0x0C
RECORDS_DROPPED = 0x0D
OTHER = 0x0E
CONFIGURATION = 0x0F

# RECORD TYPES AND OUTCOMES
REC_COMMAND = 1
REC_COMPLETION = 2
REC_DATA = 3
REC_CONFIG = 4
REC_READBACK = 5
REC_OTHER = 6

COUNTED = 0
OUT_RETRANSMITTED = 1
OUT_LATE = 2
OUT_UNATTRIBUTED = 3
OUT_READ_OVERFLOW = 4

COMPLETED = 0
NO_COMMAND = 1
CID_MISMATCH = 2
COMPLETION_RETRANSMITTED = 3

EVICT_NONE = 0
EVICT_ALIAS = 1
EVICT_REUSE = 2

# MASK KINDS OF THE EXPECTED RECORD FILE
MASK_FULL = 0
MASK_WAY = 1            # command record way, any free way is correct
MASK_COUNTER_VALUE = 3  # records_dropped readback, bounded by the testbench

MTU_BYTES = (256, 512, 1024, 2048, 4096, 4096, 4096, 4096)


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def put(value, high, low):
    return (value & ((1 << (high - low + 1)) - 1)) << low


def interval_set(key):
    return (key ^ (key >> 8) ^ (key >> 16) ^ (key >> 24)) & 0xFF


def read_count(dma_length, mtu_code):
    mtu = MTU_BYTES[mtu_code]
    return max(1, (dma_length + mtu - 1) // mtu)


def psn_distance(psn, expected):
    return (psn - expected) & MASK24


class Record:
    def __init__(self, value, mask_kind=MASK_FULL):
        self.value = value
        self.mask_kind = mask_kind


class Pair:
    def __init__(self):
        self.valid = 0
        self.host_qpn = 0
        self.target_qpn = 0
        self.host_psn = 0
        self.target_psn = 0
        self.clear_state()

    def clear_state(self):
        self.message_open = False
        self.message_slot = None
        self.message_generation = 0
        self.message_bytes = 0
        self.message_retry = 0
        self.reads = []


class Read:
    def __init__(self, slot, generation, first_psn, count):
        self.slot = slot
        self.generation = generation
        self.first_psn = first_psn
        self.count = count
        self.next_psn = first_psn
        self.bytes = 0
        self.retry = 0


class Command:
    def __init__(self):
        self.valid = 0
        self.cid = 0
        self.nvme_opcode = 0
        self.expected = 0
        self.seen = 0
        self.timestamp = 0
        self.retry = 0
        self.set = 0
        self.way = 0
        self.indexed = 0
        self.generation = 0


class Interval:
    def __init__(self):
        self.valid = 0
        self.tag = 0
        self.address = 0
        self.length = 0
        self.slot = 0
        self.generation = 0


class RcaModel:
    """Transaction-level model of the block: one record per accepted descriptor, in accept order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.mtu_code = 4
        self.pairs = [Pair() for _ in range(NUM_QP)]
        self.commands = [Command() for _ in range(SLOTS)]
        self.intervals = [[Interval() for _ in range(WAYS)] for _ in range(SETS)]
        self.counters = [0] * 16
        self.multiple_hits = 0
        self.touched_sets = []
        self.changed_sets = []

    def count(self, index, amount=1):
        self.counters[index] = (self.counters[index] + amount) & MASK32

    def reads_outstanding(self):
        return sum(len(pair.reads) for pair in self.pairs)

    def snapshot_intervals(self):
        return copy.deepcopy(self.intervals)

    # PAIR MATCH
    def match(self, qpn):
        for index, pair in enumerate(self.pairs):
            if not pair.valid:
                continue
            if pair.target_qpn == qpn:
                return index, "to_target"
            if pair.host_qpn == qpn:
                return index, "to_host"
        return None, None

    # INTERVAL TABLE
    def lookup(self, pair, key, address, table):
        set_index = interval_set(key)
        self.touched_sets.append(set_index)
        hits = []
        for way in range(WAYS):
            entry = table[set_index][way]
            if not entry.valid or entry.tag != key >> 8 or entry.slot >> CID_BITS != pair:
                continue
            if entry.address <= address < entry.address + entry.length:
                hits.append(entry)
        if len(hits) > 1:
            self.multiple_hits += 1
        if hits:
            return hits[0].slot, hits[0].generation
        return None, 0

    def invalidate(self, slot):
        command = self.commands[slot]
        if not command.indexed:
            return
        entry = self.intervals[command.set][command.way]
        self.changed_sets.append(command.set)
        if entry.valid and entry.slot == slot and entry.generation == command.generation:
            entry.valid = 0

    # COMMAND TABLE POST
    def post(self, slot, generation, total, retry):
        command = self.commands[slot]
        if command.valid and command.generation == generation:
            command.seen = min(command.seen + total, MASK24)
            command.retry = min(command.retry + retry, 15)
            return True, command.seen
        self.count(LATE)
        return False, 0

    # RECORDS
    def common(self, record_type, timestamp, pair):
        return put(record_type, 127, 124) | put(timestamp, 123, 92) | put(pair, 91, 87)

    def data_record(self, desc, pair, outcome, slot=0, gap=0, seen=0):
        value = self.common(REC_DATA, field(desc, 179, 148), pair)
        value |= put(field(desc, 251, 244), 86, 79) | put(field(desc, 219, 196), 78, 55)
        value |= put(field(desc, 195, 180), 54, 39) | put(slot, 38, 29) | put(outcome, 28, 26)
        value |= put(gap, 25, 25) | put(seen, 24, 1)
        if outcome == COUNTED:
            self.count(ATTRIBUTED)
        elif outcome == OUT_UNATTRIBUTED:
            self.count(UNATTRIBUTED)
        return Record(value)

    def other_record(self, desc, pair=None):
        self.count(OTHER)
        kind = field(desc, 255, 252)
        if kind != KIND_PACKET:
            return Record(put(REC_OTHER, 127, 124) | put(kind, 29, 26))
        value = put(REC_OTHER, 127, 124) | put(field(desc, 179, 148), 123, 92)
        if pair is not None:
            value |= put(pair, 91, 87) | put(1, 86, 86)
        value |= put(field(desc, 251, 244), 85, 78) | put(field(desc, 243, 220), 77, 54)
        value |= put(field(desc, 219, 196), 53, 30)
        return Record(value)

    # DESCRIPTOR ENTRY
    def step(self, desc, lookup_view=None):
        self.touched_sets = []
        self.changed_sets = []
        self.count(DESCRIPTORS)
        kind = field(desc, 255, 252)
        if kind == KIND_CONFIG:
            return self.configure(desc)
        if kind == KIND_READBACK:
            return self.readback(field(desc, 251, 244))
        if kind != KIND_PACKET:
            return self.other_record(desc)
        return self.packet(desc, lookup_view if lookup_view is not None else self.intervals)

    def configure(self, desc):
        address = field(desc, 251, 244)
        data = field(desc, 243, 0)
        if address != REG_CLEAR:
            self.count(CONFIGURATION)
        if address == REG_GLOBAL:
            self.mtu_code = field(data, 2, 0)
        elif address == REG_PAIR and field(data, 4, 0) < NUM_QP:
            pair = self.pairs[field(data, 4, 0)]
            pair.valid = field(data, 5, 5)
            pair.host_qpn = field(data, 29, 6)
            pair.target_qpn = field(data, 53, 30)
            pair.host_psn = field(data, 77, 54)
            pair.target_psn = field(data, 101, 78)
            pair.clear_state()
        elif address == REG_CLEAR:
            self.counters = [0] * 16
        return Record(put(REC_CONFIG, 127, 124) | put(address, 123, 116) | put(data, 115, 0))

    def readback(self, index):
        value = put(REC_READBACK, 127, 124) | put(index, 123, 116)
        mask_kind = MASK_FULL
        if index < 16:
            value |= self.counters[index]
            if index == RECORDS_DROPPED:
                mask_kind = MASK_COUNTER_VALUE
        elif 0x80 <= index < 0x80 + NUM_QP:
            pair = self.pairs[index - 0x80]
            value |= put(pair.valid, 115, 115) | put(pair.host_qpn, 95, 72) | put(pair.target_qpn, 71, 48)
            value |= put(pair.host_psn, 47, 24) | put(pair.target_psn, 23, 0)
        return Record(value, mask_kind)

    def packet(self, desc, table):
        opcode = field(desc, 251, 244)
        capsule = field(desc, 147, 146)
        pair_index, direction = self.match(field(desc, 243, 220))
        if pair_index is None:
            self.count(UNTRACKED)
            return self.other_record(desc)

        if opcode == SEND_ONLY and capsule == CAPSULE_COMMAND and direction == "to_target":
            return self.command_capsule(desc, pair_index, table)
        if opcode == SEND_ONLY and capsule == CAPSULE_RESPONSE and direction == "to_host":
            return self.response_capsule(desc, pair_index)
        if opcode in WRITES + (READ_REQUEST,) and direction == "to_host":
            return self.target_request(desc, pair_index, table)
        if opcode in READ_RESPONSES and direction == "to_target":
            return self.read_response(desc, pair_index)
        return self.other_record(desc, pair_index)

    # PSN CHECK
    def sequence(self, pair, host_side, psn, advance):
        expected = pair.host_psn if host_side else pair.target_psn
        distance = psn_distance(psn, expected)
        if distance >= HALF_PSN:
            self.count(RETRANSMITTED)
            return "behind"
        following = (psn + advance) & MASK24
        if host_side:
            pair.host_psn = following
        else:
            pair.target_psn = following
        if distance:
            self.count(PSN_GAP)
            return "ahead"
        return "order"

    # CAPSULES
    def command_capsule(self, desc, pair_index, table):
        pair = self.pairs[pair_index]
        cid = field(desc, 137, 122)
        nvme_opcode = field(desc, 145, 138)
        sgl_address = field(desc, 121, 58)
        sgl_length = field(desc, 57, 34)
        key = field(desc, 33, 2)
        timestamp = field(desc, 179, 148)
        set_index = interval_set(key)

        value = self.common(REC_COMMAND, timestamp, pair_index)
        value |= put(cid, 86, 71) | put(nvme_opcode, 70, 63) | put(sgl_length, 62, 39)
        if self.sequence(pair, True, field(desc, 219, 196), 1) == "behind":
            return Record(value | put(1, 7, 7))

        slot = pair_index << CID_BITS | (cid & ((1 << CID_BITS) - 1))
        command = self.commands[slot]
        eviction = EVICT_NONE
        evicted_cid = 0
        if command.valid:
            eviction = EVICT_REUSE if command.cid == cid else EVICT_ALIAS
            evicted_cid = command.cid
            self.invalidate(slot)
            self.count(EVICTED)

        generation = (command.generation + 1) & 3
        self.touched_sets.append(set_index)
        self.changed_sets.append(set_index)
        way = None
        for candidate in range(WAYS):
            if not self.intervals[set_index][candidate].valid:
                way = candidate
                break

        command.valid = 1
        command.cid = cid
        command.nvme_opcode = nvme_opcode
        command.expected = sgl_length
        command.seen = 0
        command.timestamp = timestamp
        command.retry = 0
        command.set = set_index
        command.generation = generation
        self.count(COMMANDS)
        if way is None:
            command.indexed = 0
            command.way = 0
            self.count(UNINDEXED)
            mask_kind = MASK_FULL
        else:
            command.indexed = 1
            command.way = way
            entry = self.intervals[set_index][way]
            entry.valid = 1
            entry.tag = key >> 8
            entry.address = sgl_address
            entry.length = sgl_length
            entry.slot = slot
            entry.generation = generation
            mask_kind = MASK_WAY

        value |= put(set_index, 38, 31) | put(command.way, 30, 29) | put(command.indexed, 28, 28)
        value |= put(eviction, 27, 26) | put(evicted_cid, 25, 10) | put(generation, 9, 8)
        return Record(value, mask_kind)

    def response_capsule(self, desc, pair_index):
        pair = self.pairs[pair_index]
        cid = field(desc, 137, 122)
        value = put(REC_COMPLETION, 127, 124) | put(pair_index, 91, 87) | put(cid, 86, 71)
        if self.sequence(pair, False, field(desc, 219, 196), 1) == "behind":
            return Record(value | put(COMPLETION_RETRANSMITTED, 10, 9))
        pair.message_open = False

        slot = pair_index << CID_BITS | (cid & ((1 << CID_BITS) - 1))
        command = self.commands[slot]
        if not command.valid:
            self.count(UNMATCHED)
            return Record(value | put(NO_COMMAND, 10, 9))
        if command.cid != cid:
            self.count(UNMATCHED)
            return Record(value | put(CID_MISMATCH, 10, 9))

        self.invalidate(slot)
        command.valid = 0
        self.count(COMPLETIONS)
        latency = (field(desc, 179, 148) - command.timestamp) & MASK32
        value |= put(latency, 123, 92) | put(command.nvme_opcode, 70, 63) | put(command.seen, 62, 39)
        value |= put(command.expected, 38, 15) | put(command.retry, 14, 11) | put(COMPLETED, 10, 9)
        return Record(value)

    # TARGET REQUESTS: RDMA WRITE AND READ REQUEST
    def target_request(self, desc, pair_index, table):
        pair = self.pairs[pair_index]
        opcode = field(desc, 251, 244)
        psn = field(desc, 219, 196)
        length = field(desc, 195, 180)
        address = field(desc, 145, 82)
        key = field(desc, 81, 50)
        dma_length = field(desc, 49, 18)

        advance = read_count(dma_length, self.mtu_code) if opcode == READ_REQUEST else 1
        state = self.sequence(pair, False, psn, advance)
        if state == "behind":
            if opcode in WRITES and pair.message_open:
                pair.message_retry += 1
            return self.data_record(desc, pair_index, OUT_RETRANSMITTED)
        gap = 1 if state == "ahead" else 0

        # A gap means lost packets of the target's sequence, so the open message may already have ended.
        if gap or opcode == READ_REQUEST:
            pair.message_open = False

        if opcode == READ_REQUEST:
            slot, generation = self.lookup(pair_index, key, address, table)
            if len(pair.reads) >= READS_PER_PAIR or self.reads_outstanding() >= READ_POOL:
                # A refused read takes no entry, so its responses meet whichever read of the pair is oldest then.
                self.count(READ_OVERFLOW)
                return self.data_record(desc, pair_index, OUT_READ_OVERFLOW, gap=gap)
            pair.reads.append(Read(slot, generation, psn, advance))
            if slot is None:
                return self.data_record(desc, pair_index, OUT_UNATTRIBUTED, gap=gap)
            return self.data_record(desc, pair_index, COUNTED, slot=slot, gap=gap)

        if opcode in (WRITE_FIRST, WRITE_ONLY):
            slot, generation = self.lookup(pair_index, key, address, table)
            if opcode == WRITE_FIRST:
                pair.message_open = True
                pair.message_slot = slot
                pair.message_generation = generation
                pair.message_bytes = length
                pair.message_retry = 0
                if slot is None:
                    return self.data_record(desc, pair_index, OUT_UNATTRIBUTED, gap=gap)
                return self.data_record(desc, pair_index, COUNTED, slot=slot, gap=gap)
            if slot is None:
                return self.data_record(desc, pair_index, OUT_UNATTRIBUTED, gap=gap)
            return self.posted(desc, pair_index, slot, generation, length, 0, gap)

        if not pair.message_open or pair.message_slot is None:
            if opcode == WRITE_LAST:
                pair.message_open = False
            return self.data_record(desc, pair_index, OUT_UNATTRIBUTED, gap=gap)
        pair.message_bytes += length
        if opcode == WRITE_MIDDLE:
            return self.data_record(desc, pair_index, COUNTED, slot=pair.message_slot, gap=gap)
        pair.message_open = False
        return self.posted(desc, pair_index, pair.message_slot, pair.message_generation,
                           pair.message_bytes, pair.message_retry, gap)

    def posted(self, desc, pair_index, slot, generation, total, retry, gap):
        live, seen = self.post(slot, generation, total, retry)
        if live:
            return self.data_record(desc, pair_index, COUNTED, slot=slot, gap=gap, seen=seen)
        return self.data_record(desc, pair_index, OUT_LATE, slot=slot, gap=gap)

    # READ RESPONSES
    def read_response(self, desc, pair_index):
        pair = self.pairs[pair_index]
        opcode = field(desc, 251, 244)
        psn = field(desc, 219, 196)
        if not pair.reads:
            return self.data_record(desc, pair_index, OUT_UNATTRIBUTED)
        read = pair.reads[0]
        distance = psn_distance(psn, read.next_psn)
        if distance >= HALF_PSN:
            read.retry += 1
            self.count(RETRANSMITTED)
            return self.data_record(desc, pair_index, OUT_RETRANSMITTED)
        offset = psn_distance(psn, read.first_psn)
        if offset >= read.count:
            return self.data_record(desc, pair_index, OUT_UNATTRIBUTED)

        gap = 1 if distance else 0
        if gap:
            self.count(PSN_GAP)
        read.bytes += field(desc, 195, 180)
        read.next_psn = (psn + 1) & MASK24
        closing = opcode in (READ_RESPONSE_LAST, READ_RESPONSE_ONLY) or offset == read.count - 1
        if closing:
            pair.reads.pop(0)
        if read.slot is None:
            return self.data_record(desc, pair_index, OUT_UNATTRIBUTED, gap=gap)
        if not closing:
            return self.data_record(desc, pair_index, COUNTED, slot=read.slot, gap=gap)
        return self.posted(desc, pair_index, read.slot, read.generation, read.bytes, read.retry, gap)
