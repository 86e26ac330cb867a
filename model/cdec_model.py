# ======================================================================
# cdec_model.py: reference decoder of the cdec_slice streams
# ======================================================================

from bisect import bisect_right
from dataclasses import dataclass, field

# ----------------------------------------------------------------------
# Status codes and constants
# ----------------------------------------------------------------------

OK = 0
SIZE = 1
BLOCK = 2
SYMBOLS = 3
MAP = 4
INTEGER = 5
MALFORMED = 6
DECODE = 7
HOST_RESET = 8
CORE_RESET = 9
PROTOCOL = 10

CODE_NAMES = {
    OK: "OK",
    SIZE: "SIZE",
    BLOCK: "BLOCK",
    SYMBOLS: "SYMBOLS",
    MAP: "MAP",
    INTEGER: "INTEGER",
    MALFORMED: "MALFORMED",
    DECODE: "DECODE",
    HOST_RESET: "HOST_RESET",
    CORE_RESET: "CORE_RESET",
    PROTOCOL: "PROTOCOL",
}

RAW_CODES = (SIZE, BLOCK, SYMBOLS, MAP, INTEGER, MALFORMED)

# decode causes, byte 5 of a DECODE status beat
CAUSE_NONE = 0
CAUSE_HUFFMAN = 1
CAUSE_ARITH = 2
CAUSE_SERIES = 3
CAUSE_TRAIL = 4

CAUSE_NAMES = {
    CAUSE_NONE: "none",
    CAUSE_HUFFMAN: "huffman",
    CAUSE_ARITH: "arith",
    CAUSE_SERIES: "series",
    CAUSE_TRAIL: "trail",
}

# Undecodable codes other than SIZE and MALFORMED, strongest first
RAW_PRECEDENCE = (BLOCK, SYMBOLS, MAP, INTEGER)

BEAT_BYTES = 32
ALL_KEEP = (1 << BEAT_BYTES) - 1
MAX_SLICE_BYTES = 4096
MAX_RANS_BYTES = 2048
SERIES_PAGES = 16
PAGE_BYTES = 128
MAX_TABLE_SYMBOLS = 64
MAX_ARITH_SYMBOLS = 64
MAX_HUFFMAN_ENTRIES = 16
MAX_HUFFMAN_LENGTH = 16
MAX_FEATURES = 4
MAX_READ_LENGTH = 255
N_BLOCKS = 4
MAX_LANDMARKS = 15

# Codec of every series in profile order: 1 Huffman, 2 rANS, 3 arithmetic
PROFILE_MAP = bytes([1, 1, 1, 1, 3, 1, 1, 1, 1, 2, 2])

# Huffman table of each core series
TABLE_BF = 0
TABLE_CF = 1
TABLE_RL = 2
TABLE_AP = 3
TABLE_NP = 4
TABLE_TS = 5
TABLE_FN = 6
TABLE_FP = 7
N_HUFFMAN_TABLES = 8

CF_DETACHED = 0x02

# Block directory: content id -> (content_type, method)
CONTENT_CORE = 0
CONTENT_BA = 1
CONTENT_QS = 2
CONTENT_MQ = 3
BLOCK_KINDS = {
    CONTENT_CORE: (5, 0),
    CONTENT_BA: (4, 4),
    CONTENT_QS: (4, 4),
    CONTENT_MQ: (4, 6),
}

# m_axis_tuser
USER_RECORD = 0
USER_RAW = 1
USER_STATUS = 2
USER_ABORT = 0x04
USER_UNDECODED = 0x08

# Packet kinds in arrival order of one slice
KIND_CONFIG = "config"
KIND_SLICE = "slice"
KIND_TABLE0 = "table0"
KIND_TABLE1 = "table1"
KIND_OTHER = "other"
NEXT_KIND = {
    KIND_CONFIG: KIND_SLICE,
    KIND_SLICE: KIND_TABLE0,
    KIND_TABLE0: KIND_TABLE1,
    KIND_TABLE1: KIND_CONFIG,
}

RANS_LOW = 1 << 23
ARITH_TOP = 1 << 24
ARITH_INCREMENT = 32
ARITH_LIMIT = 65504
MASK32 = 0xFFFFFFFF


