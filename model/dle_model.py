# ============================================================================
# dle_model.py : transaction-level reference model of Sitarel-DLE
# ============================================================================

MASK16         = (1 << 16) - 1
MASK32         = (1 << 32) - 1
MASK64         = (1 << 64) - 1
MASK128        = (1 << 128) - 1
TIME_MASK      = (1 << 24) - 1
KEY_EVENT_MASK = (1 << 46) - 1

# Geometry
LANES             = 4
SETS              = 256
WAYS              = 4
BUCKETS           = 1024
COUNTERS_PER_WORD = 16
COUNTER_MAX       = 0xFFFF
WORD_BYTES        = 32
STORED_BYTES      = 512

# Message and walk limits
NAME_START      = 12
LENGTH_MIN      = 13
HOP_LIMIT       = 128
NAME_LENGTH_MAX = 255
POSITION_STEP   = 9

# Result kinds
ANSWERED  = 0
TIMEOUT   = 1
UNTRACKED = 2
UNMATCHED = 3
MALFORMED = 4

# Response-code classes
RCLASS_NOERROR  = 0
RCLASS_NXDOMAIN = 1
RCLASS_SERVFAIL = 2
RCLASS_OTHER    = 3
RCODE_NXDOMAIN  = 3
RCODE_SERVFAIL  = 2

# Histogram counters of a word
LATENCY_BINS        = 12
COUNTER_NXDOMAIN    = 12
COUNTER_SERVFAIL    = 13
COUNTER_OTHER_ERROR = 14
COUNTER_TIMEOUT     = 15
ERROR_COUNTER = {
    RCLASS_NXDOMAIN: COUNTER_NXDOMAIN,
    RCLASS_SERVFAIL: COUNTER_SERVFAIL,
    RCLASS_OTHER:    COUNTER_OTHER_ERROR,
}

# Register addresses
ADDRESS_ID          = 0x000
ADDRESS_CTRL        = 0x004
ADDRESS_TIMEOUT     = 0x008
ADDRESS_BIN_SHIFT   = 0x00C
ADDRESS_SAMPLE      = 0x010
ADDRESS_STATUS      = 0x014
ADDRESS_SNAPSHOT    = 0x020
ADDRESS_COUNTERS    = 0x040
ADDRESS_HIST_SELECT = 0x100
ADDRESS_HIST_DATA   = 0x120
CORE_RANGE_FIRST    = 0x020
CORE_RANGE_LAST     = 0x13C
HIST_DATA_WORDS     = 8

# Register values
ID_VALUE          = 0x444C4541
TIMEOUT_RESET     = 5_000_000
TIMEOUT_FIELD     = (1 << 23) - 1
BIN_SHIFT_FIELD   = 0xF
SAMPLE_FIELD      = 0xFFFF
STATUS_CORE_READY = 0x1

# Counters in register order from 0x040
COUNTER_NAMES = (
    "MESSAGES",
    "QUERIES",
    "RESPONSES",
    "ANSWERED",
    "TIMEOUTS",
    "UNTRACKED",
    "UNMATCHED",
    "MALFORMED",
    "EVENTS_SENT",
    "EVENTS_DROPPED",
    "STALL_CYCLES",
    "DISCARDS",
)
ADDRESS_COUNTER_LAST = ADDRESS_COUNTERS + 4 * (len(COUNTER_NAMES) - 1)

RESULT_COUNTER = {
    ANSWERED: "ANSWERED",
    TIMEOUT: "TIMEOUTS",
    UNTRACKED: "UNTRACKED",
    UNMATCHED: "UNMATCHED",
    MALFORMED: "MALFORMED",
}

# Flow metadata fields of s_axis_tuser
TUSER_FIRST_BIT    = 288
TUSER_SRC_ADDR_LSB = 160
TUSER_DST_ADDR_LSB = 32
TUSER_SRC_PORT_LSB = 16


# ----------------------------------------------------------------------------
# Hash functions
# ----------------------------------------------------------------------------
def mix64(value):
    value &= MASK64
    value ^= value >> 33
    value ^= (value << 13) & MASK64
    value ^= value >> 7
    value ^= (value << 17) & MASK64
    value ^= value >> 29
    return value


def rotl64(value, amount):
    amount %= 64
    value &= MASK64
    if amount == 0:
        return value
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def lowercase(byte):
    if 0x41 <= byte <= 0x5A:
        return byte + 0x20
    return byte


def label_hash(label):
    accumulator = 0
    for position, byte in enumerate(label):
        accumulator ^= rotl64(lowercase(byte) << 56, POSITION_STEP * position)
    return mix64(accumulator ^ len(label))


