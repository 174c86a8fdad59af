# ============================================================================
# test_dle_model.py : known-answer tests of the reference model
# ============================================================================
import random

import pytest

import dle_model as dle
from gen_cases import (Flow, Transaction, TransactionSource, build_query, build_response,
                       dns_header, encode_name, ipv4_mapped, question_tail)

CLIENT = ipv4_mapped((10, 1, 2, 3))
SERVER = ipv4_mapped((192, 0, 2, 53))
FIRST = 1 << dle.TUSER_FIRST_BIT


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def flow(port=40000):
    return Flow(CLIENT, port, SERVER, 53)


def send(model, message, metadata):
    chunks = [message[offset:offset + dle.WORD_BYTES]
              for offset in range(0, len(message), dle.WORD_BYTES)]
    for index, chunk in enumerate(chunks):
        first = FIRST if index == 0 else 0
        model.beat(int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1,
                   int(index == len(chunks) - 1), first | metadata)


def query(model, transaction):
    send(model, transaction.query(), transaction.flow.metadata(False))


def response(model, transaction, rcode=0):
    send(model, transaction.response(rcode), transaction.flow.metadata(True))


def kinds(model):
    return [dle.event_fields(event)["kind"] for event in model.events]


def same_set(count, set_index=17, labels=(b"www", b"example", b"com")):
    source = TransactionSource(random.Random(5))
    return [source.make(flow(40000 + index), list(labels),
                        lambda signature: signature.set_index == set_index)
            for index in range(count)]


def walk_message(name):
    return dle.walk_name(build_query(0x1234, name))


# ----------------------------------------------------------------------------
# Hash functions
# ----------------------------------------------------------------------------
def test_mix64_known_answers():
    assert dle.mix64(0) == 0
    # 1 -> 1 -> 0x2001 -> 0x2041 -> 0x40822041 -> 0x40822043
    assert dle.mix64(1) == 0x40822043
    # 0x80 -> 0x80 -> 0x100080 -> 0x102081 -> 0x2041122081 -> 0x2041122183
    assert dle.mix64(0x80) == 0x2041122183
    # 1 << 63 -> 0x8000000040000000 -> 0x8000080040000000
    #         -> 0x8100081040800000 -> 0x9120891040800000
    assert dle.mix64(1 << 63) == 0x91208914C9844882


def test_rotl64_wraps():
    assert dle.rotl64(1 << 63, 1) == 1
    assert dle.rotl64(0x1234, 64) == 0x1234
    assert dle.rotl64(1, 65) == 2


def test_label_hash_known_answers():
    # acc ^ L = 0x6100000000000001
    #   -> 0x6100000030800001 -> 0x6100061030802001 -> 0x61C2061C10E12041
    #   -> 0x6DFA27DE50632041 -> 0x6DFA27DD3FB21EB3
    assert dle.label_hash(b"a") == 0x6DFA27DD3FB21EB3
    # "b" (0x62, bits 57, 61, 62) rotated by 9 lands on bits 2, 6, 7 (0xC4)
    # acc ^ L = 0x61000000000000C4 ^ 2 = 0x61000000000000C6
    assert dle.label_hash(b"ab") == 0x6DFA27EC9DA6CE38


def test_label_hash_lowercases_letters_only():
    assert dle.label_hash(b"A") == dle.label_hash(b"a")
    assert dle.label_hash(b"aB") == dle.label_hash(b"Ab") == dle.label_hash(b"ab")
    assert dle.label_hash(b"Z") == dle.label_hash(b"z")
    assert dle.label_hash(b"@") != dle.label_hash(b"`")
    assert dle.label_hash(b"[") != dle.label_hash(b"{")
    assert dle.label_hash(b"\xc1") != dle.label_hash(b"\xe1")


def test_bucket_of_root_and_single_label():
    assert dle.name_hashes([]) == (0, 0)
    # mix64(0 ^ rotl64(0x6DFA27DD3FB21EB3, 32)) has bits 9:0 equal to 702
    assert dle.name_hashes([b"a"])[1] == 702


