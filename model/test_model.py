#!/usr/bin/env python3
# ======================================================================
# test_model.py: round-trip and rule tests of the reference model
# ======================================================================

import random
import subprocess
import sys
import traceback
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

from cdec_encoder import (  # noqa: E402
    RangeEncoder, arith_encode, build_rans_table,
    encode_slice, huffman_codes, huffman_lengths, itf8, ltf8, normalize,
    packet_beats, rans_encode,
)
from cdec_model import (  # noqa: E402
    ALL_KEEP, BLOCK, CONTENT_BA, CONTENT_CORE, CONTENT_MQ, CONTENT_QS, DECODE,
    INTEGER, MALFORMED, MAP, OK, PROFILE_MAP, PROTOCOL, SIZE, SYMBOLS,
    TABLE_AP, TABLE_NP, TABLE_RL, USER_RAW, USER_STATUS, USER_UNDECODED,
    CORE_RESET, HOST_RESET, USER_RECORD,
    CAUSE_ARITH, CAUSE_HUFFMAN, CAUSE_NONE, CAUSE_SERIES, CAUSE_TRAIL,
    Beat, ByteReader, HuffmanDecoder, StreamError, arith_decode, decode_stream,
    parse_table, rans_decode, rans_steps, read_output, reset_status_beat, status_beat,
)
from cdec_records import make_records, quality_alphabet  # noqa: E402


# ----------------------------------------------------------------------
# Slice runners
# ----------------------------------------------------------------------

def small_records(seed, count=3, **options):
    rng = random.Random(seed)
    options.setdefault("alphabet", quality_alphabet(rng, 12))
    return make_records(rng, count, **options)


def beats_of(packets):
    beats = []
    for data, config in packets:
        beats += packet_beats(data, config)
    return beats


def run_packets(packets):
    result = decode_stream(beats_of(packets))
    return result.entries, read_output(result.beats), result


def run_build(build):
    entries, items, _ = run_packets(build.packets())
    assert len(entries) == 1
    return entries[0], items


def expect_code(build, code):
    entry, items = run_build(build)
    assert entry.code == code, "got code %d, expected %d" % (entry.code, code)
    assert items[-1][0] == "status" and items[-1][1]["code"] == code
    return entry, items


# ----------------------------------------------------------------------
# Variable-length integers
# ----------------------------------------------------------------------

def test_itf8_lengths():
    cases = [(0, 1), (0x7F, 1), (0x80, 2), (0x3FFF, 2), (0x4000, 3), (0x1FFFFF, 3),
             (0x200000, 4), (0xFFFFFFF, 4), (0x10000000, 5), (0xFFFFFFFF, 5), (-1, 5)]
    for value, size in cases:
        data = itf8(value)
        assert len(data) == size, (value, data)
        reader = ByteReader(data)
        assert reader.itf8() == value & 0xFFFFFFFF
        assert reader.pos == size


def test_itf8_known_bytes():
    assert itf8(-1) == bytes([0xFF, 0xFF, 0xFF, 0xFF, 0x0F])
    assert itf8(0x80) == bytes([0x80, 0x80])
    assert itf8(0x4000) == bytes([0xC0, 0x40, 0x00])
    assert itf8(0x12345678) == bytes([0xF1, 0x23, 0x45, 0x67, 0x08])


def test_itf8_fifth_byte_upper_bits():
    for last in (0x10, 0x80, 0xF0):
        try:
            ByteReader(bytes([0xF0, 0, 0, 0, last])).itf8()
        except StreamError:
            continue
        raise AssertionError("upper bits of byte 4 accepted")


def test_itf8_past_end():
    for data in (b"", b"\x80", b"\xC0\x00", b"\xE0\x00\x00", b"\xF0\x00\x00\x00"):
        try:
            ByteReader(data).itf8()
        except StreamError:
            continue
        raise AssertionError("short ITF8 accepted: %r" % data)


def test_ltf8_lengths():
    bits = [7, 14, 21, 28, 35, 42, 49, 56, 64]
    for size, width in enumerate(bits, start=1):
        for value in ((1 << width) - 1, 1 << (width - 1)):
            data = ltf8(value)
            assert len(data) == size, (value, data)
            reader = ByteReader(data)
            assert reader.ltf8() == value
            assert reader.pos == size


def test_ltf8_known_bytes():
    assert ltf8(1 << 35) == bytes([0xF8, 0x08, 0x00, 0x00, 0x00, 0x00])
    assert ltf8((1 << 64) - 1) == bytes([0xFF] * 9)
    assert ltf8(0x0123456789ABCD) == bytes([0xFD, 0x23, 0x45, 0x67, 0x89, 0xAB, 0xCD])
    assert ltf8(0xFE23456789ABCD) == bytes([0xFE, 0xFE, 0x23, 0x45, 0x67, 0x89, 0xAB, 0xCD])


# ----------------------------------------------------------------------
# rANS
# ----------------------------------------------------------------------