# ----------------------------------------------------------------------
# Beats and records
# ----------------------------------------------------------------------

@dataclass
class Beat:
    data: bytes
    keep: int
    user: int
    last: bool


@dataclass
class Record:
    bf: int
    cf: int
    ap: int
    mq: int
    np: int
    ts: int
    fp: list
    bases: bytes
    quals: bytes

    @property
    def rl(self):
        return len(self.bases)

    @property
    def fn(self):
        return len(self.fp)


@dataclass
class Entry:
    number: int
    kind: str
    packets: list = field(default_factory=list)
    code: int = OK
    cause: int = CAUSE_NONE
    records: list = field(default_factory=list)
    record_counter: int = 0
    out_first: int = 0
    out_count: int = 0

    @property
    def in_first(self):
        return min(packet.first for packet in self.packets)

    @property
    def in_count(self):
        end = max(packet.first + len(packet.beats) for packet in self.packets)
        return end - self.in_first

    @property
    def contiguous(self):
        return self.in_count == sum(len(packet.beats) for packet in self.packets)


class StreamError(Exception):
    """A field runs past its packet or breaks a rule of its section."""


# ----------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------

def keep_span(keep):
    # Bytes counted on a beat: up to the highest byte that tkeep marks
    return keep.bit_length()


def keep_is_legal(keep, last):
    if not last:
        return keep == ALL_KEEP
    return keep != 0 and (keep & (keep + 1)) == 0


def masked_data(beat):
    return bytes(beat.data[k] if (beat.keep >> k) & 1 else 0
                 for k in range(BEAT_BYTES))


@dataclass
class Packet:
    first: int
    beats: list

    @property
    def config_bit(self):
        return self.beats[0].user & 1

    @property
    def keep_ok(self):
        count = len(self.beats)
        return all(keep_is_legal(beat.keep, index == count - 1)
                   for index, beat in enumerate(self.beats))

    @property
    def length(self):
        return BEAT_BYTES * (len(self.beats) - 1) + keep_span(self.beats[-1].keep)

    @property
    def payload(self):
        # Bytes that tkeep does not mark read as zero
        image = b"".join(masked_data(beat) for beat in self.beats)
        return image[:self.length]

    def byte(self, index):
        payload = self.payload
        return payload[index] if index < len(payload) else 0

    @property
    def kind(self):
        if not self.config_bit:
            return KIND_SLICE
        packet_type = self.byte(0)
        if packet_type == 0x01:
            return KIND_CONFIG
        if packet_type == 0x02:
            lane = self.byte(1)
            if lane == 0:
                return KIND_TABLE0
            if lane == 1:
                return KIND_TABLE1
        return KIND_OTHER


def split_packets(beats):
    packets = []
    current = []
    first = 0
    for index, beat in enumerate(beats):
        if not current:
            first = index
        current.append(beat)
        if beat.last:
            packets.append(Packet(first, current))
            current = []
    return packets


# ----------------------------------------------------------------------
# Variable-length integers
# ----------------------------------------------------------------------

class ByteReader:
    def __init__(self, data):
        self.data = data
        self.pos = 0

    def byte(self):
        if self.pos >= len(self.data):
            raise StreamError
        value = self.data[self.pos]
        self.pos += 1
        return value

    def take(self, count):
        if count > len(self.data) - self.pos:
            raise StreamError
        chunk = self.data[self.pos:self.pos + count]
        self.pos += count
        return chunk

    def itf8(self):
        first = self.byte()
        if first < 0x80:
            return first
        if first < 0xC0:
            return ((first & 0x3F) << 8) | self.byte()
        if first < 0xE0:
            return ((first & 0x1F) << 16) | (self.byte() << 8) | self.byte()
        if first < 0xF0:
            value = first & 0x0F
            for _ in range(3):
                value = (value << 8) | self.byte()
            return value
        value = first & 0x0F
        for _ in range(3):
            value = (value << 8) | self.byte()
        last = self.byte()
        if last & 0xF0:
            raise StreamError
        return (value << 4) | last

    def ltf8(self):
        first = self.byte()
        ones = 0
        while ones < 8 and (first << ones) & 0x80:
            ones += 1
        value = first & (0xFF >> (ones + 1)) if ones < 7 else 0
        for _ in range(ones):
            value = (value << 8) | self.byte()
        return value