def test_tuple_key_known_answer_and_symmetry():
    # src {0, 1} < dst {0, 2}: canon = {1, 2}; t0 = 2, t2 = 1 << 16
    query_side = (1 << dle.TUSER_SRC_PORT_LSB) | 2
    response_side = (2 << dle.TUSER_SRC_PORT_LSB) | 1
    # fold 0x10002 -> 0x10002 -> 0x20014002 -> 0x20414282 -> 0x4082A5454282
    #             -> 0x4082A5474697
    assert dle.tuple_key(query_side) == (0x4082A5474697, 0, 0)
    assert dle.tuple_key(response_side) == (0x4082A5474697, 0, 1)


def test_signature_fields():
    # key 0 and name hash 0: sig = mix64(txid) = 0x40822043 for txid 1
    signature = dle.Signature(0, 0, 1)
    assert signature.value == 0x40822043
    assert signature.set_index == 0x43
    assert signature.tag_hash == 0x0220
    assert signature.sample == 0x04
    assert signature.tag == (1 << 13) | 0x0220


# ----------------------------------------------------------------------------
# Name walk
# ----------------------------------------------------------------------------
def test_name_across_a_word_hashes_as_aligned():
    content = b"x" + b"\x07example\x03com\x00"
    plain = encode_name([content, b"EXAMPLE", b"Com"])
    pointer = bytes([len(content)]) + content + b"\xc0\x0e"
    plain_walk = walk_message(plain)
    pointer_walk = walk_message(pointer)
    assert plain_walk.well_formed and pointer_walk.well_formed
    assert plain_walk.hops == 5 and pointer_walk.hops == 5
    assert plain_walk.name_hash == pointer_walk.name_hash
    assert plain_walk.bucket == pointer_walk.bucket
    assert (plain_walk.name_hash, plain_walk.bucket) == dle.name_hashes(
        [content, b"example", b"com"])


def test_hops_of_plain_names():
    assert walk_message(encode_name([b"abc"] * 7)).hops == 8
    assert walk_message(b"\x00").hops == 1
    ones = walk_message(encode_name([b"a"] * 127))
    assert ones.well_formed and ones.hops == 128


def test_length_byte_at_end_of_word_costs_a_hop():
    walk = walk_message(encode_name([b"w" * 18, b"abcd", b"net"]))
    assert walk.well_formed and walk.hops == 5
    assert walk.labels == [b"w" * 18, b"abcd", b"net"]


def test_label_of_63_bytes_over_three_words():
    labels = [b"a" * 63, b"b" * 63, b"c" * 63, b"d" * 61]
    walk = walk_message(encode_name(labels))
    assert walk.well_formed and walk.hops == 13


def test_pointer_split_across_a_word():
    content = b"\x03abc\x00" + b"pad" * 4 + b"x"
    walk = walk_message(bytes([len(content)]) + content + b"\xc0\x0d")
    assert walk.well_formed and walk.hops == 5
    assert walk.labels == [content, b"abc"]


def test_chain_of_pointers():
    content = b"\x03com\x00\xc0\x0d\x00"
    walk = walk_message(bytes([len(content)]) + content + b"\xc0\x12")
    assert walk.well_formed and walk.hops == 5
    assert walk.labels == [content, b"com"]


@pytest.mark.parametrize("reason, message", [
    ("bound", dns_header(1) + b"\x0aabcdefg"),
    ("bound", dns_header(1) + b"\x03abc"),
    ("bound", dns_header(1) + b"\x01a\xc0"),
    ("bound", dns_header(1) + b"\x12" + b"w" * 18 + b"\xc0"),
    ("reserved label type", dns_header(1) + b"\x40abc\x00" + question_tail()),
    ("reserved label type", dns_header(1) + b"\x03abc\x80\x00"),
    ("reserved label type", dns_header(1) + b"\x03ABC\xc0\x0d"),
    ("pointer target", dns_header(1) + b"\x01a\xc0\x0b\x00"),
    ("pointer target", dns_header(1) + b"\x01a\xc0\x0e\x00"),
    ("pointer target", dns_header(1) + b"\x01a\xc0\x20" + bytes(20)),
    ("pointer target", dns_header(1) + b"\xc0\x0c\x00"),
    ("pointer target", dns_header(1) + b"\x12" + b"w" * 18 + b"\xc0\x40" + bytes(40)),
    ("name length", dns_header(1) + encode_name([b"a" * 63, b"b" * 63, b"c" * 63, b"d" * 63])),
    ("name length", dns_header(1) + encode_name([b"a"] * 128)),
    ("hop limit", dns_header(1) + b"\x01a\xc0\x0c\x00"),
])
def test_malformed_walks(reason, message):
    walk = dle.walk_name(message)
    assert not walk.well_formed
    assert walk.reason == reason