def test_normalize_totals():
    rng = random.Random(5)
    for symbols in (1, 2, 5, 40, 64):
        counts = {s: rng.choice((1, 1, 2, 50, 3000)) for s in range(symbols)}
        freq = normalize(counts)
        assert sum(freq.values()) == 4096
        assert set(freq) == set(counts)
        assert min(freq.values()) >= 1


def test_rans_round_trip():
    rng = random.Random(7)
    for size in (1, 2, 3, 4, 5, 7, 8, 9, 100, 601, 2048):
        for alphabet in (b"ACGTN", bytes(range(1, 64)), bytes(range(0, 64))):
            values = bytes(rng.choice(alphabet) for _ in range(size))
            table = build_rans_table(values, 1)
            data = rans_encode(values, table)
            decoded, error = rans_decode(data, size, parse_table(table.packet()))
            assert not error and bytes(decoded) == values, (size, alphabet[:4])


def test_rans_reads_whole_stream():
    rng = random.Random(8)
    values = bytes(rng.choice(b"ACGT") for _ in range(400))
    table = build_rans_table(values, 0)
    data = rans_encode(values, table)
    assert len(data) > 16
    _, error = rans_decode(data[:-1], len(values), parse_table(table.packet()))
    assert error


def test_rans_step_order():
    assert rans_steps(9)[:8] == [(0, 0), (1, 2), (2, 4), (3, 6), (0, 1), (1, 3), (2, 5), (3, 7)]
    assert rans_steps(9)[8:] == [(3, 8)]
    assert rans_steps(3) == [(3, 0), (3, 1), (3, 2)]


def test_rans_row_layout():
    values = b"\x00" + b"AC" * 8
    table = build_rans_table(values, 0)
    table.freq[0] = {0: 1000, 2: 3096}
    row = int.from_bytes(table.row(0), "little")
    fields = [(row >> (12 * i)) & 0xFFF for i in range(64)]
    assert fields[0] == 2
    assert fields[1] == 1000 and fields[2] == 1000
    assert not any(fields[3:])


def test_rans_single_successor():
    values = b"A" * 64
    table = build_rans_table(values, 0)
    assert table.symbols == [0, ord("A")]
    assert table.freq[0] == {1: 4096} and table.freq[1] == {1: 4096}
    row = int.from_bytes(table.row(1), "little")
    assert row & 0xFFF == 1 and row >> 12 == 0
    data = rans_encode(values, table)
    assert len(data) == 16
    decoded, error = rans_decode(data, len(values), parse_table(table.packet()))
    assert not error and bytes(decoded) == values


def test_rans_missing_row():
    values = b"ACGTACGTTTGA" * 4
    table = build_rans_table(values, 0)
    data = rans_encode(values, table)
    packet = table.packet(rows=[context for context in table.order
                                if table.symbols[context] != ord("G")])
    decoded, error = rans_decode(data, len(values), parse_table(packet))
    assert error
    assert None in decoded


def test_rans_cut_row():
    # A last row with 65 to 95 of its 96 bytes is not loaded, and the
    # complete row of its context stays.
    rng = random.Random(9)
    values = bytes(rng.choice(b"\x00ACGT") for _ in range(300))
    table = build_rans_table(values, 0)
    data = rans_encode(values, table)
    packet = table.packet()
    other = table.row(table.order[-1])
    for length in (65, 80, 95):
        cut = bytearray(packet)
        cut[3] += 1
        cut[96 + len(table.order)] = 0
        cut = bytes(cut) + other[:length]
        parsed = parse_table(cut)
        assert parsed.rows == parse_table(packet).rows, length
        decoded, error = rans_decode(data, len(values), parsed)
        assert not error and bytes(decoded) == values
        whole = parse_table(bytes(cut) + other[length:])
        assert whole.rows[0] != parsed.rows[0]

    # A cut row that is the only row of its context leaves the context
    # without a row.
    parsed = parse_table(packet[:-20])
    assert table.order[-1] not in parsed.rows
    assert len(parsed.rows) == len(table.order) - 1
    _, error = rans_decode(data, len(values), parsed)
    assert error


def test_block_limit_by_lanes():
    # Blocks of 17 pages are BLOCK with one lane and decode with two
    records = small_records(41, 9, read_lengths=[255] * 8 + [7])
    assert sum(record.rl for record in records) == 2047
    build = encode_slice(records)
    for lanes, code in ((1, BLOCK), (2, OK)):
        result = decode_stream(beats_of(build.packets()), lanes)
        assert result.entries[0].code == code, lanes
    records[-1].bases = records[-1].bases[:5]
    records[-1].quals = records[-1].quals[:5]
    build = encode_slice(records)
    for lanes in (1, 2):
        assert decode_stream(beats_of(build.packets()), lanes).entries[0].code == OK

    # The qualities block has no such limit
    build = encode_slice(records)
    quals = b"".join(record.quals for record in records) + bytes([30, 31])
    table = build_rans_table(quals, 1)
    block = build.block(CONTENT_QS)
    block.data = rans_encode(quals, table)
    block.raw_size = len(quals)
    build.tables[1] = table
    assert block.raw_size == 2047
    assert decode_stream(beats_of(build.packets()), 1).entries[0].code != BLOCK