def name_hashes(labels):
    name_hash = 0
    previous_hash = 0
    last_hash = 0
    for label in labels:
        current = label_hash(label)
        name_hash = mix64(rotl64(name_hash, 9) ^ current)
        previous_hash = last_hash
        last_hash = current
    bucket = mix64(previous_hash ^ rotl64(last_hash, 32)) & (BUCKETS - 1)
    return name_hash, bucket


def tuple_key(tuser):
    src_addr = (tuser >> TUSER_SRC_ADDR_LSB) & MASK128
    dst_addr = (tuser >> TUSER_DST_ADDR_LSB) & MASK128
    src_port = (tuser >> TUSER_SRC_PORT_LSB) & MASK16
    dst_port = tuser & MASK16
    source = (src_addr << 16) | src_port
    destination = (dst_addr << 16) | dst_port

    if source <= destination:
        low, high, direction = source, destination, 0
    else:
        low, high, direction = destination, source, 1
    canonical = (low << 144) | high

    folded = canonical >> 256
    for index in range(4):
        folded ^= (canonical >> (64 * index)) & MASK64
    key = mix64(folded)
    return key, key >> 62, direction


class Signature:
    def __init__(self, name_hash, key, txid):
        value = mix64(mix64(name_hash ^ key) ^ txid)
        self.value = value
        self.set_index = value & 0xFF
        self.tag_hash = (value >> 8) & 0x1FFF
        self.sample = (value >> 21) & 0xFF
        self.tag = (txid << 13) | self.tag_hash


def response_class(rcode):
    if rcode == 0:
        return RCLASS_NOERROR
    if rcode == RCODE_NXDOMAIN:
        return RCLASS_NXDOMAIN
    if rcode == RCODE_SERVFAIL:
        return RCLASS_SERVFAIL
    return RCLASS_OTHER


def latency_bin(latency, bin_shift):
    value = latency >> bin_shift
    if value == 0:
        return 0
    return min(LATENCY_BINS - 1, value.bit_length())


# ----------------------------------------------------------------------------
# Name walk
# ----------------------------------------------------------------------------
class WalkResult:
    def __init__(self, well_formed, reason, hops, labels):
        self.well_formed = well_formed
        self.reason = reason
        self.hops = hops
        self.labels = labels
        self.name_hash = 0
        self.bucket = 0
        if well_formed:
            self.name_hash, self.bucket = name_hashes(labels)


def word_end(offset):
    return offset - offset % WORD_BYTES + WORD_BYTES - 1


def pointer_target(stored, pointer_offset):
    return ((stored[pointer_offset] & 0x3F) << 8) | stored[pointer_offset + 1]


def walk_name(stored):
    stored_length = len(stored)
    offset = NAME_START
    name_length = 1
    hops = 0
    labels = []

    # A label or pointer left open at a word boundary
    label = None
    label_next = 0
    label_last = 0
    split_pointer = None

    def malformed(reason):
        return WalkResult(False, reason, hops, labels)

    while True:
        hops += 1
        if hops > HOP_LIMIT:
            return malformed("hop limit")

        # Continuation of a label, one word a hop
        if label is not None:
            last_here = min(label_last, word_end(label_next))
            label += stored[label_next:last_here + 1]
            if last_here == label_last:
                labels.append(bytes(label))
                label = None
                offset = label_last + 1
            else:
                label_next = last_here + 1
            continue

        # Second byte of a pointer in the next word
        if split_pointer is not None:
            target = pointer_target(stored, split_pointer)
            if not NAME_START <= target < split_pointer:
                return malformed("pointer target")
            offset = target
            split_pointer = None
            continue

        if offset >= stored_length:
            return malformed("bound")
        byte = stored[offset]

        if byte == 0:
            return WalkResult(True, "", hops, labels)

        label_type = byte >> 6
        if label_type in (1, 2):
            return malformed("reserved label type")

        if label_type == 3:
            if offset + 1 >= stored_length:
                return malformed("bound")
            if offset % WORD_BYTES == WORD_BYTES - 1:
                split_pointer = offset
                continue
            target = pointer_target(stored, offset)
            if not NAME_START <= target < offset:
                return malformed("pointer target")
            offset = target
            continue

        name_length += byte + 1
        if name_length > NAME_LENGTH_MAX:
            return malformed("name length")
        if offset + byte >= stored_length:
            return malformed("bound")
        label_last = offset + byte
        last_here = min(label_last, word_end(offset))
        label = bytearray(stored[offset + 1:last_here + 1])
        if last_here == label_last:
            labels.append(bytes(label))
            label = None
            offset = label_last + 1
        else:
            label_next = last_here + 1


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
def make_event(kind, lane, rclass, bucket, latency, txid, stamp, key):
    return ((kind << 124)
            | (lane << 122)
            | (rclass << 120)
            | (bucket << 110)
            | ((latency & TIME_MASK) << 86)
            | (txid << 70)
            | ((stamp & TIME_MASK) << 46)
            | (key & KEY_EVENT_MASK))