def test_hop_limit_at_129_hops_with_a_short_name():
    labels = b"".join(b"\x01" + bytes([byte]) for byte in [0] + [0x61] * 124)
    inner = dle.NAME_START + len(labels) + 1
    body = labels + b"\x02\xc0\x0d"
    at_128 = dle.walk_name(dns_header(1) + body + b"\xc0\x0d")
    at_129 = dle.walk_name(dns_header(1) + body + bytes([0xC0 | inner >> 8, inner & 0xFF]))
    assert at_128.well_formed and at_128.hops == 128
    assert not at_129.well_formed and at_129.reason == "hop limit" and at_129.hops == 129


@pytest.mark.parametrize("message", [
    b"\x12",
    dns_header(7),
    dns_header(7, qdcount=0) + encode_name([b"zero"]) + question_tail(),
])
def test_malformed_without_walk(message):
    model = dle.Model()
    send(model, message, flow().metadata(False))
    assert kinds(model) == [dle.MALFORMED]
    fields = dle.event_fields(model.events[0])
    assert fields["bucket"] == 0 and fields["latency"] == 0
    assert fields["key"] == flow().key & dle.KEY_EVENT_MASK


def test_shortest_well_formed_message():
    model = dle.Model()
    send(model, dns_header(3) + b"\x00", flow().metadata(False))
    send(model, dns_header(3, True) + b"\x00", flow().metadata(True))
    assert kinds(model) == [dle.ANSWERED]


def test_only_512_bytes_are_stored():
    model = dle.Model()
    transaction = Transaction(flow(), [b"long", b"example"], 9)
    query(model, transaction)
    send(model, build_response(9, transaction.name, answers=40, length=700),
         flow().metadata(True))
    assert kinds(model) == [dle.ANSWERED]
    message = dle.Message(0, 0, 0)
    message.add_beat(0, 32)
    assert message.length == 32 and len(message.stored) == 32
    for _ in range(20):
        message.add_beat(0, 32)
    assert message.length == 672 and len(message.stored) == dle.STORED_BYTES


# ----------------------------------------------------------------------------
# Pending table
# ----------------------------------------------------------------------------
def test_answered_record():
    model = dle.Model()
    transaction = Transaction(flow(), [b"www", b"example", b"com"], 0xBEEF)
    model.set_time(100)
    query(model, transaction)
    model.set_time(107)
    response(model, transaction, dle.RCODE_NXDOMAIN)
    fields = dle.event_fields(model.events[0])
    assert fields == {"kind": dle.ANSWERED, "lane": transaction.flow.lane,
                      "rclass": dle.RCLASS_NXDOMAIN, "bucket": transaction.bucket,
                      "latency": 7, "txid": 0xBEEF, "stamp": 100,
                      "key": transaction.flow.key & dle.KEY_EVENT_MASK}
    assert model.histogram[transaction.bucket][3] == 1
    assert model.histogram[transaction.bucket][dle.COUNTER_NXDOMAIN] == 1
    assert model.counters["ANSWERED"] == 1


def test_retransmission_refreshes_stamp():
    model = dle.Model()
    transaction = same_set(1)[0]
    model.set_time(10)
    query(model, transaction)
    model.set_time(15)
    query(model, transaction)
    model.set_time(16)
    response(model, transaction)
    assert kinds(model) == [dle.ANSWERED]
    assert dle.event_fields(model.events[0])["latency"] == 1


def test_full_set_gives_untracked_and_keeps_entries():
    model = dle.Model()
    group = same_set(6)
    for transaction in group[:5]:
        query(model, transaction)
    assert kinds(model) == [dle.UNTRACKED]
    assert dle.event_fields(model.events[0])["bucket"] == group[4].bucket
    for transaction in group[:5]:
        response(model, transaction)
    assert kinds(model) == [dle.UNTRACKED] + [dle.ANSWERED] * 4 + [dle.UNMATCHED]