def test_rans_64_and_65_symbols():
    table = build_rans_table(bytes(range(0, 64)) * 3, 1)
    assert table.symbol_count == 64 and len(table.order) == 64
    assert table.packet()[3] == 64
    table = build_rans_table(bytes(range(1, 65)) * 3, 1)
    assert table.symbol_count == 65
    assert table.packet()[2] == 65 and table.packet()[3] == 0
    assert len(table.packet()) == 160


# ----------------------------------------------------------------------
# Arithmetic coder
# ----------------------------------------------------------------------

def test_arith_round_trip():
    rng = random.Random(11)
    carries = 0
    for symbols, count in ((1, 10), (2, 300), (8, 1000), (64, 5000), (64, 20000)):
        weights = [1.0 / (k + 1) for k in range(symbols)]
        indices = rng.choices(range(symbols), weights, k=count)
        data = arith_encode(indices, symbols)
        alphabet = bytes(range(symbols))
        decoded, error = arith_decode(data, count, alphabet)
        assert not error and decoded == [alphabet[k] for k in indices], (symbols, count)
        encoder = RangeEncoder()
        freq = [1] * symbols
        for s in indices[:2000]:
            total = sum(freq)
            encoder.encode(sum(freq[:s]), freq[s], total)
            freq[s] += 32
            if total + 32 > 65504:
                freq = [(f + 1) >> 1 for f in freq]
        carries += encoder.carries
    assert carries > 0, "no carry reached the cache"


def test_arith_runs_out():
    rng = random.Random(12)
    indices = [rng.randrange(20) for _ in range(200)]
    data = arith_encode(indices, 20)
    decoded, error = arith_decode(data[:-1], 200, bytes(range(20)))
    assert error and len(decoded) < 200
    decoded, error = arith_decode(data[:4], 1, bytes(range(20)))
    assert error and decoded == []


# ----------------------------------------------------------------------
# Huffman
# ----------------------------------------------------------------------

def test_huffman_lengths_limit():
    fibonacci = [1, 1]
    while len(fibonacci) < 16:
        fibonacci.append(fibonacci[-1] + fibonacci[-2])
    lengths = huffman_lengths(dict(enumerate(fibonacci)))
    assert max(lengths.values()) <= 16
    assert sum(2.0 ** -length for length in lengths.values()) == 1.0
    assert huffman_lengths({5: 9}) == {5: 0}
    assert huffman_lengths({}) == {}


def test_huffman_canonical_example():
    entries = [(10, 2), (11, 1), (12, 3), (13, 3)]
    assert huffman_codes(entries) == {11: (0, 1), 10: (2, 2), 12: (6, 3), 13: (7, 3)}
    # Bits 0 10 110 111 0, then padding
    data = bytes([0b01011011, 0b10000000])
    decoder = HuffmanDecoder(data, [entries])
    assert [decoder.decode(0) for _ in range(5)] == [11, 10, 12, 13, 11]


def test_huffman_constant_and_empty():
    decoder = HuffmanDecoder(b"", [[(77, 0)], []])
    assert decoder.decode(0) == 77 and decoder.decode(0) == 77
    try:
        decoder.decode(1)
    except StreamError:
        return
    raise AssertionError("empty table decoded")


def test_huffman_no_match_and_run_out():
    decoder = HuffmanDecoder(bytes([0xC0]), [[(1, 1), (2, 2)]])
    try:
        decoder.decode(0)
    except StreamError:
        pass
    else:
        raise AssertionError("code 11 matched")
    decoder = HuffmanDecoder(b"", [[(1, 1), (2, 2)]])
    try:
        decoder.decode(0)
    except StreamError:
        return
    raise AssertionError("empty stream decoded")


# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

def test_slice_round_trip():
    rng = random.Random(21)
    for seed in range(12):
        records = make_records(random.Random(seed), rng.randint(1, 13),
                               alphabet=quality_alphabet(rng, rng.randint(8, 63)),
                               detached=rng.random())
        order = list(range(4))
        rng.shuffle(order)
        build = encode_slice(records, record_counter=rng.randrange(1 << 40),
                             landmarks=tuple(range(rng.randint(0, 15))),
                             block_order=tuple(order), ref_seq_id=rng.choice((-1, 0, 20)))
        entry, items = expect_code(build, OK)
        assert entry.records == records
        assert [item[1]["record"] for item in items[:-1]] == records
        assert items[-1][1]["record_counter"] == build.header["record_counter"] & 0xFFFFFFFF


