#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : case files of the dle_top bench runs
# ============================================================================
import argparse
import pathlib
import random
import struct
import sys

import dle_model as dle

CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# Command codes
OP_BEAT       = 0x01
OP_WAIT       = 0x02
OP_APB_WRITE  = 0x03
OP_APB_READ   = 0x04
OP_APB_SYNC   = 0x05
OP_DRAIN      = 0x06
OP_CORE_RESET = 0x07
OP_APB_RESET  = 0x08
OP_MREADY     = 0x09
OP_HIST_READ  = 0x0A
OP_HIST_CHECK = 0x0B
OP_DROPS_OK   = 0x0C
OP_FIGURE_ON  = 0x0D
OP_FIGURE_OFF = 0x0E
OP_FORGET     = 0x0F
OP_WAIT_READY = 0x10
OP_END        = 0xFF

# Command line fields
FIELD_OP    = 632
FIELD_GAP   = 616
FIELD_TIME  = 592
FIELD_TUSER = 289
FIELD_TKEEP = 257
FIELD_TLAST = 256
GAP_MAX     = 0xFFFF

# Rules of the test plan
CYCLES_PER_MICROSECOND = 200
AGE_MARGIN             = 8
SCRUB_SETTLE_CYCLES    = 6000
SCRUB_SWEEP_CYCLES     = 2600
DRAIN_GAP              = 600
CORE_RESET_MINIMUM     = 64
APB_RESET_MINIMUM      = 8
APB_CYCLE              = 8

# Estimated costs in core cycles
APB_ACCESS_CYCLES   = 24
HIST_BUCKET_CYCLES  = 100
INIT_CYCLES         = 350
LANE_BACKLOG_CYCLES = 40
DRAIN_CYCLES        = 40

# Context placement: a lane gives a new message to the context with fewer
# messages in hand, context 0 on a tie
CONTEXTS         = 2
CONTEXT_IDLE_GAP = 64
FILLER_TXID      = 0xF111

# DNS fields
FLAGS_QUERY         = 0x0100
FLAGS_RESPONSE      = 0x8180
QTYPE_A             = 1
QCLASS_IN           = 1
ANSWER_TTL          = 300
POINTER_TO_QUESTION = b"\xc0\x0c"
RCODE_REFUSED       = 5

# Flow addresses
SERVER_PORT        = 53
IPV6_DOCUMENTATION = 0x20010DB8 << 96
SERVERS_IPV4       = ((192, 0, 2, 53), (198, 51, 100, 53), (203, 0, 113, 53))
SERVER_IPV6        = IPV6_DOCUMENTATION | 0x53

# Name sizes that keep a query over one beat and a response with its answer within two
EIGHT_HOP_NAME_MIN = 17
EIGHT_HOP_NAME_MAX = 32

LABEL_CHARACTERS = b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789-"


# ----------------------------------------------------------------------------
# DNS messages
# ----------------------------------------------------------------------------
def dns_header(txid, response=False, rcode=0, qdcount=1, ancount=0):
    flags = (FLAGS_RESPONSE | rcode) if response else FLAGS_QUERY
    return struct.pack(">HHHHHH", txid, flags, qdcount, ancount, 0, 0)


def encode_name(labels):
    encoded = b"".join(bytes([len(label)]) + label for label in labels)
    return encoded + b"\x00"


def question_tail():
    return struct.pack(">HH", QTYPE_A, QCLASS_IN)


def answer_record(address):
    return POINTER_TO_QUESTION + struct.pack(">HHIH", QTYPE_A, QCLASS_IN, ANSWER_TTL, 4) + address


def build_query(txid, name, qdcount=1):
    return dns_header(txid, qdcount=qdcount) + name + question_tail()


def build_response(txid, name, rcode=0, answers=1, qdcount=1, length=None):
    if rcode != 0:
        answers = 0
    message = dns_header(txid, True, rcode, qdcount, answers) + name + question_tail()
    for index in range(answers):
        message += answer_record(bytes([192, 0, 2, index & 0xFF]))
    if length is not None:
        message = message[:length] + bytes(max(0, length - len(message)))
    return message


def random_label(rng, length):
    return bytes(rng.choice(LABEL_CHARACTERS) for _ in range(length))


def swap_case(label, rng, share=0.5):
    swapped = bytearray(label)
    for index, byte in enumerate(swapped):
        if 0x41 <= byte <= 0x5A or 0x61 <= byte <= 0x7A:
            if rng.random() < share:
                swapped[index] = byte ^ 0x20
    return bytes(swapped)


def name_layout_fits(lengths):
    offset = dle.NAME_START
    for length in lengths:
        if offset // dle.WORD_BYTES != (offset + length) // dle.WORD_BYTES:
            return False
        offset += length + 1
    return True


def eight_hop_labels(rng):
    # Seven labels and the root, none across a word, query of two beats
    while True:
        lengths = [rng.randint(1, 6) for _ in range(7)]
        size = sum(length + 1 for length in lengths) + 1
        if EIGHT_HOP_NAME_MIN <= size <= EIGHT_HOP_NAME_MAX and name_layout_fits(lengths):
            return [random_label(rng, length) for length in lengths]


def short_labels(rng):
    # Two labels, a query of one beat
    return [random_label(rng, rng.randint(2, 4)), random_label(rng, rng.randint(2, 3))]


def walk_of(message):
    return dle.walk_name(message[:dle.STORED_BYTES])


def well_formed(message):
    if len(message) < dle.LENGTH_MIN or message[4:6] == b"\x00\x00":
        return False
    return walk_of(message).well_formed


# ----------------------------------------------------------------------------
# Flows
# ----------------------------------------------------------------------------
def ipv4_mapped(octets):
    value = 0xFFFF
    for octet in octets:
        value = (value << 8) | octet
    return value


class Flow:
    def __init__(self, client_address, client_port, server_address, server_port):
        self.client_address = client_address
        self.client_port = client_port
        self.server_address = server_address
        self.server_port = server_port
        self.key, self.lane, _ = dle.tuple_key(self.metadata(False))

    def metadata(self, response):
        if response:
            return ((self.server_address << dle.TUSER_SRC_ADDR_LSB)
                    | (self.client_address << dle.TUSER_DST_ADDR_LSB)
                    | (self.server_port << dle.TUSER_SRC_PORT_LSB)
                    | self.client_port)
        return ((self.client_address << dle.TUSER_SRC_ADDR_LSB)
                | (self.server_address << dle.TUSER_DST_ADDR_LSB)
                | (self.client_port << dle.TUSER_SRC_PORT_LSB)
                | self.server_port)


def random_flow(rng):
    client_port = rng.randint(1024, 65535)
    if rng.random() < 0.2:
        client = IPV6_DOCUMENTATION | rng.getrandbits(64)
        return Flow(client, client_port, SERVER_IPV6, SERVER_PORT)
    client = ipv4_mapped((10, rng.randrange(256), rng.randrange(256), rng.randint(1, 254)))
    return Flow(client, client_port, ipv4_mapped(rng.choice(SERVERS_IPV4)), SERVER_PORT)


def lane_flows(rng, per_lane):
    flows = [[] for _ in range(dle.LANES)]
    while min(len(group) for group in flows) < per_lane:
        flow = random_flow(rng)
        if len(flows[flow.lane]) < per_lane:
            flows[flow.lane].append(flow)
    return flows


# ----------------------------------------------------------------------------
# Transactions
# ----------------------------------------------------------------------------
class Transaction:
    def __init__(self, flow, labels, txid, name=None):
        self.flow = flow
        self.labels = labels
        self.txid = txid
        self.name = name if name is not None else encode_name(labels)
        self.name_hash, self.bucket = dle.name_hashes(labels)
        self.signature = dle.Signature(self.name_hash, flow.key, txid)

    def query(self):
        return build_query(self.txid, self.name)

    def response(self, rcode=0, rng=None):
        name = self.name
        if rng is not None:
            name = encode_name([swap_case(label, rng) for label in self.labels])
        return build_response(self.txid, name, rcode)


class TransactionSource:
    def __init__(self, rng):
        self.rng = rng
        self.used = set()

    def make(self, flow, labels, accept=None):
        while True:
            txid = self.rng.randrange(1 << 16)
            if (flow.key, txid) in self.used:
                continue
            transaction = Transaction(flow, labels, txid)
            if accept is None or accept(transaction.signature):
                self.used.add((flow.key, txid))
                return transaction


def in_set(set_index):
    return lambda signature: signature.set_index == set_index


def random_rcode(rng):
    draw = rng.random()
    if draw < 0.80:
        return 0
    if draw < 0.88:
        return dle.RCODE_NXDOMAIN
    if draw < 0.94:
        return dle.RCODE_SERVFAIL
    return RCODE_REFUSED


# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------
class Estimate:
    def __init__(self):
        self.stream = 0.0
        self.lanes = [0.0] * dle.LANES
        self.apb = 0.0
        self.reset_end = 0.0

    def beat(self, gap):
        self.stream += gap + 1

    def message(self, lane, hops):
        work = (2 * hops + 4) / 2
        self.lanes[lane] = max(self.lanes[lane], self.stream) + work
        self.stream = max(self.stream, self.lanes[lane] - LANE_BACKLOG_CYCLES)

    def apb_access(self, cycles):
        self.apb = max(self.apb, self.stream) + cycles

    def apb_sync(self):
        self.stream = max(self.stream, self.apb)

    def drain(self):
        self.stream = max([self.stream] + self.lanes) + DRAIN_CYCLES


class CheckedModel(dle.Model):
    # Refuses a case whose outcome would depend on timing inside the block:
    # a message that meets its entry within AGE_MARGIN before expiry, or a
    # retransmission that may reach its expired entry before the scrubber does
    def __init__(self, case):
        self.case = case
        self.scrubbed = {}
        super().__init__()

    def valid_entries(self):
        entries = set()
        for lane, table in enumerate(self.tables):
            for set_index, ways in enumerate(table):
                for entry in ways:
                    if entry is not None:
                        entries.add((lane, set_index, entry.tag))
        return entries

    def set_time(self, time_us):
        before = self.valid_entries()
        super().set_time(time_us)
        for removed in before - self.valid_entries():
            self.scrubbed[removed] = self.case.cycle_floor

    def core_reset(self):
        super().core_reset()
        self.scrubbed = {}

    def near_expiry(self, entry):
        age = (self.time - entry.stamp) & dle.TIME_MASK
        return self.timeout - AGE_MARGIN < age <= self.timeout

    def refuse(self, reason):
        raise ValueError(f"{self.case.name}: {reason} at time {self.time:#x}")

    def table_query(self, message, signature, bucket, ways):
        full = all(entry is not None for entry in ways)
        for entry in ways:
            if entry is not None and self.near_expiry(entry):
                if entry.tag == signature.tag or full:
                    self.refuse("query meets an entry near expiry")
        removed = self.scrubbed.get((message.lane, signature.set_index, signature.tag))
        if removed is not None and self.case.cycle_floor - removed < SCRUB_SWEEP_CYCLES:
            self.refuse("retransmission before the scrubber has swept")
        super().table_query(message, signature, bucket, ways)

    def table_response(self, message, signature, bucket, rclass, ways):
        for entry in ways:
            if entry is not None and entry.tag == signature.tag and self.near_expiry(entry):
                self.refuse("response meets its entry near expiry")
        super().table_response(message, signature, bucket, rclass, ways)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.source = TransactionSource(self.random)
        self.cycle_floor = 0
        self.model = CheckedModel(self)
        self.estimate = Estimate()
        self.lines = []
        self.time = 0
        self.cycles_since_time = 0
        self.quiet = True
        self.forget_line = 0
        self.messages = 0
        self.read_totals = [[0] * dle.COUNTERS_PER_WORD for _ in range(dle.BUCKETS)]
        self.histogram_checked = False
        self.drops_line = None
        self.figure = None
        self.figure_start = None

    # Commands
    def command(self, op, gap=0, data=0, tuser=0, tkeep=0, tlast=0):
        if not 0 <= gap <= GAP_MAX:
            raise ValueError(f"{self.name}: gap {gap} out of range")
        line = ((op << FIELD_OP)
                | (gap << FIELD_GAP)
                | (self.time << FIELD_TIME)
                | (tuser << FIELD_TUSER)
                | (tkeep << FIELD_TKEEP)
                | (tlast << FIELD_TLAST)
                | data)
        self.lines.append(line)
        self.cycles_since_time += gap
        self.cycle_floor += gap

    def set_time(self, time_us):
        if time_us < self.time or time_us > dle.TIME_MASK:
            raise ValueError(f"{self.name}: time {time_us} goes back or wraps")
        if self.model.message is not None:
            raise ValueError(f"{self.name}: time changes inside a message")
        step = time_us - self.time
        if step and not self.quiet and step * CYCLES_PER_MICROSECOND > self.cycles_since_time:
            raise ValueError(f"{self.name}: time step of {step} us after "
                             f"{self.cycles_since_time} cycles")
        if step:
            self.time = time_us
            self.cycles_since_time = 0
            self.model.set_time(time_us)

    def wait(self, cycles):
        while cycles > 0:
            chunk = min(cycles, GAP_MAX)
            self.command(OP_WAIT, gap=chunk)
            self.estimate.stream += chunk
            cycles -= chunk

    def advance(self, microseconds):
        for _ in range(microseconds):
            self.wait(CYCLES_PER_MICROSECOND)
            self.set_time(self.time + 1)

    def jump(self, time_us):
        if not self.quiet:
            raise ValueError(f"{self.name}: time jump without a drain")
        self.set_time(time_us)

    # Stream
    def send(self, message, metadata, gap=0, continuation_first=False):
        walk = walk_of(message) if len(message) >= dle.LENGTH_MIN else None
        hops = walk.hops if walk is not None else 1
        lane = dle.tuple_key(metadata)[1]
        offsets = range(0, len(message), dle.WORD_BYTES)
        for index, offset in enumerate(offsets):
            chunk = message[offset:offset + dle.WORD_BYTES]
            data = int.from_bytes(chunk, "little")
            keep = (1 << len(chunk)) - 1
            last = int(offset + dle.WORD_BYTES >= len(message))
            first = int(index == 0 or continuation_first)
            tuser = (first << dle.TUSER_FIRST_BIT) | metadata
            beat_gap = gap if index == 0 else 0
            self.beat(data, keep, last, tuser, beat_gap)
        self.messages += 1
        self.quiet = False
        self.estimate.message(lane, hops)
        return walk

    def beat(self, data, keep, last, tuser, gap=0):
        self.command(OP_BEAT, gap=gap, data=data, tuser=tuser, tkeep=keep, tlast=last)
        self.cycles_since_time += 1
        self.cycle_floor += 1
        self.estimate.beat(gap)
        self.model.beat(data, keep, last, tuser)

    def query(self, transaction, gap=0):
        self.send(transaction.query(), transaction.flow.metadata(False), gap)

    def place(self, flow, context, gap=0):
        # On an idle lane the next message takes context 0. For context 1 a
        # filler, malformed without a walk, goes ahead of it and takes the gap.
        if context == 0:
            return gap
        self.send(dns_header(FILLER_TXID, qdcount=0), flow.metadata(False), gap)
        return 0

    def response(self, transaction, rcode=0, gap=0, vary_case=False):
        message = transaction.response(rcode, self.random if vary_case else None)
        self.send(message, transaction.flow.metadata(True), gap)

    # APB
    def apb_write(self, address, value, error=None):
        model_error = self.model.apb_write(address, value)
        if error is None:
            error = model_error
        data = (int(error) << 64) | ((value & dle.MASK32) << 32) | address
        self.command(OP_APB_WRITE, data=data)
        self.estimate.apb_access(APB_ACCESS_CYCLES)

    def apb_read(self, address, mask=dle.MASK32, expected=None, error=None):
        value, model_error = self.model.apb_read(address)
        if expected is not None:
            value = expected
        if error is None:
            error = model_error
        if error:
            mask = 0
        data = (int(error) << 96) | (mask << 64) | ((value & mask) << 32) | address
        self.command(OP_APB_READ, data=data)
        self.estimate.apb_access(APB_ACCESS_CYCLES)

    def apb_sync(self, gap=0):
        self.command(OP_APB_SYNC, gap=gap)
        self.estimate.apb_sync()
        self.estimate.stream += gap

    def configure(self, timeout=None, bin_shift=None, sample=None, settle=300):
        if timeout is not None:
            self.apb_write(dle.ADDRESS_TIMEOUT, timeout)
        if bin_shift is not None:
            self.apb_write(dle.ADDRESS_BIN_SHIFT, bin_shift)
        if sample is not None:
            self.apb_write(dle.ADDRESS_SAMPLE, sample)
        self.apb_sync()
        self.wait(settle)

    # Events
    def expected_events(self):
        return len(self.model.events) - self.forget_line

    def drain(self, gap=DRAIN_GAP, count=None):
        if count is None:
            count = self.expected_events()
        self.command(OP_DRAIN, gap=gap, data=count)
        self.estimate.drain()
        self.estimate.stream += gap
        self.quiet = True

    def settle_scrubber(self, expiry_time):
        # Past every expiry, then three sweeps of the scrubber
        self.drain()
        self.jump(max(self.time, expiry_time))
        self.wait(SCRUB_SETTLE_CYCLES)
        self.drain()

    def forget(self):
        self.forget_line = len(self.model.events)
        self.command(OP_FORGET, data=self.forget_line)

    def drops_ok(self):
        self.drops_line = len(self.lines)
        self.command(OP_DROPS_OK)

    def mready(self, pattern):
        self.command(OP_MREADY, data=pattern)

    def figure_on(self):
        self.command(OP_FIGURE_ON)
        self.figure_start = (self.messages, self.estimate.stream)

    def figure_off(self):
        self.command(OP_FIGURE_OFF)
        messages = self.messages - self.figure_start[0]
        cycles = self.estimate.stream - self.figure_start[1]
        self.figure = (self.figure_start[0], self.messages, messages, cycles)

    # Resets
    def core_reset(self, offset=0, length=CORE_RESET_MINIMUM):
        self.command(OP_CORE_RESET, data=(offset << 16) | length)
        self.model.core_reset()
        self.estimate.reset_end = self.estimate.stream + offset + length

    def apb_reset(self, offset=0, length=APB_RESET_MINIMUM):
        self.command(OP_APB_RESET, data=(offset << 16) | length)
        self.model.apb_reset()

    def wait_ready(self, gap=0):
        self.command(OP_WAIT_READY, gap=gap)
        self.model.core_release()
        self.estimate.stream = max(self.estimate.stream, self.estimate.reset_end + INIT_CYCLES)
        self.estimate.stream += gap
        self.quiet = True

    # Checks
    def check_counters(self, drops=False):
        self.apb_write(dle.ADDRESS_SNAPSHOT, 1)
        for index, name in enumerate(dle.COUNTER_NAMES):
            mask = dle.MASK32
            if name == "STALL_CYCLES":
                mask = 0
            if drops and name in ("EVENTS_SENT", "EVENTS_DROPPED"):
                mask = 0
            self.apb_read(dle.ADDRESS_COUNTERS + 4 * index, mask)
        self.apb_sync()

    def hist_read(self, first, last):
        self.command(OP_HIST_READ, data=(last << 16) | first)
        for bucket in range(first, last + 1):
            counts = self.model.hist_read(bucket)
            totals = self.read_totals[bucket]
            for index, count in enumerate(counts):
                totals[index] += count
        self.estimate.apb_access(HIST_BUCKET_CYCLES * (last - first + 1))

    def touched_buckets(self):
        touched = set()
        for event in self.model.events:
            fields = dle.event_fields(event)
            if fields["kind"] in (dle.ANSWERED, dle.TIMEOUT):
                touched.add(fields["bucket"])
        return touched

    def check_histogram(self, untouched=3):
        if self.histogram_checked:
            raise ValueError(f"{self.name}: histogram checked twice")
        touched = self.touched_buckets()
        spare = [bucket for bucket in range(dle.BUCKETS) if bucket not in touched]
        chosen = touched | set(self.random.sample(spare, untouched))

        ranges = []
        for bucket in sorted(chosen):
            if ranges and bucket - ranges[-1][1] <= 2:
                ranges[-1][1] = bucket
            else:
                ranges.append([bucket, bucket])

        for first, last in ranges:
            self.hist_read(first, last)
        for first, last in ranges:
            self.command(OP_HIST_CHECK, data=(last << 16) | first)
        self.estimate.apb_sync()
        self.histogram_checked = True

    def end(self):
        self.command(OP_END)
        if self.drops_line is not None:
            self.lines[self.drops_line] |= self.expected_events()

    # Files
    def histogram_totals(self):
        lines = []
        for bucket in range(dle.BUCKETS):
            word = 0
            for index in range(dle.COUNTERS_PER_WORD):
                total = self.read_totals[bucket][index] + self.model.histogram[bucket][index]
                word |= total << (16 * index)
            lines.append(f"{word:064x}")
        return lines

    def files(self):
        files = {"stim.hex": "".join(f"{line:0160x}\n" for line in self.lines)}
        if self.model.events:
            files["events.hex"] = "".join(f"{event:032x}\n" for event in self.model.events)
        if self.histogram_checked:
            files["hist.hex"] = "".join(line + "\n" for line in self.histogram_totals())
        return files