def test_insert_into_expired_way_reports_timeout():
    model = dle.Model()
    group = same_set(5)
    model.set_time(1000)
    for transaction in group[:4]:
        query(model, transaction)
    model.set_time(1030)
    model.apb_write(dle.ADDRESS_TIMEOUT, 20)
    query(model, group[4])
    assert kinds(model) == [dle.TIMEOUT]
    fields = dle.event_fields(model.events[0])
    assert fields["txid"] == group[0].txid and fields["stamp"] == 1000 and fields["key"] == 0
    assert model.tables[group[4].flow.lane][17][0].tag == group[4].signature.tag


def test_response_to_expired_entry():
    model = dle.Model()
    transaction = same_set(1)[0]
    model.apb_write(dle.ADDRESS_TIMEOUT, 20)
    query(model, transaction)

    # The scrubber has not reached the set yet
    model.scrub = lambda: None
    model.set_time(25)
    response(model, transaction, dle.RCODE_SERVFAIL)
    assert kinds(model) == [dle.TIMEOUT, dle.UNMATCHED]
    assert dle.event_fields(model.events[1])["rclass"] == dle.RCLASS_SERVFAIL
    assert model.histogram[transaction.bucket][dle.COUNTER_TIMEOUT] == 1


def test_unmatched_response():
    model = dle.Model()
    transaction = same_set(1)[0]
    response(model, transaction, 5)
    assert kinds(model) == [dle.UNMATCHED]
    fields = dle.event_fields(model.events[0])
    assert fields["rclass"] == dle.RCLASS_OTHER and fields["bucket"] == transaction.bucket


def test_scrubber_expires_at_age_over_timeout():
    model = dle.Model()
    model.apb_write(dle.ADDRESS_TIMEOUT, 20)
    model.set_time(50)
    query(model, same_set(1)[0])
    model.set_time(70)
    assert model.events == []
    model.set_time(71)
    assert kinds(model) == [dle.TIMEOUT]


def test_sampling_drops_both_sides():
    model = dle.Model()
    transaction = same_set(1)[0]
    model.apb_write(dle.ADDRESS_SAMPLE, (((transaction.signature.sample ^ 1) << 8) | 0x01))
    query(model, transaction)
    response(model, transaction)
    assert model.events == []
    assert model.counters["MESSAGES"] == 2 and model.counters["QUERIES"] == 1
    model.apb_write(dle.ADDRESS_SAMPLE, (transaction.signature.sample << 8) | 0xFF)
    query(model, transaction)
    response(model, transaction)
    assert kinds(model) == [dle.ANSWERED]


# ----------------------------------------------------------------------------
# Histogram and counters
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("latency, shift, expected", [
    (0, 0, 0), (1, 0, 1), (2, 0, 2), (3, 0, 2), (4, 0, 3),
    (1023, 0, 10), (1024, 0, 11), (2047, 0, 11), (1 << 23, 0, 11),
    (7, 3, 0), (8, 3, 1), (15, 3, 1), (16, 3, 2), (0xFFFFFF, 15, 9),
])
def test_latency_bin_edges(latency, shift, expected):
    assert dle.latency_bin(latency, shift) == expected


def test_histogram_counter_saturates():
    model = dle.Model()
    model.histogram[5][dle.COUNTER_TIMEOUT] = 0xFFFE
    model.histogram_add(5, dle.COUNTER_TIMEOUT)
    assert model.histogram[5][dle.COUNTER_TIMEOUT] == 0xFFFF
    model.histogram_add(5, dle.COUNTER_TIMEOUT)
    assert model.histogram[5][dle.COUNTER_TIMEOUT] == 0xFFFF
    assert model.histogram[5][dle.COUNTER_TIMEOUT - 1] == 0


def test_core_counter_wraps():
    model = dle.Model()
    model.counters["MESSAGES"] = 0xFFFFFFFF
    send(model, dns_header(1), flow().metadata(False))
    assert model.counters["MESSAGES"] == 0


def test_window_read_clears_the_word():
    model = dle.Model()
    model.histogram[0x2A5][0] = 3
    model.histogram[0x2A5][15] = 0x1234
    assert model.apb_write(dle.ADDRESS_HIST_SELECT, 0x2A5) is False
    assert model.apb_read(dle.ADDRESS_HIST_DATA) == (3, False)
    assert model.apb_read(dle.ADDRESS_HIST_DATA + 28) == (0x12340000, False)
    assert model.histogram_word(0x2A5) == 0


def test_clear_engine_zeroes_every_word():
    model = dle.Model()
    model.histogram[0][1] = 1
    model.histogram[1023][14] = 9
    model.apb_write(dle.ADDRESS_CTRL, 1)
    assert model.histogram_word(0) == 0 and model.histogram_word(1023) == 0