def event_fields(event):
    return {
        "kind":    (event >> 124) & 0x7,
        "lane":    (event >> 122) & 0x3,
        "rclass":  (event >> 120) & 0x3,
        "bucket":  (event >> 110) & 0x3FF,
        "latency": (event >> 86) & TIME_MASK,
        "txid":    (event >> 70) & MASK16,
        "stamp":   (event >> 46) & TIME_MASK,
        "key":     event & KEY_EVENT_MASK,
    }


class PendingEntry:
    def __init__(self, tag, stamp, bucket):
        self.tag = tag
        self.stamp = stamp
        self.bucket = bucket


class Message:
    def __init__(self, first_data, tuser, stamp):
        self.key, self.lane, self.direction = tuple_key(tuser)
        self.stamp = stamp
        header = first_data.to_bytes(WORD_BYTES, "little")
        self.txid = (header[0] << 8) | header[1]
        self.is_response = header[2] >> 7
        self.rcode = header[3] & 0xF
        self.qdcount = (header[4] << 8) | header[5]
        self.length = 0
        self.stored = bytearray()

    def add_beat(self, data, valid_bytes):
        self.length += valid_bytes
        room = STORED_BYTES - len(self.stored)
        if room > 0:
            beat = data.to_bytes(WORD_BYTES, "little")
            self.stored += beat[:min(valid_bytes, room)]


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class Model:
    def __init__(self):
        self.time = 0
        self.events = []
        self.core_ready = True
        self.apb_reset()
        self.core_reset()
        self.core_ready = True

    # Resets
    def apb_reset(self):
        self.timeout = TIMEOUT_RESET
        self.bin_shift = 0
        self.sample_mask = 0
        self.sample_value = 0
        self.snapshot = [0] * len(COUNTER_NAMES)
        self.window = 0

    def core_reset(self):
        self.core_ready = False
        self.message = None
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.tables = [[[None] * WAYS for _ in range(SETS)] for _ in range(LANES)]
        self.histogram = [[0] * COUNTERS_PER_WORD for _ in range(BUCKETS)]

    def core_release(self):
        self.core_ready = True

    # Time and scrubber
    def set_time(self, time_us):
        time_us &= TIME_MASK
        if time_us != self.time:
            self.time = time_us
            self.scrub()

    def expired(self, entry):
        return ((self.time - entry.stamp) & TIME_MASK) > self.timeout

    def scrub(self):
        for lane in range(LANES):
            for ways in self.tables[lane]:
                for way, entry in enumerate(ways):
                    if entry is not None and self.expired(entry):
                        self.report_timeout(lane, entry)
                        ways[way] = None

    # Stream input
    def beat(self, data, keep, last, tuser):
        if not self.core_ready:
            raise RuntimeError("beat offered while the core is not ready")
        first = (tuser >> TUSER_FIRST_BIT) & 1

        if self.message is None:
            if not first:
                self.count("DISCARDS")
                return
            self.message = Message(data, tuser & ((1 << TUSER_FIRST_BIT) - 1), self.time)
            self.count("MESSAGES")
            self.count("RESPONSES" if self.message.is_response else "QUERIES")

        self.message.add_beat(data, bin(keep).count("1"))
        if last:
            message = self.message
            self.message = None
            self.process(message)

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    # Lane
    def process(self, message):
        rclass = response_class(message.rcode) if message.is_response else RCLASS_NOERROR
        if message.length < LENGTH_MIN or message.qdcount == 0:
            walk = None
        else:
            walk = walk_name(bytes(message.stored))

        if walk is None or not walk.well_formed:
            self.result(MALFORMED, message.lane, rclass, 0, 0, message.txid,
                        message.stamp, message.key)
            return

        signature = Signature(walk.name_hash, message.key, message.txid)
        if ((signature.sample ^ self.sample_value) & self.sample_mask) != 0:
            return

        ways = self.tables[message.lane][signature.set_index]
        if message.is_response:
            self.table_response(message, signature, walk.bucket, rclass, ways)
        else:
            self.table_query(message, signature, walk.bucket, ways)

    def table_query(self, message, signature, bucket, ways):
        for entry in ways:
            if entry is not None and entry.tag == signature.tag:
                entry.stamp = message.stamp
                return

        for way, entry in enumerate(ways):
            if entry is None:
                ways[way] = PendingEntry(signature.tag, message.stamp, bucket)
                return

        for way, entry in enumerate(ways):
            if self.expired(entry):
                self.report_timeout(message.lane, entry)
                ways[way] = PendingEntry(signature.tag, message.stamp, bucket)
                return

        self.result(UNTRACKED, message.lane, RCLASS_NOERROR, bucket, 0, message.txid,
                    message.stamp, message.key)

    def table_response(self, message, signature, bucket, rclass, ways):
        for way, entry in enumerate(ways):
            if entry is None or entry.tag != signature.tag:
                continue
            ways[way] = None
            if self.expired(entry):
                self.report_timeout(message.lane, entry)
                break
            latency = (message.stamp - entry.stamp) & TIME_MASK
            self.result(ANSWERED, message.lane, rclass, entry.bucket, latency,
                        message.txid, entry.stamp, message.key)
            return

        self.result(UNMATCHED, message.lane, rclass, bucket, 0, message.txid,
                    message.stamp, message.key)

    def report_timeout(self, lane, entry):
        self.result(TIMEOUT, lane, RCLASS_NOERROR, entry.bucket, 0, entry.tag >> 13,
                    entry.stamp, 0)

    # Top: counters, histogram, events
    def result(self, kind, lane, rclass, bucket, latency, txid, stamp, key):
        self.count(RESULT_COUNTER[kind])
        if kind == ANSWERED:
            self.histogram_add(bucket, latency_bin(latency, self.bin_shift))
            if rclass != RCLASS_NOERROR:
                self.histogram_add(bucket, ERROR_COUNTER[rclass])
        elif kind == TIMEOUT:
            self.histogram_add(bucket, COUNTER_TIMEOUT)
        self.events.append(make_event(kind, lane, rclass, bucket, latency, txid, stamp, key))
        self.count("EVENTS_SENT")

    def histogram_add(self, bucket, counter):
        word = self.histogram[bucket]
        word[counter] = min(COUNTER_MAX, word[counter] + 1)

    def histogram_word(self, bucket):
        word = 0
        for index, value in enumerate(self.histogram[bucket]):
            word |= value << (16 * index)
        return word

    # APB registers
    def needs_core(self, address):
        return CORE_RANGE_FIRST <= address <= CORE_RANGE_LAST

    def listed(self, address):
        if address in (ADDRESS_ID, ADDRESS_CTRL, ADDRESS_TIMEOUT, ADDRESS_BIN_SHIFT,
                       ADDRESS_SAMPLE, ADDRESS_STATUS, ADDRESS_SNAPSHOT, ADDRESS_HIST_SELECT):
            return True
        if ADDRESS_COUNTERS <= address <= ADDRESS_COUNTER_LAST:
            return True
        return ADDRESS_HIST_DATA <= address < ADDRESS_HIST_DATA + 4 * HIST_DATA_WORDS

    def access_error(self, address):
        if not self.listed(address):
            return True
        return self.needs_core(address) and not self.core_ready

    def apb_write(self, address, value):
        address &= 0xFFC
        value &= MASK32
        if self.access_error(address):
            return True

        if address == ADDRESS_CTRL and value & 1:
            self.histogram = [[0] * COUNTERS_PER_WORD for _ in range(BUCKETS)]
        elif address == ADDRESS_TIMEOUT:
            self.timeout = value & TIMEOUT_FIELD
        elif address == ADDRESS_BIN_SHIFT:
            self.bin_shift = value & BIN_SHIFT_FIELD
        elif address == ADDRESS_SAMPLE:
            value &= SAMPLE_FIELD
            self.sample_mask = value & 0xFF
            self.sample_value = value >> 8
        elif address == ADDRESS_SNAPSHOT:
            self.snapshot = [self.counters[name] for name in COUNTER_NAMES]
        elif address == ADDRESS_HIST_SELECT:
            bucket = value & (BUCKETS - 1)
            self.window = self.histogram_word(bucket)
            self.histogram[bucket] = [0] * COUNTERS_PER_WORD
        return False

    def apb_read(self, address):
        address &= 0xFFC
        if self.access_error(address):
            return 0, True

        if address == ADDRESS_ID:
            value = ID_VALUE
        elif address == ADDRESS_TIMEOUT:
            value = self.timeout
        elif address == ADDRESS_BIN_SHIFT:
            value = self.bin_shift
        elif address == ADDRESS_SAMPLE:
            value = (self.sample_value << 8) | self.sample_mask
        elif address == ADDRESS_STATUS:
            value = STATUS_CORE_READY if self.core_ready else 0
        elif ADDRESS_COUNTERS <= address <= ADDRESS_COUNTER_LAST:
            value = self.snapshot[(address - ADDRESS_COUNTERS) // 4]
        elif ADDRESS_HIST_DATA <= address:
            index = (address - ADDRESS_HIST_DATA) // 4
            value = (self.window >> (32 * index)) & MASK32
        else:
            value = 0
        return value, False

    # Window read of one bucket, as the bench's HIST_READ does it
    def hist_read(self, bucket):
        self.apb_write(ADDRESS_HIST_SELECT, bucket)
        return [(self.window >> (16 * index)) & MASK16 for index in range(COUNTERS_PER_WORD)]