def test_record_beat_layout():
    records = small_records(30, 1, read_lengths=33, features=[3], detached=1.0)
    result = decode_stream(beats_of(encode_slice(records).packets()))
    beats = result.beats
    assert len(beats) == 1 + 2 + 2 + 1
    header = beats[0].data
    record = records[0]
    assert header[8:10] == (33).to_bytes(2, "little")
    assert header[16] == 3 and header[17] == 0
    assert header[18:24] == b"".join(p.to_bytes(2, "little") for p in record.fp)
    assert header[24:32] == bytes(8)
    assert beats[2].data == record.bases[32:33] + bytes(31)
    assert [beat.last for beat in beats] == [False] * 4 + [True, True]
    assert all(beat.keep == ALL_KEEP and beat.user == 0 for beat in beats[:5])
    assert beats[5].user == USER_STATUS


def test_map_rules():
    base = small_records(31)

    def fresh():
        return encode_slice(base)

    build = fresh()
    build.map = PROFILE_MAP[:4] + bytes([1]) + PROFILE_MAP[5:]
    expect_code(build, MAP)

    build = fresh()
    build.huffman[TABLE_AP] = [(value, 5) for value in range(17)]
    expect_code(build, MAP)

    build = fresh()
    build.huffman[TABLE_NP] = [(1, 17)]
    expect_code(build, MAP)

    build = fresh()
    build.huffman[TABLE_NP] = [(1, 0), (2, 0)]
    expect_code(build, MAP)

    build = fresh()
    build.config_tail = b"\x00"
    expect_code(build, MAP)

    build = fresh()
    packets = build.packets()
    packets[0] = (packets[0][0][:-1], True)
    entries, _, _ = run_packets(packets)
    assert entries[0].code == MAP

    build = fresh()
    build.arith_symbols = b""
    packets = build.packets()
    entries, _, _ = run_packets(packets)
    assert entries[0].code == MAP


def test_symbols_rules():
    base = small_records(32)
    build = encode_slice(base, arith_symbols=range(65))
    expect_code(build, SYMBOLS)

    # The map is read first
    build = encode_slice(base, arith_symbols=range(65))
    build.map = bytes(11)
    expect_code(build, MAP)

    build = encode_slice(base, arith_symbols=range(64))
    expect_code(build, OK)


def test_header_rules():
    base = small_records(33)

    def header(name, value):
        build = encode_slice(base)
        build.header[name] = value
        return build

    expect_code(header("n_records", 0), MALFORMED)
    expect_code(header("n_records", 65536), MALFORMED)
    expect_code(header("slice_n_records", 4), MALFORMED)
    expect_code(header("slice_n_blocks", 3), MALFORMED)

    build = encode_slice(base, landmarks=tuple(range(16)))
    expect_code(build, MALFORMED)
    build = encode_slice(base, landmarks=tuple(range(15)))
    expect_code(build, OK)

    for content_id, field, value in ((CONTENT_BA, "method", 6), (CONTENT_QS, "content_type", 5),
                                     (CONTENT_MQ, "content_id", 4),
                                     (CONTENT_BA, "compressed_size", 0)):
        build = encode_slice(base)
        block = build.block(content_id)
        setattr(block, field, value)
        if field == "compressed_size":
            block.data = b""
        expect_code(build, MALFORMED)

    build = encode_slice(base)
    packets = build.packets()
    data = packets[1][0] + b"\x00"
    packets[1] = ((len(data)).to_bytes(4, "little") + data[4:], False)
    entries, _, _ = run_packets(packets)
    assert entries[0].code == MALFORMED


def test_record_counter_reporting():
    base = small_records(34)
    build = encode_slice(base, record_counter=0x1234567890)
    build.header["n_blocks"] = 5
    entry, items = expect_code(build, MALFORMED)
    assert items[-1][1]["record_counter"] == 0x34567890

    build = encode_slice(base, record_counter=0x1234567890)
    build.raw_fields["start_pos"] = bytes([0xFF, 0, 0, 0, 0x20])
    entry, items = expect_code(build, MALFORMED)
    assert items[-1][1]["record_counter"] == 0


def test_raw_packet_contents():
    base = small_records(35)
    build = encode_slice(base)
    build.block(CONTENT_MQ).raw_size = 7
    entry, items = expect_code(build, INTEGER)
    assert items[0] == ("raw", build.slice_packet())
    result = decode_stream(beats_of(build.packets()))
    assert all(beat.user == USER_RAW | USER_UNDECODED for beat in result.beats[:-1])
    assert result.beats[-1].user == USER_STATUS | USER_UNDECODED
    length = len(build.slice_packet())
    assert result.beats[-2].keep == (1 << (length % 32 or 32)) - 1


def test_size_pass_through():
    base = small_records(36)
    build = encode_slice(base)
    build.length_field = 4097
    packets = build.packets()
    entry, items = expect_code(build, SIZE)
    assert items[0] == ("raw", packets[1][0])
    assert items[-1][1]["record_counter"] == 0

    build = encode_slice(base)
    build.length_field = 4096
    expect_code(build, MALFORMED)