# ----------------------------------------------------------------------------
# Directed cases in every lane and context
# ----------------------------------------------------------------------------
def every_lane_and_context(case, flows, build):
    # build(flow) gives the messages of one case as (message, response) pairs,
    # sent back to back to the flow's lane. The case runs in every lane, from
    # context 0 and again from context 1, each time on an idle lane.
    for context in range(CONTEXTS):
        for lane in range(dle.LANES):
            flow = case.random.choice(flows[lane])
            case.place(flow, context)
            for message, response in build(flow):
                case.send(message, flow.metadata(response))
        case.drain(gap=CONTEXT_IDLE_GAP)


# ----------------------------------------------------------------------------
# Run: workload
# ----------------------------------------------------------------------------
# The figure window of 11,600 messages spans about 30,000 cycles
WORKLOAD_SEED                     = 101
WORKLOAD_MESSAGES                 = 12000
WORKLOAD_NAMES                    = 48
WORKLOAD_FLOWS                    = 512
WORKLOAD_WARM_UP                  = 400
WORKLOAD_MESSAGES_PER_MICROSECOND = 100

# Response delays in messages of the whole stream: (share, shortest, longest).
# At 100 messages a microsecond they span 0.04 to 12 us.
WORKLOAD_DELAY_BANDS = ((0.4, 4, 80), (0.3, 80, 400), (0.3, 400, 1200))


def response_delay(rng):
    draw = rng.random()
    for share, shortest, longest in WORKLOAD_DELAY_BANDS:
        if draw < share:
            return rng.randint(shortest, longest)
        draw -= share
    # A draw left over by rounding of the shares takes the last band
    return rng.randint(shortest, longest)


def workload_stream(case, flows, names, pairs):
    # Queries on random flows and their responses after a spread of delays.
    # The flows are random five-tuples, so the steering hash spreads them over
    # the lanes as it spreads real traffic, runs to one lane included.
    rng = case.random
    stream = []
    waiting = []
    position = 0
    while len(stream) < 2 * pairs:
        due = [item for item in waiting if item[0] <= position]
        if due or len(stream) + len(waiting) >= 2 * pairs:
            item = min(due or waiting, key=lambda entry: entry[0])
            waiting.remove(item)
            stream.append(("response", item[1]))
        else:
            transaction = case.source.make(rng.choice(flows), rng.choice(names))
            waiting.append((position + response_delay(rng), transaction))
            stream.append(("query", transaction))
        position += 1
    return stream