# ----------------------------------------------------------------------
# Slice configuration packet
# ----------------------------------------------------------------------

@dataclass
class Config:
    code: int = OK
    tables: list = field(default_factory=list)
    arith_symbols: bytes = b""


def parse_config(data):
    config = Config()
    reader = ByteReader(data)
    try:
        reader.byte()
        if reader.take(len(PROFILE_MAP)) != PROFILE_MAP:
            config.code = MAP
            return config

        for _ in range(N_HUFFMAN_TABLES):
            count = reader.byte()
            if count > MAX_HUFFMAN_ENTRIES:
                config.code = MAP
                return config
            entries = []
            for _ in range(count):
                value = reader.byte() | (reader.byte() << 8)
                length = reader.byte()
                if length > MAX_HUFFMAN_LENGTH or (length == 0 and count > 1):
                    config.code = MAP
                    return config
                entries.append((value, length))
            config.tables.append(entries)

        arith_count = reader.byte()
        if arith_count == 0:
            config.code = MAP
            return config
        if arith_count > MAX_ARITH_SYMBOLS:
            config.code = SYMBOLS
            return config
        config.arith_symbols = reader.take(arith_count)
    except StreamError:
        config.code = MAP
        return config

    if reader.pos != len(data):
        config.code = MAP
    return config


# ----------------------------------------------------------------------
# rANS table packet
# ----------------------------------------------------------------------

@dataclass
class RansTable:
    symbol_count: int
    symbols: bytes
    rows: dict


def row_cumulative(row_bytes):
    number = int.from_bytes(row_bytes, "little")
    fields = [(number >> (12 * i)) & 0xFFF for i in range(64)]
    last = fields[0]
    cum = [0] * 65
    for i in range(1, 65):
        cum[i] = fields[i] if i <= last and i < 64 else 4096
    return cum


def parse_table(data):
    padded = data + bytes(max(0, 160 - len(data)))
    symbol_count = padded[2]
    row_count = min(padded[3], 64)
    symbols = padded[32:96]
    order = padded[96:160]
    rows = {}
    for k in range(row_count):
        start = 160 + 96 * k
        if start + 96 > len(data):
            break
        rows[order[k] & 0x3F] = row_cumulative(data[start:start + 96])
    return RansTable(symbol_count, symbols, rows)


# ----------------------------------------------------------------------
# Slice packet headers
# ----------------------------------------------------------------------

@dataclass
class SliceHeader:
    malformed: bool = False
    length: int = 0
    n_records: int = 0
    record_counter: int = 0
    blocks: dict = field(default_factory=dict)


def parse_slice(data, real_length):
    header = SliceHeader()
    reader = ByteReader(data)
    try:
        header.length = int.from_bytes(reader.take(4), "little")
        reader.itf8()
        reader.itf8()
        reader.itf8()
        header.n_records = reader.itf8()
        if not 1 <= header.n_records <= 0xFFFF:
            raise StreamError
        header.record_counter = reader.ltf8() & MASK32
        reader.ltf8()
        if reader.itf8() != N_BLOCKS:
            raise StreamError
        landmarks = reader.itf8()
        if landmarks > MAX_LANDMARKS:
            raise StreamError
        for _ in range(landmarks):
            reader.itf8()
        if reader.itf8() != header.n_records:
            raise StreamError
        if reader.itf8() != N_BLOCKS:
            raise StreamError

        for _ in range(N_BLOCKS):
            method = reader.byte()
            content_type = reader.byte()
            content_id = reader.itf8()
            compressed_size = reader.itf8()
            raw_size = reader.itf8()
            if content_id not in BLOCK_KINDS or content_id in header.blocks:
                raise StreamError
            if BLOCK_KINDS[content_id] != (content_type, method):
                raise StreamError
            if content_id in (CONTENT_BA, CONTENT_QS) and compressed_size == 0:
                raise StreamError
            header.blocks[content_id] = (raw_size, reader.take(compressed_size))

        if reader.pos != len(data):
            raise StreamError
    except StreamError:
        header.malformed = True
    if header.length != real_length:
        header.malformed = True
    return header


# ----------------------------------------------------------------------
# rANS order-1 block
# ----------------------------------------------------------------------