def test_malformed_cut_to_4096():
    base = small_records(37)
    build = encode_slice(base)
    packets = build.packets()
    data = packets[1][0] + bytes(5000)
    packets[1] = (data, False)
    entries, items, result = run_packets(packets)
    assert entries[0].code == MALFORMED
    assert items[0] == ("raw", data[:4096])
    assert entries[0].out_count == 128 + 1


def test_code_precedence():
    long_reads = small_records(38, 14, read_lengths=150)

    build = encode_slice(long_reads, arith_symbols=range(65))
    expect_code(build, BLOCK)

    build = encode_slice(long_reads)
    build.header["n_landmarks"] = 1
    build.landmarks = [0, 0]
    expect_code(build, MALFORMED)

    build = encode_slice(long_reads)
    build.length_field = 5000
    expect_code(build, SIZE)

    base = small_records(39)
    build = encode_slice(base, arith_symbols=range(70))
    build.block(CONTENT_MQ).raw_size = 9
    expect_code(build, SYMBOLS)

    build = encode_slice(base)
    build.map = bytes(11)
    build.block(CONTENT_MQ).raw_size = 9
    expect_code(build, MAP)


def test_tkeep_rules():
    base = small_records(40)
    build = encode_slice(base)
    for packet_index in range(4):
        beats_per_packet = [packet_beats(data, config) for data, config in build.packets()]
        beats_per_packet[packet_index][-1].keep = 0x5
        beats = [beat for beats in beats_per_packet for beat in beats]
        entry = decode_stream(beats).entries[0]
        assert entry.code == MALFORMED, packet_index


def test_protocol_rules():
    first = encode_slice(small_records(41))
    second = encode_slice(small_records(42))

    # Slice packet with no configuration ahead of it
    packets = [first.packets()[1]] + second.packets()
    entries, items, _ = run_packets(packets)
    assert [entry.code for entry in entries] == [PROTOCOL, OK]
    assert [entry.number for entry in entries] == [0, 1]
    assert items[0] == ("status", {"number": 0, "records": 0, "code": PROTOCOL,
                                   "cause": 0, "record_counter": 0, "bases": 0})

    # A configuration packet between a slice and its tables
    packets = first.packets()
    packets.insert(2, second.packets()[0])
    entries, items, _ = run_packets(packets + second.packets())
    assert [entry.code for entry in entries] == [OK, PROTOCOL, OK]
    assert [entry.number for entry in entries] == [0, 1, 2]
    assert not entries[0].contiguous


