from dataclasses import dataclass, field

LINE_BYTES = 64
BEAT_BYTES = 32
ROW_ELEMENTS = 64
TILE_ROWS = 16
TILE_BEATS = 8

FORMAT_24 = 1
FORMAT_FP8 = 2

MASK_FETCH_LIMIT = 72
PAIR_FETCH_LIMIT = 40
ADDRESS_MASK = (1 << 48) - 1


@dataclass
class Command:
    tile_base: int
    ptr_addr: int
    format: int
    rows: int


@dataclass
class Tile:
    beats: list
    dtype: int
    error: bool
    row_length: bool
    format_error: bool
    row_count: bool
    weight_lines: set = field(default_factory=set)
    pointer_lines: set = field(default_factory=set)


class Memory:
    """Byte-addressed image. Reading a byte that was never written is an error,
    so a generator that forgets to fill a fetched line is caught here."""

    def __init__(self):
        self.bytes = {}

    def write(self, address, data):
        for offset, value in enumerate(data):
            self.bytes[(address + offset) & ADDRESS_MASK] = value & 0xFF

    def defined(self, address):
        return (address & ADDRESS_MASK) in self.bytes

    def read(self, address, count):
        out = bytearray()
        for offset in range(count):
            key = (address + offset) & ADDRESS_MASK
            if key not in self.bytes:
                raise KeyError(f"byte 0x{key:012x} read but never written")
            out.append(self.bytes[key])
        return bytes(out)

    def line(self, line_address):
        return self.read(line_address, LINE_BYTES)


def lines_of(start, length):
    if length <= 0:
        return set()
    first = start // LINE_BYTES
    last = (start + length - 1) // LINE_BYTES
    return {(index * LINE_BYTES) & ADDRESS_MASK for index in range(first, last + 1)}


def fetch_limit(is_pair):
    return PAIR_FETCH_LIMIT if is_pair else MASK_FETCH_LIMIT


def row_extents(pointers, rows):
    """Start offset, extent and malformed flag of each row."""
    out = []
    highest_start = None
    for i in range(rows):
        start = pointers[i]
        end = pointers[i + 1]
        malformed = end < start or (highest_start is not None and start < highest_start)
        out.append((start, end - start, malformed))
        highest_start = start if highest_start is None else max(highest_start, start)
    return out


def decode_row(data, is_pair):
    """Decodes one row from its bytes, which are already cut to the row's extent
    and padded with zeros. Returns the 64 elements and the format error."""
    elements = [0] * ROW_ELEMENTS
    if not is_pair:
        mask = int.from_bytes(data[0:8], "little")
        packed = 8
        for j in range(ROW_ELEMENTS):
            if (mask >> j) & 1:
                elements[j] = data[packed]
                packed += 1
        return elements, False

    bad = False
    for group in range(16):
        index_byte = data[group // 2]
        nibble = (index_byte >> (4 * (group % 2))) & 0xF
        low = nibble & 3
        high = (nibble >> 2) & 3
        if low >= high:
            bad = True
            continue
        elements[4 * group + low] = data[8 + 2 * group]
        elements[4 * group + high] = data[8 + 2 * group + 1]
    return elements, bad


def fetch_tile(memory, command):
    is_pair = bool(command.format & FORMAT_24)
    dtype = 1 if command.format & FORMAT_FP8 else 0
    rows = [[0] * ROW_ELEMENTS for _ in range(TILE_ROWS)]
    row_length = False
    format_error = False
    weight_lines = set()
    pointer_lines = set()

    if command.rows == 0 or command.rows > TILE_ROWS:
        return Tile(pack_beats(rows), dtype, True, False, False, True)

    table_address = command.ptr_addr & ~1 & ADDRESS_MASK
    table_bytes = 2 * (command.rows + 1)
    pointer_lines = lines_of(table_address, table_bytes)
    raw = memory.read(table_address, table_bytes)
    pointers = [int.from_bytes(raw[2 * i:2 * i + 2], "little") for i in range(command.rows + 1)]

    limit = fetch_limit(is_pair)
    needed = limit
    for row, (start, extent, malformed) in enumerate(row_extents(pointers, command.rows)):
        if malformed:
            row_length = True
            continue
        fetched = min(extent, limit)
        address = (command.tile_base + start) & ADDRESS_MASK
        weight_lines |= lines_of(address, fetched)
        data = memory.read(address, fetched) + bytes(limit - fetched)
        elements, bad = decode_row(data, is_pair)
        if not is_pair:
            needed = 8 + bin(int.from_bytes(data[0:8], "little")).count("1")
        if needed > fetched:
            row_length = True
        if bad:
            format_error = True
        rows[row] = elements

    error = row_length or format_error
    return Tile(pack_beats(rows), dtype, error, row_length, format_error, False,
                weight_lines, pointer_lines)


def pack_beats(rows):
    beats = []
    for beat in range(TILE_BEATS):
        word = 0
        for half in range(2):
            row = rows[2 * beat + half]
            for j, value in enumerate(row):
                word |= value << (512 * half + 8 * j)
        beats.append(word)
    return beats