def find_symbol(cum, slot):
    # Highest index whose cumulative frequency does not exceed the slot
    if all(cum[i] <= cum[i + 1] for i in range(63)):
        return bisect_right(cum, slot, 0, 64) - 1
    return max(i for i in range(64) if cum[i] <= slot)


def rans_steps(size):
    quarter = size // 4
    steps = [(j, j * quarter + i) for i in range(quarter) for j in range(4)]
    steps += [(3, position) for position in range(4 * quarter, size)]
    return steps


def rans_decode(data, size, table):
    """Returns the output bytes (None where not decoded) and the error flag."""
    out = [None] * size
    if size == 0:
        return out, False
    if len(data) < 16:
        return out, True

    states = [int.from_bytes(data[4 * j:4 * j + 4], "little") for j in range(4)]
    pos = 16
    contexts = [0, 0, 0, 0]
    for j, position in rans_steps(size):
        cum = table.rows.get(contexts[j])
        if cum is None:
            return out, True
        x = states[j]
        slot = x & 0xFFF
        s = find_symbol(cum, slot)
        freq = (cum[s + 1] - cum[s]) & MASK32
        x = (freq * (x >> 12) + slot - cum[s]) & MASK32
        while x < RANS_LOW:
            if pos >= len(data):
                return out, True
            x = ((x << 8) | data[pos]) & MASK32
            pos += 1
        states[j] = x
        out[position] = table.symbols[s]
        contexts[j] = s
    return out, False


# ----------------------------------------------------------------------
# Adaptive arithmetic block
# ----------------------------------------------------------------------