def test_walk_rules():
    # RL is a constant table, so a constant 0 keeps the bits aligned
    base = small_records(43, 3, detached=0.0)
    build = encode_slice(base)
    assert build.huffman[TABLE_RL] == [(150, 0)]
    build.huffman[TABLE_RL] = [(0, 0)]
    entry, _ = expect_code(build, DECODE)
    assert entry.records == []

    base = small_records(44, 3, detached=0.0)
    base[2].cf = 0x03
    build = encode_slice(base)
    build.huffman[TABLE_NP] = []
    entry, _ = expect_code(build, DECODE)
    assert len(entry.records) == 2

    base = small_records(45, 8)
    build = encode_slice(base)
    core = build.block(CONTENT_CORE)
    assert len(core.data) >= 4
    core.data = core.data[:len(core.data) // 2]
    entry, _ = expect_code(build, DECODE)
    assert 0 < len(entry.records) < 8


def test_rans_decode_keeps_whole_records():
    base = small_records(46, 8, read_lengths=50)
    for cut in (1, 3, 6, 20, 60):
        build = encode_slice(base)
        block = build.block(CONTENT_BA)
        data = block.data[:-cut]
        block.data = data
        table = parse_table(build.table_packet(0))
        decoded, error = rans_decode(data, 400, table)
        assert error
        whole = 0
        while whole < 8 and None not in decoded[50 * whole:50 * whole + 50]:
            whole += 1
        entry, _ = expect_code(build, DECODE)
        assert len(entry.records) == whole and entry.records == base[:whole], cut


def test_slice_numbers_wrap():
    records = small_records(47, 1)
    build = encode_slice(records)
    stray = (bytes([0x07, 0]), True)
    packets = [stray] * 65536 + build.packets()
    result = decode_stream(beats_of(packets))
    last = result.entries[-1]
    assert last.number == 65536 and last.code == OK
    assert read_output(result.beats[last.out_first:])[0][1]["number"] == 0


# ----------------------------------------------------------------------
# Bases on status beats
# ----------------------------------------------------------------------

def status_bytes(beat):
    return int.from_bytes(beat.data[12:16], "little"), beat.data[16:32]


def test_status_bases_sum():
    records = small_records(50, 3, read_lengths=[100, 40, 255])
    result = decode_stream(beats_of(encode_slice(records).packets()))
    bases, tail = status_bytes(result.beats[-1])
    assert bases == 395 and tail == bytes(16)
    assert result.beats[-1].data[12:16] == bytes([0x8B, 0x01, 0, 0])
    assert read_output(result.beats)[-1][1]["bases"] == 395


def test_status_bases_largest_block():
    lengths = [255] * 8 + [8]
    records = small_records(51, len(lengths), read_lengths=lengths)
    entry, items = expect_code(encode_slice(records), OK)
    assert items[-1][1]["bases"] == 2048
    assert items[-1][1]["records"] == 9

    # one base more is a raw slice
    records = small_records(51, len(lengths), read_lengths=lengths[:-1] + [9])
    entry, items = expect_code(encode_slice(records), BLOCK)
    assert items[-1][1]["bases"] == 0


def test_status_bases_decode():
    records = small_records(52, 8, read_lengths=[50, 20, 70, 30, 50, 60, 40, 80])
    build = encode_slice(records)
    core = build.block(CONTENT_CORE)
    core.data = core.data[:len(core.data) // 2]
    entry, items = expect_code(build, DECODE)
    sent = len(entry.records)
    assert 0 < sent < 8
    assert items[-1][1]["bases"] == sum(record.rl for record in records[:sent])


def test_status_bases_raw_and_protocol():
    base = small_records(53, 3, read_lengths=[120, 90, 200])
    builds = []
    build = encode_slice(base)
    build.length_field = 4097
    builds.append((build, SIZE))
    builds.append((encode_slice(small_records(53, 14, read_lengths=150)), BLOCK))
    builds.append((encode_slice(base, arith_symbols=range(65)), SYMBOLS))
    build = encode_slice(base)
    build.map = bytes(11)
    builds.append((build, MAP))
    build = encode_slice(base)
    build.block(CONTENT_MQ).raw_size = 4
    builds.append((build, INTEGER))
    build = encode_slice(base)
    build.header["n_blocks"] = 5
    builds.append((build, MALFORMED))
    for build, code in builds:
        entry, items = expect_code(build, code)
        assert items[-1][1]["bases"] == 0, code
        assert items[-1][1]["records"] == 0, code

    # a discarded packet between two slices with records
    first = encode_slice(small_records(54, 2, read_lengths=[30, 200]))
    second = encode_slice(small_records(55, 2, read_lengths=[7, 9]))
    packets = first.packets() + [second.packets()[1]] + second.packets()
    entries, items, _ = run_packets(packets)
    statuses = [item[1] for item in items if item[0] == "status"]
    assert [status["code"] for status in statuses] == [OK, PROTOCOL, OK]
    assert [status["bases"] for status in statuses] == [230, 0, 16]


def test_reset_status_bases():
    records = small_records(56, 3, read_lengths=[150, 150, 100])
    result = decode_stream(beats_of(encode_slice(records, record_counter=77).packets()))
    entry = result.entries[0]

    # status beat in the FIFO behind the cut record: 2 records, 300 bases
    beat = reset_status_beat(entry, HOST_RESET, 2)
    status = read_output([beat])[0][1]
    assert status == {"number": 0, "records": 2, "code": HOST_RESET, "cause": 0,
                      "record_counter": 77, "bases": 300}
    assert beat.user == USER_STATUS and beat.keep == ALL_KEEP and beat.last

    status = read_output([reset_status_beat(entry, CORE_RESET, 0)])[0][1]
    assert status["bases"] == 0 and status["code"] == CORE_RESET
    status = read_output([reset_status_beat(entry, CORE_RESET, 3)])[0][1]
    assert status["bases"] == 400

    records = small_records(57, 3, read_lengths=[100, 40, 255])
    entry = decode_stream(beats_of(encode_slice(records).packets())).entries[0]
    assert read_output([reset_status_beat(entry, HOST_RESET, 1)])[0][1]["bases"] == 100
    try:
        reset_status_beat(entry, HOST_RESET, 4)
    except ValueError:
        pass
    else:
        raise AssertionError("more records than the slice sends")

    # raw slices keep the undecoded flag and report no bases
    build = encode_slice(small_records(58))
    build.map = bytes(11)
    entry = decode_stream(beats_of(build.packets())).entries[0]
    beat = reset_status_beat(entry, HOST_RESET, 0)
    assert beat.user == USER_STATUS | USER_UNDECODED
    assert status_bytes(beat) == (0, bytes(16))


# ----------------------------------------------------------------------
# Decode causes on status beats
# ----------------------------------------------------------------------

def expect_cause(build, cause, records=None):
    entry, items = expect_code(build, DECODE if cause != CAUSE_NONE else OK)
    assert entry.cause == cause, "got cause %d, expected %d" % (entry.cause, cause)
    assert items[-1][1]["cause"] == cause
    if records is not None:
        assert len(entry.records) == records
    return entry


def arith_cut_at(build, index):
    """Cuts the arithmetic block so that it runs out at record index."""
    block = build.block(CONTENT_MQ)
    for cut in range(1, len(block.data)):
        values, error = arith_decode(block.data[:-cut], block.raw_size, build.arith_symbols)
        if error and len(values) == index:
            block.data = block.data[:-cut]
            return
    raise AssertionError("no cut ends the arithmetic stream at record %d" % index)


def spread_mq(records, seed):
    rng = random.Random(seed)
    for record in records:
        record.mq = rng.randrange(64)
    return records


def lane_block(build, content_id, values):
    lane = 0 if content_id == CONTENT_BA else 1
    table = build_rans_table(values, lane)
    block = build.block(content_id)
    block.data = rans_encode(values, table)
    block.raw_size = len(values)
    build.tables[lane] = table


def test_cause_huffman():
    # FN above 4, RL of 0, core block cut short
    expect_cause(encode_slice(small_records(60, 3, features=[1, 5, 0])), CAUSE_HUFFMAN, 1)

    build = encode_slice(small_records(61, 3, detached=0.0))
    build.huffman[TABLE_RL] = [(0, 0)]
    expect_cause(build, CAUSE_HUFFMAN, 0)

    build = encode_slice(small_records(63, 8))
    core = build.block(CONTENT_CORE)
    core.data = core.data[:len(core.data) // 2]
    entry = expect_cause(build, CAUSE_HUFFMAN)
    assert 0 < len(entry.records) < 8


def test_cause_arith():
    records = spread_mq(small_records(64, 6, read_lengths=40), 64)
    build = encode_slice(records, arith_symbols=range(64))
    arith_cut_at(build, 2)
    entry = expect_cause(build, CAUSE_ARITH, 2)
    assert entry.records == records[:2]

    build = encode_slice(records, arith_symbols=range(64))
    build.block(CONTENT_MQ).data = build.block(CONTENT_MQ).data[:4]
    expect_cause(build, CAUSE_ARITH, 0)


def test_cause_series():
    # past the end of either block
    for content_id in (CONTENT_BA, CONTENT_QS):
        records = small_records(65, 4, read_lengths=50)
        build = encode_slice(records)
        series = b"".join(record.bases if content_id == CONTENT_BA else record.quals
                          for record in records)
        lane_block(build, content_id, series[:140])
        expect_cause(build, CAUSE_SERIES, 2)

    # bytes missing from either lane
    for content_id in (CONTENT_BA, CONTENT_QS):
        build = encode_slice(small_records(66, 4, read_lengths=150))
        build.block(content_id).data = build.block(content_id).data[:16]
        expect_cause(build, CAUSE_SERIES, 0)


def test_cause_trail():
    # A lane that fails past the bytes of the last record
    for content_id in (CONTENT_BA, CONTENT_QS):
        records = small_records(67, 3, read_lengths=[20, 30, 10])
        spare = small_records(68, 2, read_lengths=150)
        build = encode_slice(records)
        series = b"".join(record.bases if content_id == CONTENT_BA else record.quals
                          for record in records + spare)
        lane_block(build, content_id, series)
        entry = expect_cause(build, CAUSE_NONE, 3)
        block = build.block(content_id)
        block.data = block.data[:-3]
        entry = expect_cause(build, CAUSE_TRAIL, 3)
        assert entry.records == records


def test_cause_priority():
    # Huffman fields come before the header checks of their record
    records = spread_mq(small_records(69, 5, read_lengths=100, features=[0, 0, 5, 0, 0]), 69)
    build = encode_slice(records, arith_symbols=range(64))
    arith_cut_at(build, 2)
    expect_cause(build, CAUSE_HUFFMAN, 2)

    records = small_records(70, 5, read_lengths=100, features=[0, 0, 5, 0, 0])
    build = encode_slice(records)
    lane_block(build, CONTENT_BA, b"".join(record.bases for record in records)[:250])
    expect_cause(build, CAUSE_HUFFMAN, 2)

    # the arithmetic value before the series
    records = spread_mq(small_records(71, 5, read_lengths=100), 71)
    build = encode_slice(records, arith_symbols=range(64))
    arith_cut_at(build, 2)
    lane_block(build, CONTENT_QS, b"".join(record.quals for record in records)[:250])
    expect_cause(build, CAUSE_ARITH, 2)

    # a lane that fails where a record reads is a series stop, not a
    # trailing one
    records = small_records(72, 4, read_lengths=100)
    build = encode_slice(records)
    block = build.block(CONTENT_QS)
    block.data = block.data[:-3]
    expect_cause(build, CAUSE_SERIES)


def test_cause_none_elsewhere():
    entry = expect_cause(encode_slice(small_records(73, 3)), CAUSE_NONE, 3)
    for code in (HOST_RESET, CORE_RESET):
        for records in (0, 2):
            assert reset_status_beat(entry, code, records).data[5:8] == bytes(3)

    build = encode_slice(small_records(74, 3))
    build.map = bytes(11)
    entry, items = expect_code(build, MAP)
    assert entry.cause == CAUSE_NONE and items[-1][1]["cause"] == 0

    stray = (bytes([0x07, 0]), True)
    entries, items, _ = run_packets([stray])
    assert items == [("status", {"number": 0, "records": 0, "code": PROTOCOL, "cause": 0,
                                 "record_counter": 0, "bases": 0})]

    # an abort beat of a DECODE slice carries no cause
    build = encode_slice(small_records(75, 3, features=[1, 5, 0]))
    entry = expect_cause(build, CAUSE_HUFFMAN, 1)
    beat = reset_status_beat(entry, HOST_RESET, 1)
    assert beat.data[4] == HOST_RESET and beat.data[5:8] == bytes(3)

    for code, cause in ((DECODE, CAUSE_NONE), (OK, CAUSE_TRAIL), (PROTOCOL, CAUSE_ARITH)):
        try:
            status_beat(0, 0, code, 0, cause=cause)
        except ValueError:
            pass
        else:
            raise AssertionError("cause %d accepted with code %d" % (cause, code))


# ----------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------

def read_words(path):
    lines = path.read_text().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py, do not edit"
    words = [int(line, 16) for line in lines[1:]]
    assert words[0] == len(words) - 1
    return words[1:]


def test_case_files_decode():
    cases = HERE.parent / "tests" / "cases"
    names = sorted(folder.name for folder in cases.iterdir())
    assert names == ["bases", "basic", "causes", "counters", "cuts", "errors", "limits",
                     "long", "one_lane", "pages", "resets", "workload"], names
    for name in names:
        beats = []
        for word in read_words(cases / name / "in.hex"):
            assert word >> 293 == 0
            beats.append(Beat((word & ((1 << 256) - 1)).to_bytes(32, "little"),
                              (word >> 256) & ALL_KEEP, (word >> 288) & 0xF,
                              bool((word >> 292) & 1)))
        expected = read_words(cases / name / "out.hex")
        result = decode_stream(beats, 1 if name == "one_lane" else 2)
        assert len(result.beats) == len(expected)
        for beat, word in zip(result.beats, expected):
            assert word >> 297 == 0
            assert beat.data == (word & ((1 << 256) - 1)).to_bytes(32, "little")
            assert beat.keep == (word >> 256) & ALL_KEEP
            assert beat.user == (word >> 288) & 0xFF
            assert beat.last == bool((word >> 296) & 1)

        slices = read_words(cases / name / "slices.hex")
        assert len(slices) == len(result.entries)
        in_next = out_next = 0
        for word, entry in zip(slices, result.entries):
            fields = [(word >> shift) & 0xFFFF for shift in (80, 64, 48, 32, 16)]
            code = (word >> 8) & 0xFF
            assert word & 0xFF == 0
            assert fields == [entry.in_first, entry.in_count, entry.out_first,
                              entry.out_count, len(entry.records)]
            assert code == entry.code
            assert entry.in_first == in_next and entry.out_first == out_next
            in_next += entry.in_count
            out_next += entry.out_count
            status = result.beats[entry.out_first + entry.out_count - 1]
            assert status.user & 3 == USER_STATUS
            assert status.data[2:4] == fields[4].to_bytes(2, "little")
            assert (status.data[4] == DECODE) == (status.data[5] != 0)
            assert status.data[5] == entry.cause <= CAUSE_TRAIL and status.data[6:8] == bytes(2)
            headers = [beat for index, beat in enumerate(result.beats[
                entry.out_first:entry.out_first + entry.out_count - 1])
                if beat.user & 3 == USER_RECORD and (index == 0 or result.beats[
                    entry.out_first + index - 1].last)]
            rl_sum = sum(int.from_bytes(beat.data[8:10], "little") for beat in headers)
            assert status_bytes(status) == (rl_sum, bytes(16))
        assert in_next == len(beats) and out_next == len(expected)


def test_one_lane_cases():
    # The cases of the one-lane runs give the same output with one lane
    cases = HERE.parent / "tests" / "cases"
    for name in ("basic", "workload", "errors", "causes", "cuts"):
        beats = []
        for word in read_words(cases / name / "in.hex"):
            beats.append(Beat((word & ((1 << 256) - 1)).to_bytes(32, "little"),
                              (word >> 256) & ALL_KEEP, (word >> 288) & 0xF,
                              bool((word >> 292) & 1)))
        assert decode_stream(beats, 1).beats == decode_stream(beats, 2).beats, name


def test_cases_current():
    command = [sys.executable, str(HERE / "gen_cases.py"), "--check"]
    completed = subprocess.run(command, capture_output=True, text=True, cwd=HERE)
    assert completed.returncode == 0, completed.stdout + completed.stderr


# ----------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL " + name)
            traceback.print_exc()
        else:
            passed += 1
            print("ok   " + name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