def run_workload():
    case = Case("workload", WORKLOAD_SEED)
    rng = case.random
    case.set_time(0x001000)
    case.wait_ready()

    names = [eight_hop_labels(rng) for _ in range(WORKLOAD_NAMES)]
    flows = [random_flow(rng) for _ in range(WORKLOAD_FLOWS)]
    stream = workload_stream(case, flows, names, WORKLOAD_MESSAGES // 2)

    for index, (kind, transaction) in enumerate(stream):
        if index == WORKLOAD_WARM_UP:
            case.figure_on()
        if index and index % WORKLOAD_MESSAGES_PER_MICROSECOND == 0:
            case.set_time(case.time + 1)
        if kind == "query":
            walk = walk_of(transaction.query())
            assert walk.well_formed and walk.hops == 8
            case.query(transaction)
        else:
            case.response(transaction, random_rcode(rng), vary_case=rng.random() < 0.3)
    case.figure_off()

    case.drain()
    case.check_counters()
    case.check_histogram()
    case.end()
    return case


# ----------------------------------------------------------------------------
# Run: pointers
# ----------------------------------------------------------------------------
def layout(*parts):
    return b"".join(bytes(part) if isinstance(part, list) else part for part in parts)


def embedded_label(content):
    return bytes([len(content)]) + content


def ones_labels(count, first=b"a"):
    return [first] + [bytes([0x61 + index % 26]) for index in range(1, count)]


def long_hop_layouts(final_hops):
    # Name of one-byte labels, a two-byte label holding a pointer, and a pointer
    # back to it; 128 hops are well formed and 129 hit the hop limit
    labels = [b"\x00"] + [bytes([0x61 + index % 26]) for index in range(1, 125)]
    body = b"".join(embedded_label(label) for label in labels)
    inner_pointer = dle.NAME_START + len(body) + 1
    body += embedded_label(b"\xc0" + bytes([dle.NAME_START + 1]))
    if final_hops == 128:
        target = dle.NAME_START + 1
    else:
        target = inner_pointer
    body += bytes([0xC0 | (target >> 8), target & 0xFF])
    return body


POINTER_FLOWS_PER_LANE = 8
SPLIT_POINTER_OFFSET   = 223
POINTER_WORD           = 6
POINTER_TARGETS        = (0x55, 0xAA)
LONG_RESPONSE_ANSWERS  = 40
LONG_RESPONSE_LENGTHS  = (511, 512, 513, 700, 1024)


def pointer_cases():
    # Well-formed layouts: (query name, response name, expected hops of the response)
    crossing_content = b"x" + embedded_label(b"example") + embedded_label(b"com") + b"\x00"
    split_content = embedded_label(b"abc") + b"\x00" + b"padding-pad."
    chain_content = embedded_label(b"com") + b"\x00" + b"\xc0\x0d" + b"\x00"
    chain3_content = embedded_label(b"net") + b"\x00" + b"\xc0\x0d" + b"\xc0\x12" + b"\x00"
    long_labels = [b"L" * 63, b"m" * 63, b"N" * 63, b"o" * 61]
    wide = [b"W" * 18, b"abcd", b"net"]
    back_content = b"y" * 10 + embedded_label(b"e" * 12) + b"\x00"
    _, split_pointer, split_labels = split_pointer_names(dle.NAME_LENGTH_MAX)

    well_formed = [
        ("legal pointer",
         encode_name([embedded_label(b"foo") + b"\x00", b"foo"]),
         layout(embedded_label(embedded_label(b"foo") + b"\x00"), b"\xc0\x0d"), 4),
        ("chain of two pointers",
         encode_name([chain_content, b"com"]),
         layout(embedded_label(chain_content), b"\xc0\x12"), 5),
        ("chain of three pointers",
         encode_name([chain3_content, b"net"]),
         layout(embedded_label(chain3_content), b"\xc0\x14"), 6),
        ("pointer split across a word",
         encode_name([split_content + b"x", b"abc"]),
         layout(embedded_label(split_content + b"x"), b"\xc0\x0d"), 5),
        ("label across a word, plain against pointer",
         encode_name([crossing_content, b"EXAMPLE", b"COM"]),
         layout(embedded_label(crossing_content), b"\xc0\x0e"), 5),
        ("label across a word, pointer against plain",
         layout(embedded_label(crossing_content), b"\xc0\x0e"),
         encode_name([crossing_content, b"Example", b"Com"]), 5),
        ("length byte at the end of a word",
         encode_name(wide),
         encode_name([label.lower() for label in wide]), 5),
        ("labels of 63 bytes, name of 255",
         encode_name(long_labels),
         encode_name([label.swapcase() for label in long_labels]), 13),
        ("127 labels of one byte, 128 hops",
         encode_name(ones_labels(127)),
         encode_name(ones_labels(127, b"A")), 128),
        ("128 hops through two pointers",
         encode_name([b"\x00"] + [bytes([0x61 + index % 26]) for index in range(1, 125)]
                     + [b"\xc0\x0d"]),
         long_hop_layouts(128), 128),
        ("root name", b"\x00", b"\x00", 1),
        ("case folding at the letter edges",
         encode_name([b"@AZ[", b"`az{", b"edge"]),
         encode_name([b"@az[", b"`AZ{", b"EDGE"]), 4),
        ("pointer back to a label across a word",
         encode_name([back_content, b"e" * 12]),
         layout(embedded_label(back_content), b"\xc0\x17"), 6),
        ("name of 255 through a split pointer",
         encode_name(split_labels), split_pointer, 16),
    ]
    return well_formed + pointer_position_cases()


def pointer_position_cases():
    # An inline pointer at every byte of a word, the split one at byte 31,
    # with low target bytes that set every bit once and clear it once. The
    # labels before the pointer hold the target name, one label.
    cases = []
    first = POINTER_WORD * dle.WORD_BYTES
    for position in range(first, first + dle.WORD_BYTES):
        for target in POINTER_TARGETS:
            name = pointer_position_name(position, target)
            labels = dle.walk_name(build_query(0, name)).labels
            pointer_hops = 2 if position % dle.WORD_BYTES == dle.WORD_BYTES - 1 else 1
            cases.append((f"pointer at byte {position % dle.WORD_BYTES} to {target:#x}",
                          encode_name(labels), name,
                          label_hops(name, position) + pointer_hops + 2))
    return cases


def pointer_position_name(position, target):
    # Labels of up to 63 bytes from offset 12 to the pointer; none of length 0
    sizes = []
    remaining = position - dle.NAME_START
    while remaining > 0:
        sizes.append(min(64, remaining))
        remaining -= sizes[-1]
    if sizes[-1] == 1:
        sizes[-2] -= 1
        sizes[-1] += 1

    region = bytearray(b"p" * (position - dle.NAME_START))
    target_name = embedded_label(b"foo") + b"\x00"
    region[target - dle.NAME_START:target - dle.NAME_START + len(target_name)] = target_name
    offset = 0
    for size in sizes:
        assert not target - dle.NAME_START <= offset < target - dle.NAME_START + len(target_name)
        region[offset] = size - 1
        offset += size
    return bytes(region) + bytes([0xC0 | (target >> 8), target & 0xFF])


def label_hops(name, end):
    # Hops of the labels from offset 12 up to the offset end: one per word touched
    hops = 0
    offset = dle.NAME_START
    while offset < end:
        length = name[offset - dle.NAME_START]
        hops += 1 + (offset + length) // dle.WORD_BYTES - offset // dle.WORD_BYTES
        offset += length + 1
    return hops


def split_pointer_names(name_length):
    # Labels up to a pointer split over a word boundary; its target is a name
    # held inside the last label before it. The whole name is name_length
    # long, so the limit falls on the labels after the pointer.
    before = SPLIT_POINTER_OFFSET - dle.NAME_START
    inner_first = b"t" * 20
    inner_last = b"u" * (name_length - 1 - before - (len(inner_first) + 1) - 1)
    inner = encode_name([inner_first, inner_last])
    plain_size = before - (len(inner) + 1)
    plain = [b"r" * 63, b"s" * 63, b"v" * (plain_size - 2 * 64 - 1)]
    target = dle.NAME_START + plain_size + 1
    pointer_name = (encode_name(plain)[:-1] + embedded_label(inner)
                    + bytes([0xC0 | (target >> 8), target & 0xFF]))
    assert pointer_name[before] >= 0xC0
    assert SPLIT_POINTER_OFFSET % dle.WORD_BYTES == dle.WORD_BYTES - 1
    labels = plain + [inner, inner_first, inner_last]
    return encode_name(labels), pointer_name, labels


def malformed_names():
    split_prefix = embedded_label(b"W" * 18)
    return [
        ("bound: label past the end", dns_header(1) + b"\x0aabcdefg"),
        ("bound: no root", dns_header(2) + b"\x03abc"),
        ("bound: pointer cut", dns_header(3) + b"\x01a\xc0"),
        ("bound: split pointer cut", dns_header(4) + split_prefix + b"\xc0"),
        ("bound: label across a word past the end",
         dns_header(5) + embedded_label(b"p" * 15) + b"\x14" + b"q" * 11),
        ("reserved type 01", dns_header(6) + b"\x40abc\x00" + question_tail()),
        ("reserved type 10", dns_header(7) + b"\x03abc\x80\x00" + question_tail()),
        ("reserved type at a pointer target",
         dns_header(8) + b"\x03ABC\xc0\x0d" + question_tail()),
        ("pointer below 12", dns_header(9) + b"\x01a\xc0\x0b" + question_tail()),
        ("pointer to itself", dns_header(10) + b"\x01a\xc0\x0e" + question_tail()),
        ("pointer forward", dns_header(11) + b"\x01a\xc0\x20" + bytes(20) + question_tail()),
        ("pointer at offset 12", dns_header(12) + b"\xc0\x0c" + question_tail()),
        ("split pointer forward",
         dns_header(13) + split_prefix + b"\xc0\x40" + bytes(40) + question_tail()),
        ("name over 255 bytes",
         dns_header(14) + encode_name([b"a" * 63, b"b" * 63, b"c" * 63, b"d" * 63])
         + question_tail()),
        ("128 labels of one byte",
         dns_header(15) + encode_name(ones_labels(128)) + question_tail()),
        ("name over 255 bytes through a split pointer",
         dns_header(20) + split_pointer_names(dle.NAME_LENGTH_MAX + 1)[1] + question_tail()),
        ("hop limit through a loop", dns_header(16) + b"\x01a\xc0\x0c" + question_tail()),
        ("hop limit through two pointers",
         dns_header(17) + long_hop_layouts(129) + question_tail()),
        ("length of one byte", b"\x12"),
        ("length of two bytes", b"\x12\x34"),
        ("length of 12 bytes", dns_header(18)),
        ("QDCOUNT 0", dns_header(19, qdcount=0) + encode_name([b"zero"]) + question_tail()),
    ]


def layout_pair(case, query_name, response_name, labels):
    # Query in one layout, response in another, of one transaction
    def build(flow):
        transaction = case.source.make(flow, labels)
        query = build_query(transaction.txid, query_name)
        response = build_response(transaction.txid, response_name, random_rcode(case.random))
        return [(query, False), (response, True)]
    return build


def letters_pair(case, query_label, response_label):
    # Names that differ only outside the letters
    def build(flow):
        transaction = case.source.make(flow, [query_label, b"edge", b"test"])
        other = Transaction(flow, [response_label, b"edge", b"test"], transaction.txid)
        assert other.signature.tag != transaction.signature.tag
        return [(transaction.query(), False), (other.response(), True)]
    return build


def root_pair(case):
    # Minimum well-formed length
    def build(flow):
        transaction = case.source.make(flow, [])
        return [(dns_header(transaction.txid) + b"\x00", False),
                (dns_header(transaction.txid, True, 0) + b"\x00", True)]
    return build


def two_questions_pair(case, labels):
    def build(flow):
        transaction = case.source.make(flow, labels)
        name = encode_name(labels)
        return [(build_query(transaction.txid, name, qdcount=2), False),
                (build_response(transaction.txid, name, qdcount=2), True)]
    return build


def long_response_pair(case, labels, length):
    # Only the first 512 bytes of the response are stored
    def build(flow):
        transaction = case.source.make(flow, labels)
        name = encode_name(labels)
        response = build_response(transaction.txid, name, answers=LONG_RESPONSE_ANSWERS, length=length)
        return [(transaction.query(), False), (response, True)]
    return build


def malformed_pair(message, rcode):
    # The message as a query, and as a response where it is long enough
    def build(flow):
        messages = [(message, False)]
        if len(message) > 3:
            response = bytearray(message)
            response[2] |= 0x80
            response[3] = (response[3] & 0xF0) | rcode
            messages.append((bytes(response), True))
        return messages
    return build


def run_pointers():
    case = Case("pointers", 202)
    rng = case.random
    case.set_time(0x020000)
    case.wait_ready()
    flows = lane_flows(rng, POINTER_FLOWS_PER_LANE)

    # Well-formed layouts: query in one layout, response in another
    for _, query_name, response_name, hops in pointer_cases():
        query_walk = dle.walk_name(build_query(0, query_name))
        response_walk = dle.walk_name(build_response(0, response_name))
        assert query_walk.well_formed and response_walk.well_formed
        assert response_walk.hops == hops
        assert query_walk.name_hash == response_walk.name_hash
        every_lane_and_context(case, flows,
                               layout_pair(case, query_name, response_name, query_walk.labels))

    # Names that differ only outside the letters; the bytes sit in the first
    # label, since the first bytes of the last label do not reach the tag
    for query_label, response_label in ((b"x@[", b"x`{"), (b"\xc1\xda", b"\xe1\xfa")):
        every_lane_and_context(case, flows, letters_pair(case, query_label, response_label))

    # Minimum well-formed length, QDCOUNT of two
    every_lane_and_context(case, flows, root_pair(case))
    every_lane_and_context(case, flows, two_questions_pair(case, eight_hop_labels(rng)))

    # Messages of 512 bytes and over: only the first 512 are stored
    for length in LONG_RESPONSE_LENGTHS:
        every_lane_and_context(case, flows, long_response_pair(case, eight_hop_labels(rng), length))
    long_malformed = dns_header(0x0BAD, True, 4) + b"\x7f" + bytes(600)
    every_lane_and_context(case, flows, lambda flow: [(long_malformed, True)])

    # Malformed names, as queries and as responses
    for index, (reason, message) in enumerate(malformed_names()):
        assert not well_formed(message), reason
        every_lane_and_context(case, flows, malformed_pair(message, index % 6))

    case.drain()
    case.check_counters()
    case.check_histogram()
    case.end()
    return case


# ----------------------------------------------------------------------------
# Run: timeouts
# ----------------------------------------------------------------------------
TIMEOUTS_TIMEOUT      = 20
TIMEOUTS_NAMES        = 32
FULL_TABLE_NAMES      = 64
FULL_TABLE_QUERIES    = 1100
FULL_TABLE_FLOWS      = 64
EARLY_QUERIES         = 6
FLOOD_TAGS            = 64
FLOOD_VICTIMS         = 8
FLOOD_PER_MICROSECOND = 200
FLOOD_AFTER_EXPIRY    = 16
REFRESH_DELAY         = 12
NEWCOMER_GAP          = 16

# Ways filled in neighbouring sets, so that the scrubber pushes one to four
# timeouts at a time and the result queues' tails reach every position
BURST_FIRST_SET = 0x40
BURST_WAYS      = (4, 3, 4, 2, 4, 1, 4, 4, 3, 4, 2, 4, 1, 4, 4, 4)


def expiry_of(stamp, timeout):
    return stamp + timeout + 1


def run_timeouts():
    case = Case("timeouts", 303)
    rng = case.random
    source = case.source
    case.set_time(0x200000)
    case.wait_ready()
    case.configure(timeout=TIMEOUTS_TIMEOUT)
    flows = lane_flows(rng, FULL_TABLE_FLOWS)

    # Names come from a small pool: each bucket touched costs about 200
    # cycles of window reads in the histogram check
    names = [eight_hop_labels(rng) for _ in range(TIMEOUTS_NAMES)]

    def lane_transaction(lane, labels=None, accept=None):
        if labels is None:
            labels = rng.choice(names)
        return source.make(rng.choice(flows[lane]), labels, accept)

    # Scrubber timeouts while time runs, with answered traffic around them
    start = case.time
    for lane in range(dle.LANES):
        for _ in range(EARLY_QUERIES):
            case.query(lane_transaction(lane))
    for step in range(TIMEOUTS_TIMEOUT + AGE_MARGIN + 4):
        for lane in range(dle.LANES):
            transaction = lane_transaction(lane)
            case.query(transaction)
            case.response(transaction, random_rcode(rng))
        case.advance(1)
    assert case.time - start >= TIMEOUTS_TIMEOUT + AGE_MARGIN

    # Scrubber timeouts after a jump in time, from neighbouring sets in every
    # lane, while the result queues still hold the timeouts of the set before
    case.drain()
    stamp = case.time
    for lane in range(dle.LANES):
        for offset, ways in enumerate(BURST_WAYS):
            for _ in range(ways):
                case.query(lane_transaction(lane, accept=in_set(BURST_FIRST_SET + offset)))
    case.drain()
    case.jump(expiry_of(stamp, TIMEOUTS_TIMEOUT) + AGE_MARGIN)
    case.wait(SCRUB_SETTLE_CYCLES // 2)

    # Insertion into expired ways: full sets met just after expiry, so the
    # insertion or the scrubber reports them, with the same events. In the
    # set at index k the ways below k were refreshed and are live, so the
    # insertion takes way k.
    case.drain()
    sets = rng.sample(range(dle.SETS), dle.WAYS)
    stamp = case.time
    refreshed = []
    for lane in range(dle.LANES):
        for live_ways, set_index in enumerate(sets):
            group = [lane_transaction(lane, accept=in_set(set_index)) for _ in range(dle.WAYS)]
            for transaction in group:
                case.query(transaction)
            refreshed += group[:live_ways]
    case.drain()
    case.jump(stamp + REFRESH_DELAY)
    for transaction in refreshed:
        case.query(transaction)
    case.drain()
    case.jump(expiry_of(stamp, TIMEOUTS_TIMEOUT))
    newcomers = []
    for lane in range(dle.LANES):
        for set_index in sets:
            transaction = lane_transaction(lane, accept=in_set(set_index))
            case.query(transaction, gap=NEWCOMER_GAP)
            newcomers.append(transaction)
    case.wait(SCRUB_SETTLE_CYCLES // 2)
    case.drain()
    case.jump(case.time + 2)
    for transaction in newcomers + refreshed:
        case.response(transaction)

    # Full table beyond the envelope: more queries than entries in every lane
    case.drain()
    short_names = [short_labels(rng) for _ in range(FULL_TABLE_NAMES)]
    full = []
    for index in range(FULL_TABLE_QUERIES):
        if index and index % FLOOD_PER_MICROSECOND == 0:
            case.set_time(case.time + 1)
        for lane in range(dle.LANES):
            transaction = lane_transaction(lane, rng.choice(short_names))
            case.query(transaction)
            full.append(transaction)
    for index in range(FULL_TABLE_QUERIES):
        if index and index % FLOOD_PER_MICROSECOND == 0:
            case.set_time(case.time + 1)
        for transaction in full[dle.LANES * index:dle.LANES * (index + 1)]:
            case.response(transaction, random_rcode(rng))
    assert case.model.counters["UNTRACKED"] > 0

    # Root-name flood in every lane: older queries still time out, and a
    # retransmission after expiry finds its entry already reported
    case.drain()
    stamp = case.time
    victims = [[lane_transaction(lane) for _ in range(FLOOD_VICTIMS)] for lane in range(dle.LANES)]
    for group in victims:
        for transaction in group:
            case.query(transaction)
    case.drain()
    expiry = expiry_of(stamp, TIMEOUTS_TIMEOUT)
    case.jump(expiry - 2)
    flood = []
    for lane, group in enumerate(victims):
        # Flood tags keep off the victims' sets, which would fill up while the
        # victims are near expiry
        victim_sets = {transaction.signature.set_index for transaction in group}
        apart = lambda signature: signature.set_index not in victim_sets
        flood.append([lane_transaction(lane, [], apart) for _ in range(FLOOD_TAGS)])
    sent = 0
    while case.time < expiry + FLOOD_AFTER_EXPIRY:
        for group in flood:
            case.query(group[sent % FLOOD_TAGS])
        sent += 1
        if sent % FLOOD_PER_MICROSECOND == 0:
            case.set_time(case.time + 1)
            if case.time == expiry + FLOOD_AFTER_EXPIRY - 1:
                for group in victims:
                    case.query(group[0])
                    case.query(group[1])
                    case.response(group[2])
                    case.response(group[3], dle.RCODE_NXDOMAIN)
    for group in flood:
        for transaction in group:
            case.response(transaction)
    for group in victims:
        case.response(group[0])
        case.response(group[1], dle.RCODE_SERVFAIL)

    case.settle_scrubber(case.time + TIMEOUTS_TIMEOUT + AGE_MARGIN)
    case.check_counters()
    case.check_histogram()
    case.end()
    return case


# ----------------------------------------------------------------------------
# Run: collisions
# ----------------------------------------------------------------------------
COLLISIONS_TIMEOUT = 20
COLLISIONS_NAMES   = 16
COLLISIONS_FLOWS   = 16
COLLISION_GROUP    = 7
EXPIRY_GAP         = 16
NEW_ON_SET         = 3


def zero_tag_transaction(case, flows):
    # Transaction ID 0 and a tag hash of 0: the tag of an empty way, which
    # the table writes as zeros
    while True:
        flow = case.random.choice(flows)
        transaction = Transaction(flow, short_labels(case.random), 0)
        if transaction.signature.tag == 0 and (flow.key, 0) not in case.source.used:
            case.source.used.add((flow.key, 0))
            return transaction


def run_collisions():
    case = Case("collisions", 404)
    rng = case.random
    source = case.source
    case.set_time(0x300000)
    case.wait_ready()
    case.configure(timeout=COLLISIONS_TIMEOUT)
    flows = lane_flows(rng, COLLISIONS_FLOWS)

    # Names from a small pool keep the histogram check short
    names = [eight_hop_labels(rng) for _ in range(COLLISIONS_NAMES)]

    def lane_transaction(lane, labels=None, accept=None):
        if labels is None:
            labels = rng.choice(names)
        return source.make(rng.choice(flows[lane]), labels, accept)

    # Every case below runs in every lane, once from context 0 and once from
    # context 1; each step of a case starts on an idle lane
    for context in range(CONTEXTS):

        # Queries and responses on one set, back to back; the response to the
        # fourth query meets a live entry in way 3
        case.drain()
        groups = []
        for lane in range(dle.LANES):
            set_index = rng.randrange(dle.SETS)
            groups.append([lane_transaction(lane, accept=in_set(set_index))
                           for _ in range(COLLISION_GROUP)])
        for first, second, third, fourth, fifth, sixth, seventh in groups:
            case.place(first.flow, context)
            for transaction in (first, second, third, fourth, fifth):
                case.query(transaction)
            case.response(first)
            case.query(sixth)
        case.advance(1)
        for first, second, third, fourth, fifth, sixth, seventh in groups:
            case.place(second.flow, context)
            case.response(second, dle.RCODE_NXDOMAIN)
            case.response(fifth)
            case.response(sixth)
            case.response(third)
            case.response(fourth, dle.RCODE_SERVFAIL)
            case.query(seventh)
            case.query(seventh)
            case.response(seventh)
            case.response(seventh)

        # Retransmissions refresh the stamp
        case.drain()
        pairs = [(lane_transaction(lane), lane_transaction(lane)) for lane in range(dle.LANES)]
        for first, second in pairs:
            case.place(first.flow, context)
            case.query(first)
            case.query(second)
        case.advance(3)
        for first, _ in pairs:
            case.place(first.flow, context)
            case.query(first)
        case.advance(2)
        for first, _ in pairs:
            case.place(first.flow, context)
            case.response(first)
        case.advance(5)
        for _, second in pairs:
            case.place(second.flow, context)
            case.query(second)
        case.advance(COLLISIONS_TIMEOUT - AGE_MARGIN - 1)
        for _, second in pairs:
            case.place(second.flow, context)
            case.response(second)

        # Responses to expired entries, well after expiry and just after it
        case.drain()
        stamp = case.time
        late = [lane_transaction(lane) for lane in range(dle.LANES)]
        early = [lane_transaction(lane) for lane in range(dle.LANES)]
        for transaction in late + early:
            case.query(transaction)
        case.drain()
        case.jump(expiry_of(stamp, COLLISIONS_TIMEOUT))
        for transaction in early:
            case.response(transaction, gap=case.place(transaction.flow, context, EXPIRY_GAP))
        case.advance(AGE_MARGIN)
        for transaction in late:
            case.place(transaction.flow, context)
            case.response(transaction)

        # Scrubber and messages on one set around expiry
        case.drain()
        stamp = case.time
        sets = [rng.randrange(dle.SETS) for _ in range(dle.LANES)]
        old = [[lane_transaction(lane, accept=in_set(sets[lane])) for _ in range(dle.WAYS)]
               for lane in range(dle.LANES)]
        for group in old:
            for transaction in group:
                case.query(transaction)
        case.drain()
        case.jump(expiry_of(stamp, COLLISIONS_TIMEOUT))
        new = [[lane_transaction(lane, accept=in_set(sets[lane])) for _ in range(NEW_ON_SET)]
               for lane in range(dle.LANES)]
        for lane in range(dle.LANES):
            first = new[lane][0]
            case.query(first, gap=case.place(first.flow, context, EXPIRY_GAP))
            case.response(old[lane][1])
            case.query(new[lane][1])
            case.query(new[lane][2])
        case.advance(2)
        for group in new:
            case.place(group[0].flow, context)
            for transaction in group:
                case.response(transaction)

        # A response whose tag is zero meets empty ways and stays unmatched;
        # a query of that tag is then tracked and answered
        case.drain()
        for lane in range(dle.LANES):
            transaction = zero_tag_transaction(case, flows[lane])
            case.place(transaction.flow, context)
            case.response(transaction)
            case.query(transaction)
            case.response(transaction, dle.RCODE_NXDOMAIN)
            case.response(transaction)

        # A response right behind its query while the other context walks a long name
        case.drain()
        long_names = [ones_labels(127), ones_labels(100, b"z")]
        for lane in range(dle.LANES):
            for long_labels in long_names:
                slow = lane_transaction(lane, long_labels)
                quick = lane_transaction(lane, [])
                case.place(slow.flow, context)
                case.query(slow)
                case.query(quick)
                case.response(quick)
                case.response(slow)
            slow_flow = rng.choice(flows[lane])
            case.place(slow_flow, context)
            case.send(dns_header(0x7777) + b"\x01a\xc0\x0c" + question_tail(),
                      slow_flow.metadata(False))
            quick = lane_transaction(lane, short_labels(rng))
            case.query(quick)
            case.response(quick, dle.RCODE_NXDOMAIN)

    case.settle_scrubber(case.time + COLLISIONS_TIMEOUT + AGE_MARGIN)
    case.check_counters()
    case.check_histogram()
    case.end()
    return case


# ----------------------------------------------------------------------------
# Run: hotbucket
# ----------------------------------------------------------------------------
HOT_PAIRS            = 600
HOT_BACKGROUND_PAIRS = 150
HOT_READ_INTERVAL    = 40
HOT_BIN_SHIFT        = 1


def run_hotbucket():
    case = Case("hotbucket", 505)
    rng = case.random
    source = case.source
    case.set_time(0x400000)
    case.wait_ready()
    case.configure(bin_shift=HOT_BIN_SHIFT)
    flows = [flow for group in lane_flows(rng, 16) for flow in group]

    hot_labels = eight_hop_labels(rng)
    hot_bucket = dle.name_hashes(hot_labels)[1]
    background = []
    while len(background) < 6:
        labels = eight_hop_labels(rng)
        bucket = dle.name_hashes(labels)[1]
        if bucket % 4 == hot_bucket % 4 and bucket != hot_bucket:
            background.append(labels)

    # Pairs into one bucket, answered after 0 to 12 us, background in the same bank
    schedule = []
    for index in range(HOT_PAIRS + HOT_BACKGROUND_PAIRS):
        labels = hot_labels if index < HOT_PAIRS else rng.choice(background)
        transaction = source.make(rng.choice(flows), labels)
        query_slot = rng.randrange(1200)
        schedule.append((query_slot, 0, transaction))
        schedule.append((query_slot + rng.choice((0, 1, 5, 30, 120, 400)), 1, transaction))
    schedule.sort(key=lambda item: (item[0], item[1]))

    for index, (_, kind, transaction) in enumerate(schedule):
        if index and index % WORKLOAD_MESSAGES_PER_MICROSECOND == 0:
            case.set_time(case.time + 1)
        if index % HOT_READ_INTERVAL == 0:
            case.hist_read(hot_bucket, hot_bucket)
        if kind == 0:
            case.query(transaction)
        else:
            case.response(transaction, random_rcode(rng))

    case.drain()
    case.check_counters()
    case.check_histogram()
    case.end()
    return case


# ----------------------------------------------------------------------------
# Run: apb
# ----------------------------------------------------------------------------
UNLISTED_ADDRESSES = (0x018, 0x01C, 0x024, 0x03C, 0x070, 0x0FC, 0x104, 0x11C, 0x140, 0x800, 0xFFC)
APB_TIMEOUT        = 30
APB_BIN_SHIFT      = 2
APB_SAMPLE_MASK    = 0x01
APB_SAMPLE_VALUE   = 0x01
CLEAR_HALFWAY      = 800
CLEAR_WAIT         = 6000


def sample_word(mask, value):
    return (value << 8) | mask


def run_apb():
    case = Case("apb", 606)
    rng = case.random
    source = case.source
    case.set_time(0x500000)
    case.wait_ready()
    flows = [flow for group in lane_flows(rng, 8) for flow in group]

    # Reset values, write-only and read-only registers
    for address in (dle.ADDRESS_ID, dle.ADDRESS_CTRL, dle.ADDRESS_TIMEOUT, dle.ADDRESS_BIN_SHIFT,
                    dle.ADDRESS_SAMPLE, dle.ADDRESS_SNAPSHOT, dle.ADDRESS_HIST_SELECT):
        case.apb_read(address)
    case.apb_read(dle.ADDRESS_STATUS, mask=dle.STATUS_CORE_READY)
    for index in range(len(dle.COUNTER_NAMES)):
        case.apb_read(dle.ADDRESS_COUNTERS + 4 * index)
    for index in range(dle.HIST_DATA_WORDS):
        case.apb_read(dle.ADDRESS_HIST_DATA + 4 * index)

    # Register fields and their widths
    for address, values in ((dle.ADDRESS_TIMEOUT, (0xFFFFFFFF, 0, 0x2AAAAA, 0x555555)),
                            (dle.ADDRESS_BIN_SHIFT, (0xFFFFFFFF, 0, 0xA, 0x5)),
                            (dle.ADDRESS_SAMPLE, (0xFFFFFFFF, 0, 0xA55A, 0x5AA5))):
        for value in values:
            case.apb_write(address, value)
            case.apb_read(address)
    case.apb_write(dle.ADDRESS_CTRL, 0)
    case.apb_read(dle.ADDRESS_CTRL)
    for address in (dle.ADDRESS_ID, dle.ADDRESS_STATUS, dle.ADDRESS_COUNTERS,
                    dle.ADDRESS_HIST_DATA + 4):
        case.apb_write(address, 0x12345678)
    case.apb_read(dle.ADDRESS_ID)
    case.apb_read(dle.ADDRESS_COUNTERS)
    case.apb_read(dle.ADDRESS_HIST_DATA + 4)

    # Unlisted addresses, and address bits 1:0 ignored
    for address in UNLISTED_ADDRESSES:
        case.apb_write(address, 0xFFFFFFFF)
        case.apb_read(address)
    case.apb_write(dle.ADDRESS_TIMEOUT | 0x2, 0x1234)
    case.apb_read(dle.ADDRESS_TIMEOUT | 0x1)
    case.apb_sync()

    # Configuration transfers back to back, then traffic that shows their effect
    case.apb_write(dle.ADDRESS_TIMEOUT, 1000)
    case.apb_write(dle.ADDRESS_BIN_SHIFT, 7)
    case.apb_write(dle.ADDRESS_TIMEOUT, APB_TIMEOUT)
    case.apb_write(dle.ADDRESS_SAMPLE, sample_word(APB_SAMPLE_MASK, APB_SAMPLE_VALUE))
    case.apb_write(dle.ADDRESS_BIN_SHIFT, APB_BIN_SHIFT)
    case.apb_sync()
    case.wait(500)
    for address in (dle.ADDRESS_TIMEOUT, dle.ADDRESS_BIN_SHIFT, dle.ADDRESS_SAMPLE):
        case.apb_read(address)

    pairs = [source.make(rng.choice(flows), eight_hop_labels(rng)) for _ in range(32)]
    for transaction in pairs:
        case.query(transaction)
    for delay, group in ((5, pairs[:12]), (3, pairs[12:24])):
        case.advance(delay)
        for transaction in group:
            case.response(transaction, random_rcode(rng))
    case.advance(APB_TIMEOUT + AGE_MARGIN + 2)
    for transaction in pairs[24:]:
        case.response(transaction)
    case.drain()

    # Snapshot holds its values until the next snapshot, also with the bus
    # left on the SNAPSHOT write while traffic goes on
    case.apb_write(dle.ADDRESS_SNAPSHOT, 1)
    case.apb_sync()
    for transaction in [source.make(rng.choice(flows), eight_hop_labels(rng)) for _ in range(6)]:
        case.query(transaction)
        case.response(transaction)
    case.drain()

    # The old snapshot still reads back; its stall count is not known
    for index, name in enumerate(dle.COUNTER_NAMES):
        mask = 0 if name == "STALL_CYCLES" else dle.MASK32
        case.apb_read(dle.ADDRESS_COUNTERS + 4 * index, mask)
    case.apb_sync()
    case.check_counters()

    # Window read through the registers
    bucket = min(case.touched_buckets())
    case.apb_write(dle.ADDRESS_HIST_SELECT, bucket)
    for index in range(dle.HIST_DATA_WORDS):
        case.apb_read(dle.ADDRESS_HIST_DATA + 4 * index)
    case.apb_write(dle.ADDRESS_HIST_SELECT, bucket)
    for index in range(dle.HIST_DATA_WORDS):
        case.apb_read(dle.ADDRESS_HIST_DATA + 4 * index)
    case.apb_sync()

    # Clear engine: busy at once and halfway through its 2,048 cycles, idle
    # later, every word zero, also the words that were not read
    case.apb_write(dle.ADDRESS_CTRL, 1)
    case.apb_read(dle.ADDRESS_CTRL, mask=1, expected=1)
    case.apb_sync()
    case.wait(CLEAR_HALFWAY)
    case.apb_read(dle.ADDRESS_CTRL, mask=1, expected=1)
    case.apb_sync()
    case.wait(CLEAR_WAIT)
    case.apb_read(dle.ADDRESS_CTRL)
    case.apb_sync()

    # Traffic after the clear
    case.configure(bin_shift=0, sample=0)
    for transaction in [source.make(rng.choice(flows), eight_hop_labels(rng)) for _ in range(8)]:
        case.query(transaction)
        case.response(transaction, random_rcode(rng))

    case.settle_scrubber(case.time + APB_TIMEOUT + AGE_MARGIN)
    case.check_counters()
    case.check_histogram()
    case.end()
    return case


# ----------------------------------------------------------------------------
# Run: backpressure
# ----------------------------------------------------------------------------
MREADY_PATTERNS     = (0x00000000, 0x00000001, 0x0000FFFF, 0x55555555, 0x11111111, 0xFFFFFFFE)
MREADY_ALWAYS       = 0xFFFFFFFF
BURST_MESSAGES      = 120
BACKPRESSURE_SETTLE = 6000


def run_backpressure():
    case = Case("backpressure", 707)
    rng = case.random
    source = case.source
    case.set_time(0x600000)
    case.wait_ready()
    case.drops_ok()
    flows = [flow for group in lane_flows(rng, 16) for flow in group]

    # Bursts of one-beat malformed messages and answered pairs under each pattern
    for pattern in MREADY_PATTERNS:
        case.mready(pattern)
        for index in range(BURST_MESSAGES):
            flow = rng.choice(flows)
            if index % 3 == 2:
                transaction = source.make(flow, short_labels(rng))
                case.query(transaction)
                case.response(transaction, random_rcode(rng))
            else:
                case.send(dns_header(rng.randrange(1 << 16)), flow.metadata(rng.random() < 0.5))
        case.wait(400)
        case.set_time(case.time + 1)

    case.mready(MREADY_ALWAYS)
    case.drain(gap=BACKPRESSURE_SETTLE, count=0)
    case.check_counters(drops=True)
    case.check_histogram()
    case.end()
    return case


# ----------------------------------------------------------------------------
# Reset runs
# ----------------------------------------------------------------------------
RESET_OFFSETS       = 16
RESET_EFFECT_DELAY  = 12
RESET_TIMEOUT_SHORT = 2
RESET_TIMEOUT_LONG  = 40
APB_RESET_CYCLES    = APB_RESET_MINIMUM * APB_CYCLE


def mixed_traffic(case, flows, count, rng):
    # Queries, responses, malformed and one-beat messages; some left pending
    pending = []
    for _ in range(count):
        draw = rng.random()
        flow = rng.choice(flows)
        if draw < 0.45 or not pending:
            transaction = case.source.make(flow, eight_hop_labels(rng))
            case.query(transaction)
            pending.append(transaction)
        elif draw < 0.85:
            case.response(pending.pop(rng.randrange(len(pending))), random_rcode(rng))
        else:
            case.send(dns_header(rng.randrange(1 << 16), qdcount=0) + b"\x00", flow.metadata(False))
    return pending


def core_access_after_release(case):
    case.apb_read(dle.ADDRESS_COUNTERS, error=True)
    case.apb_write(dle.ADDRESS_SNAPSHOT, 1, error=True)
    case.apb_read(dle.ADDRESS_STATUS, mask=dle.STATUS_CORE_READY, expected=0)
    case.apb_read(dle.ADDRESS_TIMEOUT)
    case.apb_read(dle.ADDRESS_ID)


def run_reset_core():
    case = Case("reset_core", 808)
    rng = case.random
    source = case.source
    case.set_time(0x700000)
    case.wait_ready()
    flows = [flow for group in lane_flows(rng, 16) for flow in group]

    # Reset in mid-traffic and mid-message; the rest of the message is discarded
    mixed_traffic(case, flows, 150, rng)
    flow = rng.choice(flows)
    message = build_response(0x4242, encode_name(eight_hop_labels(rng)), answers=6)
    metadata = flow.metadata(True)
    chunks = [message[offset:offset + dle.WORD_BYTES]
              for offset in range(0, len(message), dle.WORD_BYTES)]
    case.beat(int.from_bytes(chunks[0], "little"), dle.MASK32,
              0, (1 << dle.TUSER_FIRST_BIT) | metadata)
    case.core_reset()
    case.wait(CORE_RESET_MINIMUM)
    core_access_after_release(case)
    case.apb_sync()
    case.forget()
    case.wait_ready()
    for index, chunk in enumerate(chunks[1:]):
        last = int(index == len(chunks) - 2)
        case.beat(int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, last, metadata)
    assert case.model.counters["DISCARDS"] == len(chunks) - 1
    case.wait(DRAIN_GAP)
    case.check_counters()

    # A configuration write and a core reset at each offset of the transfer
    for offset in range(RESET_OFFSETS):
        timeout = RESET_TIMEOUT_SHORT if offset % 2 == 0 else RESET_TIMEOUT_LONG
        case.drain()
        case.apb_write(dle.ADDRESS_TIMEOUT, timeout)
        case.apb_sync()
        case.core_reset(offset)
        case.wait(offset + CORE_RESET_MINIMUM)
        case.forget()
        case.wait_ready()
        case.apb_read(dle.ADDRESS_TIMEOUT)
        transaction = source.make(rng.choice(flows), eight_hop_labels(rng))
        case.query(transaction)
        case.advance(RESET_EFFECT_DELAY)
        case.response(transaction)

    # Stray beats between messages, and a first-beat flag inside a message
    case.drain()
    flow = rng.choice(flows)
    case.beat(0x1234, 0x3, 1, flow.metadata(False))
    case.beat(0x5678, dle.MASK32, 0, flow.metadata(True))
    transaction = source.make(flow, eight_hop_labels(rng))
    case.send(transaction.query(), flow.metadata(False), continuation_first=True)
    case.response(transaction)

    case.settle_scrubber(case.time + RESET_TIMEOUT_LONG + AGE_MARGIN)
    case.check_counters()
    case.check_histogram()
    case.end()
    return case


def run_reset_apb():
    case = Case("reset_apb", 909)
    rng = case.random
    source = case.source
    case.set_time(0x800000)
    case.wait_ready()
    flows = [flow for group in lane_flows(rng, 16) for flow in group]

    # Settings that drop most messages, a short timeout and a coarse bin
    kept = 0x5A
    short_timeout = 20
    case.configure(timeout=short_timeout, bin_shift=3, sample=sample_word(0xFF, kept))
    both = lambda signature: signature.sample == kept
    dropped = lambda signature: signature.sample & 0xFE != kept & 0xFE

    first = [source.make(rng.choice(flows), eight_hop_labels(rng), both) for _ in range(6)]
    other = [source.make(rng.choice(flows), eight_hop_labels(rng), dropped) for _ in range(24)]
    for transaction in first + other:
        case.query(transaction)
    case.advance(5)
    for transaction in first[:3] + other[:12]:
        case.response(transaction)
    case.advance(short_timeout + AGE_MARGIN + 2)
    for transaction in first[3:] + other[12:]:
        case.response(transaction)
    case.drain()

    # APB resets in mid-transfer and mid-traffic, with traffic whose outcome
    # does not depend on the settings
    def steady_traffic(count):
        for index in range(count):
            flow = rng.choice(flows)
            if index % 3 == 0:
                case.send(dns_header(rng.randrange(1 << 16), qdcount=0), flow.metadata(False))
            else:
                transaction = source.make(flow, eight_hop_labels(rng), both)
                case.query(transaction)
                case.response(transaction, random_rcode(rng))

    for offset in (0, 5, 11):
        steady_traffic(8)
        case.apb_write(dle.ADDRESS_SAMPLE, sample_word(0xFE, kept))
        case.apb_write(dle.ADDRESS_BIN_SHIFT, 5)
        case.apb_sync()
        case.apb_reset(offset)
        case.wait(offset + APB_RESET_CYCLES + APB_CYCLE)
        for address in (dle.ADDRESS_TIMEOUT, dle.ADDRESS_SAMPLE, dle.ADDRESS_BIN_SHIFT):
            case.apb_read(address)
        steady_traffic(16)
        case.drain(gap=1000)
        for address in (dle.ADDRESS_ID, dle.ADDRESS_CTRL, dle.ADDRESS_TIMEOUT,
                        dle.ADDRESS_BIN_SHIFT, dle.ADDRESS_SAMPLE):
            case.apb_read(address)
        case.apb_read(dle.ADDRESS_STATUS, mask=dle.STATUS_CORE_READY)
        case.apb_sync()

    # The core now runs on the reset values: nothing dropped, fine bins, long timeout
    later = [source.make(rng.choice(flows), eight_hop_labels(rng), dropped) for _ in range(16)]
    for transaction in later:
        case.query(transaction)
    case.advance(5)
    for transaction in later[:8]:
        case.response(transaction, random_rcode(rng))
    case.advance(short_timeout + AGE_MARGIN + 2)
    for transaction in later[8:]:
        case.response(transaction, random_rcode(rng))

    case.drain()
    case.check_counters()
    case.check_histogram()
    case.end()
    return case


def run_reset_both():
    case = Case("reset_both", 1010)
    rng = case.random
    source = case.source
    case.set_time(0x900000)
    case.wait_ready()
    flows = [flow for group in lane_flows(rng, 16) for flow in group]

    # Core first, then together, then APB first
    schedules = ((0, 32), (0, 0), (40, 0))
    for core_offset, apb_offset in schedules:
        timeout = rng.randint(20, 60)
        sample = sample_word(rng.randrange(4), rng.randrange(256))
        case.configure(timeout=timeout, bin_shift=rng.randrange(8), sample=sample, settle=200)
        mixed_traffic(case, flows, rng.randint(60, 120), rng)
        case.core_reset(core_offset)
        case.apb_reset(apb_offset)
        release = max(core_offset + CORE_RESET_MINIMUM, apb_offset + APB_RESET_CYCLES)
        case.wait(release + APB_CYCLE)
        core_access_after_release(case)
        case.apb_sync()
        case.forget()
        case.wait_ready()
        for address in (dle.ADDRESS_TIMEOUT, dle.ADDRESS_BIN_SHIFT, dle.ADDRESS_SAMPLE,
                        dle.ADDRESS_CTRL):
            case.apb_read(address)

        # Traffic on the reset values
        pairs = [source.make(rng.choice(flows), eight_hop_labels(rng)) for _ in range(12)]
        for transaction in pairs:
            case.query(transaction)
        case.advance(3)
        for transaction in pairs[:8]:
            case.response(transaction, random_rcode(rng))
        case.drain()

    case.check_counters()
    case.check_histogram()
    case.end()
    return case


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
RUNS = (
    ("workload", run_workload),
    ("pointers", run_pointers),
    ("timeouts", run_timeouts),
    ("collisions", run_collisions),
    ("hotbucket", run_hotbucket),
    ("apb", run_apb),
    ("backpressure", run_backpressure),
    ("reset_core", run_reset_core),
    ("reset_apb", run_reset_apb),
    ("reset_both", run_reset_both),
)


def summary_line(case):
    return (f"{case.name:<13} {len(case.lines):>8} {case.messages:>8} "
            f"{case.expected_events():>8} {len(case.model.events):>8} "
            f"{int(case.estimate.stream):>9}")


def main():
    parser = argparse.ArgumentParser(description="Write the bench case files.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files and write nothing")
    parser.add_argument("--output", type=pathlib.Path, default=CASES_DIRECTORY)
    arguments = parser.parse_args()

    print(f"{'run':<13} {'commands':>8} {'messages':>8} {'expected':>8} {'lines':>8} "
          f"{'cycles':>9}")
    total_cycles = 0
    differences = []
    for name, build in RUNS:
        case = build()
        print(summary_line(case))
        total_cycles += int(case.estimate.stream)
        if case.figure is not None:
            first, last, messages, cycles = case.figure
            print(f"{'':<13} figure window: messages {first} to {last}, {messages} messages, "
                  f"about {int(cycles)} cycles at the input limit")

        directory = arguments.output / name
        for file_name, text in case.files().items():
            path = directory / file_name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    differences.append(f"{name}/{file_name}")
            else:
                directory.mkdir(parents=True, exist_ok=True)
                path.write_text(text)

    print(f"{'total':<13} {'':>8} {'':>8} {'':>8} {'':>8} {total_cycles:>9}")
    if differences:
        print("case files differ from the generator: " + ", ".join(differences))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