def arith_decode(data, count, symbols):
    """Returns the decoded bytes and the error flag."""
    out = []
    if count == 0:
        return out, False
    if len(data) < 5:
        return out, True

    freq = [1] * len(symbols)
    code = int.from_bytes(data[1:5], "big")
    span = MASK32
    pos = 5
    for _ in range(count):
        total = sum(freq)
        step = span // total
        value = min(code // step, total - 1)
        low = 0
        s = 0
        while low + freq[s] <= value:
            low += freq[s]
            s += 1
        code -= step * low
        span = step * freq[s]
        while span < ARITH_TOP:
            if pos >= len(data):
                return out, True
            span = (span << 8) & MASK32
            code = ((code << 8) | data[pos]) & MASK32
            pos += 1
        out.append(symbols[s])
        freq[s] += ARITH_INCREMENT
        if total + ARITH_INCREMENT > ARITH_LIMIT:
            freq = [(f + 1) >> 1 for f in freq]
    return out, False


# ----------------------------------------------------------------------
# Canonical Huffman core block
# ----------------------------------------------------------------------

def canonical_codes(entries):
    """Maps (length, code) to value for a table without length-0 entries."""
    order = sorted(range(len(entries)), key=lambda i: (entries[i][1], i))
    codes = {}
    code = 0
    previous = None
    for i in order:
        value, length = entries[i]
        if previous is not None:
            code = (code + 1) << (length - previous)
        codes[(length, code)] = value
        previous = length
    return codes


class HuffmanDecoder:
    def __init__(self, data, tables):
        self.data = data
        self.bit = 0
        self.tables = []
        for entries in tables:
            if len(entries) == 1 and entries[0][1] == 0:
                self.tables.append(("constant", entries[0][0]))
            elif entries:
                self.tables.append(("codes", canonical_codes(entries)))
            else:
                self.tables.append(("empty", None))

    def read_bit(self):
        if self.bit >= 8 * len(self.data):
            raise StreamError
        value = (self.data[self.bit >> 3] >> (7 - (self.bit & 7))) & 1
        self.bit += 1
        return value

    def decode(self, table):
        kind, contents = self.tables[table]
        if kind == "empty":
            raise StreamError
        if kind == "constant":
            return contents
        code = 0
        for length in range(1, MAX_HUFFMAN_LENGTH + 1):
            code = (code << 1) | self.read_bit()
            value = contents.get((length, code))
            if value is not None:
                return value
        raise StreamError


# ----------------------------------------------------------------------
# Record walk
# ----------------------------------------------------------------------

class WalkStop(Exception):
    def __init__(self, cause):
        super().__init__(CAUSE_NAMES[cause])
        self.cause = cause


class SeriesReader:
    def __init__(self, values):
        self.values = values
        self.pos = 0

    def fits(self, count):
        end = self.pos + count
        return end <= len(self.values) and None not in self.values[self.pos:end]

    def take(self, count):
        chunk = self.values[self.pos:self.pos + count]
        self.pos += count
        return bytes(chunk)


def huffman_field(huffman, table):
    try:
        return huffman.decode(table)
    except StreamError:
        raise WalkStop(CAUSE_HUFFMAN) from None


def walk_records(header, config, bases, quals, mapping):
    """Returns the records sent and the cause that stopped the walk
    (CAUSE_NONE when every record was sent).

    Every Huffman field of a record is read before its checks at the
    header: the arithmetic value first, then both series."""
    huffman = HuffmanDecoder(header.blocks[CONTENT_CORE][1], config.tables)
    bases_reader = SeriesReader(bases)
    quals_reader = SeriesReader(quals)
    records = []
    try:
        for index in range(header.n_records):
            bf = huffman_field(huffman, TABLE_BF)
            cf = huffman_field(huffman, TABLE_CF) & 0xFF
            rl = huffman_field(huffman, TABLE_RL)
            if not 1 <= rl <= MAX_READ_LENGTH:
                raise WalkStop(CAUSE_HUFFMAN)
            ap = huffman_field(huffman, TABLE_AP)
            np = 0
            ts = 0
            if cf & CF_DETACHED:
                np = huffman_field(huffman, TABLE_NP)
                ts = huffman_field(huffman, TABLE_TS)
            fn = huffman_field(huffman, TABLE_FN)
            if fn > MAX_FEATURES:
                raise WalkStop(CAUSE_HUFFMAN)
            fp = [huffman_field(huffman, TABLE_FP) for _ in range(fn)]

            # header checks
            if index >= len(mapping):
                raise WalkStop(CAUSE_ARITH)
            if not (bases_reader.fits(rl) and quals_reader.fits(rl)):
                raise WalkStop(CAUSE_SERIES)
            mq = mapping[index]
            read_bases = bases_reader.take(rl)
            read_quals = quals_reader.take(rl)
            records.append(Record(bf, cf, ap, mq, np, ts, fp, read_bases, read_quals))
    except WalkStop as stop:
        return records, stop.cause
    return records, CAUSE_NONE


# ----------------------------------------------------------------------
# Output beats
# ----------------------------------------------------------------------

def put16(buffer, offset, value):
    buffer[offset] = value & 0xFF
    buffer[offset + 1] = (value >> 8) & 0xFF


def record_beats(number, index, record):
    header = bytearray(BEAT_BYTES)
    put16(header, 0, number)
    put16(header, 2, index)
    put16(header, 4, record.bf)
    header[6] = record.cf & 0xFF
    header[7] = record.mq & 0xFF
    put16(header, 8, record.rl)
    put16(header, 10, record.ap)
    put16(header, 12, record.np)
    put16(header, 14, record.ts)
    header[16] = record.fn & 0xFF
    for k, position in enumerate(record.fp):
        put16(header, 18 + 2 * k, position)

    beats = [Beat(bytes(header), ALL_KEEP, USER_RECORD, False)]
    for series in (record.bases, record.quals):
        for start in range(0, len(series), BEAT_BYTES):
            chunk = series[start:start + BEAT_BYTES]
            data = chunk + bytes(BEAT_BYTES - len(chunk))
            beats.append(Beat(data, ALL_KEEP, USER_RECORD, False))
    beats[-1].last = True
    return beats


def raw_beats(data):
    user = USER_RAW | USER_UNDECODED
    beats = []
    for start in range(0, max(len(data), 1), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        beats.append(Beat(chunk + bytes(BEAT_BYTES - len(chunk)), keep, user, False))
    beats[-1].last = True
    return beats


def pass_through_beats(packet):
    user = USER_RAW | USER_UNDECODED
    return [Beat(masked_data(beat), beat.keep, user, beat.last) for beat in packet.beats]


def status_beat(number, records, code, record_counter, bases=0, undecoded=None,
                cause=CAUSE_NONE):
    if (code == DECODE) != (cause != CAUSE_NONE):
        raise ValueError("a decode cause goes with code DECODE only")
    data = bytearray(BEAT_BYTES)
    put16(data, 0, number)
    put16(data, 2, records)
    data[4] = code
    data[5] = cause
    data[8:12] = (record_counter & MASK32).to_bytes(4, "little")
    data[12:16] = (bases & MASK32).to_bytes(4, "little")
    if undecoded is None:
        undecoded = code in RAW_CODES
    user = USER_STATUS
    if undecoded:
        user |= USER_UNDECODED
    return Beat(bytes(data), ALL_KEEP, user, True)


def record_bases(records):
    return sum(record.rl for record in records)


def reset_status_beat(entry, code, records):
    """Status beat of a slice aborted by a reset after the host accepted
    its first records whole. A record cut by the reset is not counted."""
    if entry.kind == "protocol":
        raise ValueError("a discarded packet has no abort status")
    if records > len(entry.records):
        raise ValueError("more records accepted than the slice sends")
    return status_beat(entry.number & 0xFFFF, records, code, entry.record_counter,
                       record_bases(entry.records[:records]),
                       undecoded=entry.code in RAW_CODES)


# ----------------------------------------------------------------------
# Slice decision and decode
# ----------------------------------------------------------------------

def block_pages(size):
    """Series buffer pages that a rANS block of size symbols takes: one for
    every 128 bytes or part of them in each quarter, quarter 3 holding
    the remainder too."""
    quarter = size // 4
    return 3 * -(-quarter // PAGE_BYTES) + -(-(size - 3 * quarter) // PAGE_BYTES)


def block_fits(content_id, size, lanes):
    # With one lane the bases block is written whole before the qualities
    # decode, so no page of it returns in time and it must fit the pool.
    if size > MAX_RANS_BYTES:
        return False
    return lanes > 1 or content_id != CONTENT_BA or block_pages(size) <= SERIES_PAGES


def slice_outcome(entry, lanes=2):
    """Fills in the entry's code, records and counter; returns its output beats."""
    config_packet, slice_packet, table0_packet, table1_packet = entry.packets
    number = entry.number & 0xFFFF

    # Pass-through on the length field alone
    first = slice_packet.beats[0]
    if first.keep & 0xF == 0xF and int.from_bytes(first.data[:4], "little") > MAX_SLICE_BYTES:
        entry.code = SIZE
        return pass_through_beats(slice_packet) + [status_beat(number, 0, SIZE, 0)]

    stored = slice_packet.payload[:MAX_SLICE_BYTES]
    header = parse_slice(stored, slice_packet.length)
    entry.record_counter = header.record_counter

    config = parse_config(config_packet.payload)
    tables = [parse_table(table0_packet.payload), parse_table(table1_packet.payload)]

    if header.malformed or not all(packet.keep_ok for packet in entry.packets):
        entry.code = MALFORMED
    else:
        found = set()
        for content_id in (CONTENT_BA, CONTENT_QS):
            if not block_fits(content_id, header.blocks[content_id][0], lanes):
                found.add(BLOCK)
        if any(table.symbol_count > MAX_TABLE_SYMBOLS for table in tables):
            found.add(SYMBOLS)
        if config.code != OK:
            found.add(config.code)
        if header.blocks[CONTENT_MQ][0] != header.n_records:
            found.add(INTEGER)
        entry.code = next((code for code in RAW_PRECEDENCE if code in found), OK)

    if entry.code != OK:
        return raw_beats(stored) + [status_beat(number, 0, entry.code, entry.record_counter)]

    decoded = []
    lane_failed = False
    for lane, content_id in enumerate((CONTENT_BA, CONTENT_QS)):
        raw_size, data = header.blocks[content_id]
        values, error = rans_decode(data, raw_size, tables[lane])
        decoded.append(values)
        lane_failed |= error

    # raw_size equals n_records here, so an arithmetic stream that runs
    # out always leaves a record without its value and stops the walk.
    raw_size, data = header.blocks[CONTENT_MQ]
    mapping, _ = arith_decode(data, raw_size, config.arith_symbols)

    # A lane error that no record reached shows in the trailing check.
    records, cause = walk_records(header, config, decoded[0], decoded[1], mapping)
    if cause == CAUSE_NONE and lane_failed:
        cause = CAUSE_TRAIL
    entry.records = records
    entry.cause = cause
    entry.code = OK if cause == CAUSE_NONE else DECODE

    beats = []
    for index, record in enumerate(records):
        beats += record_beats(number, index, record)
    beats.append(status_beat(number, len(records), entry.code, entry.record_counter,
                             record_bases(records), cause=entry.cause))
    return beats


@dataclass
class StreamResult:
    beats: list
    entries: list
    waiting: list


def decode_stream(beats, lanes=2):
    """Decodes an input beat sequence into the output of an uninterrupted
    run of a block built with the given number of lanes."""
    entries = []
    expected = KIND_CONFIG
    config_packet = None
    open_slice = None
    number = 0

    for packet in split_packets(beats):
        kind = packet.kind
        if kind != expected:
            entries.append(Entry(number, "protocol", [packet], PROTOCOL))
            number += 1
            continue

        if kind == KIND_CONFIG:
            config_packet = packet
        elif kind == KIND_SLICE:
            open_slice = Entry(number, "slice", [config_packet, packet])
            entries.append(open_slice)
            number += 1
        else:
            open_slice.packets.append(packet)
        expected = NEXT_KIND[kind]

    out = []
    finished = []
    waiting = []
    for entry in entries:
        # A slice without both tables holds up every later entry
        if waiting or (entry.kind == "slice" and len(entry.packets) < 4):
            waiting.append(entry)
            continue
        entry.out_first = len(out)
        if entry.kind == "protocol":
            out.append(status_beat(entry.number & 0xFFFF, 0, PROTOCOL, 0))
        else:
            out += slice_outcome(entry, lanes)
        entry.out_count = len(out) - entry.out_first
        finished.append(entry)
    return StreamResult(out, finished, waiting)


# ----------------------------------------------------------------------
# Output stream reader
# ----------------------------------------------------------------------

def read_output(beats):
    """Splits output beats into (kind, contents) items, checking the framing."""
    items = []
    packet = []
    for beat in beats:
        packet.append(beat)
        if not beat.last:
            continue
        kind = packet[0].user & 3
        if any((item.user & 3) != kind for item in packet):
            raise ValueError("mixed beat types in one packet")
        if kind == USER_STATUS:
            if len(packet) != 1:
                raise ValueError("status beat inside a packet")
            data = packet[0].data
            items.append(("status", {
                "number": int.from_bytes(data[0:2], "little"),
                "records": int.from_bytes(data[2:4], "little"),
                "code": data[4],
                "cause": data[5],
                "record_counter": int.from_bytes(data[8:12], "little"),
                "bases": int.from_bytes(data[12:16], "little"),
            }))
        elif kind == USER_RECORD:
            items.append(("record", parse_record_packet(packet)))
        else:
            data = b"".join(beat.data[:keep_span(beat.keep)] for beat in packet)
            items.append(("raw", data))
        packet = []
    if packet:
        raise ValueError("output ends inside a packet")
    return items


def parse_record_packet(packet):
    header = packet[0].data
    rl = int.from_bytes(header[8:10], "little")
    fn = header[16]
    series_beats = -(-rl // BEAT_BYTES)
    if len(packet) != 1 + 2 * series_beats:
        raise ValueError("record packet length does not match RL")
    bases = b"".join(beat.data for beat in packet[1:1 + series_beats])
    quals = b"".join(beat.data for beat in packet[1 + series_beats:])
    if any(bases[rl:]) or any(quals[rl:]):
        raise ValueError("nonzero bytes past RL")
    record = Record(
        bf=int.from_bytes(header[4:6], "little"),
        cf=header[6],
        ap=int.from_bytes(header[10:12], "little"),
        mq=header[7],
        np=int.from_bytes(header[12:14], "little"),
        ts=int.from_bytes(header[14:16], "little"),
        fp=[int.from_bytes(header[18 + 2 * k:20 + 2 * k], "little") for k in range(min(fn, 4))],
        bases=bases[:rl],
        quals=quals[:rl],
    )
    return {
        "number": int.from_bytes(header[0:2], "little"),
        "index": int.from_bytes(header[2:4], "little"),
        "record": record,
    }