# ----------------------------------------------------------------------------
# Distributor
# ----------------------------------------------------------------------------
def test_beats_outside_a_message_are_discarded():
    model = dle.Model()
    metadata = flow().metadata(False)
    model.beat(0x12, 1, 1, metadata)
    model.beat(0x34, dle.MASK32, 0, metadata)
    assert model.counters["DISCARDS"] == 2 and model.counters["MESSAGES"] == 0


def test_first_flag_inside_a_message_continues_it():
    model = dle.Model()
    transaction = Transaction(flow(), [b"abcdef"] * 5, 3)
    message = transaction.query()
    assert len(message) > dle.WORD_BYTES
    metadata = FIRST | transaction.flow.metadata(False)
    model.beat(int.from_bytes(message[:32], "little"), dle.MASK32, 0, metadata)
    model.beat(int.from_bytes(message[32:], "little"), (1 << (len(message) - 32)) - 1, 1,
               metadata)
    response(model, transaction)
    assert model.counters["MESSAGES"] == 2
    assert kinds(model) == [dle.ANSWERED]


def test_core_reset_drops_the_open_message():
    model = dle.Model()
    metadata = flow().metadata(False)
    model.beat(0, dle.MASK32, 0, FIRST | metadata)
    model.core_reset()
    model.core_release()
    model.beat(0, 0xFF, 1, metadata)
    assert model.counters["DISCARDS"] == 1 and model.counters["MESSAGES"] == 0


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
def test_register_reset_values_and_fields():
    model = dle.Model()
    assert model.apb_read(dle.ADDRESS_ID) == (0x444C4541, False)
    assert model.apb_read(dle.ADDRESS_TIMEOUT) == (5_000_000, False)
    model.apb_write(dle.ADDRESS_TIMEOUT, 0xFFFFFFFF)
    model.apb_write(dle.ADDRESS_BIN_SHIFT, 0xFFFFFFFF)
    model.apb_write(dle.ADDRESS_SAMPLE, 0xFFFFFFFF)
    assert model.apb_read(dle.ADDRESS_TIMEOUT) == (0x7FFFFF, False)
    assert model.apb_read(dle.ADDRESS_BIN_SHIFT) == (0xF, False)
    assert model.apb_read(dle.ADDRESS_SAMPLE) == (0xFFFF, False)
    model.apb_write(dle.ADDRESS_TIMEOUT | 0x3, 77)
    assert model.apb_read(dle.ADDRESS_TIMEOUT | 0x1) == (77, False)
    model.apb_reset()
    assert model.apb_read(dle.ADDRESS_SAMPLE) == (0, False)
    assert model.apb_read(dle.ADDRESS_TIMEOUT) == (5_000_000, False)


@pytest.mark.parametrize("address", [0x018, 0x024, 0x070, 0x104, 0x140, 0xFFC])
def test_unlisted_address_errors(address):
    model = dle.Model()
    assert model.apb_write(address, 1) is True
    assert model.apb_read(address) == (0, True)


def test_core_accesses_error_while_core_not_ready():
    model = dle.Model()
    model.core_reset()
    assert model.apb_read(dle.ADDRESS_COUNTERS) == (0, True)
    assert model.apb_write(dle.ADDRESS_SNAPSHOT, 1) is True
    assert model.apb_read(dle.ADDRESS_STATUS) == (0, False)
    assert model.apb_read(dle.ADDRESS_TIMEOUT) == (5_000_000, False)
    model.core_release()
    assert model.apb_read(dle.ADDRESS_STATUS) == (1, False)


def test_snapshot_holds_until_the_next_one():
    model = dle.Model()
    send(model, dns_header(1), flow().metadata(False))
    model.apb_write(dle.ADDRESS_SNAPSHOT, 1)
    send(model, dns_header(2), flow().metadata(False))
    messages = dle.ADDRESS_COUNTERS
    malformed = dle.ADDRESS_COUNTERS + 4 * dle.COUNTER_NAMES.index("MALFORMED")
    assert model.apb_read(messages) == (1, False)
    assert model.apb_read(malformed) == (1, False)
    model.apb_write(dle.ADDRESS_SNAPSHOT, 1)
    assert model.apb_read(messages) == (2, False)
