#!/usr/bin/env python3

ID_VALUE = 0x5051_4403

ADDRESS = {
    "ID": 0x000,
    "CTRL": 0x004,
    "STATUS": 0x008,
    "EVENTS": 0x00C,
    "IRQ_ENABLE": 0x010,
    "PAGES_DONE": 0x014,
    "PAGES_DROPPED": 0x018,
    "VALUES_SENT": 0x01C,
    "VALUES_FILTERED": 0x020,
    "BITMAP": 0x100,
}

EVENT_NAMES = [
    "PAGE_DONE",
    "DROP_HEADER",
    "DROP_NO_DICT",
    "LEVELS_SHORT",
    "INDICES_SHORT",
    "INDEX_WIDTH",
    "INDEX_RANGE",
    "DICT_LARGE",
    "LEVEL_LENGTH",
    "MALFORMED",
    "BITMAP_REJECTED",
]
EVENT = {name: 1 << bit for bit, name in enumerate(EVENT_NAMES)}
EVENT_MASK = (1 << len(EVENT_NAMES)) - 1

KIND_HEADER = 0
KIND_DICT = 1
KIND_LEVELS = 2
KIND_INDICES = 3

MAX_LEVEL_COUNT = 65536
MAX_LEVEL_BYTES = 1024
MAX_DICT_ENTRIES = 512
MAX_INDEX_WIDTH = 9
MASK32 = 0xFFFF_FFFF
MASK64 = (1 << 64) - 1


class ModelError(Exception):
    pass


# hybrid encoding

def leb128(value, length=None):
    out = []
    while True:
        byte = value & 0x7F
        value >>= 7
        if value:
            out.append(byte | 0x80)
        else:
            out.append(byte)
            break
    if length is not None:
        if length < len(out):
            raise ModelError(f"header needs {len(out)} bytes, not {length}")
        while len(out) < length:
            out[-1] |= 0x80
            out.append(0)
    return bytes(out)


def bit_pack(values, width):
    accumulator = 0
    for position, value in enumerate(values):
        if value >> width:
            raise ModelError(f"value {value} does not fit in {width} bits")
        accumulator |= value << (position * width)
    length = (len(values) * width + 7) // 8
    return accumulator.to_bytes(length, "little")


def bit_unpack(data, width, count):
    accumulator = int.from_bytes(data, "little")
    mask = (1 << width) - 1
    return [(accumulator >> (position * width)) & mask for position in range(count)]


def rle_run(count, value, width, header_length=None):
    if value >> width:
        raise ModelError(f"run value {value} does not fit in {width} bits")
    return leb128(count << 1, header_length) + value.to_bytes((width + 7) // 8, "little")


def packed_run(values, width, header_length=None):
    if len(values) % 8:
        raise ModelError("a bit-packed run holds whole groups of eight")
    groups = len(values) // 8
    return leb128((groups << 1) | 1, header_length) + bit_pack(values, width)


def encode_runs(runs, width):
    """runs: list of (kind, values, header_length); kind 'rle' or 'packed'."""
    out = bytearray()
    for kind, values, header_length in runs:
        if kind == "rle":
            if values and any(value != values[0] for value in values):
                raise ModelError("an RLE run repeats one value")
            value = values[0] if values else 0
            out += rle_run(len(values), value, width, header_length)
        elif kind == "rle_value":
            count, value = values
            out += rle_run(count, value, width, header_length)
        elif kind == "packed":
            out += packed_run(values, width, header_length)
        elif kind == "raw":
            out += bytes(values)
        else:
            raise ModelError(f"unknown run kind {kind}")
    return bytes(out)


def decode_hybrid(data, width, limit, whole=False):
    """Decode up to limit values; returns (values, malformed).

    The section ends at the end of data, at a run header of more than three
    bytes, and at limit values unless whole is set. With whole set the runs
    after the limit are still parsed, header by header, as the index section's
    are; a run there that the end of data cuts short sets nothing, since its
    values are unused. A cut run that holds values within the limit is not
    defined by the specification, so the model refuses it.
    """
    values = []
    position = 0
    while position < len(data) and (whole or len(values) < limit):
        used = len(values) < limit
        header = 0
        header_bytes = 0
        while True:
            if position >= len(data):
                if used:
                    raise ModelError("section ends inside a run header")
                return values[:limit], False
            byte = data[position]
            position += 1
            header |= (byte & 0x7F) << (7 * header_bytes)
            header_bytes += 1
            if not byte & 0x80:
                break
            if header_bytes == 3:
                return values[:limit], True
        count = header >> 1
        length = count * width if header & 1 else (width + 7) // 8
        if position + length > len(data):
            if used:
                raise ModelError("section ends inside a run")
            return values[:limit], False
        run = data[position:position + length]
        position += length
        if not used:
            continue
        if header & 1:
            values += bit_unpack(run, width, count * 8)
        else:
            value = int.from_bytes(run, "little")
            if value >> width:
                raise ModelError("RLE value wider than the section's width")
            values += [value] * count
    return values[:limit], False


# beats

class Beat:
    __slots__ = ("kind", "last", "keep", "data")

    def __init__(self, kind, last, keep, data):
        self.kind = kind
        self.last = last
        self.keep = keep
        self.data = data

    def valid_bytes(self):
        return self.keep.bit_length() if self.last else 8


def keep_for(count, rng):
    if count == 0:
        return 0
    low = rng.getrandbits(count - 1) if count > 1 else 0
    return (1 << (count - 1)) | low


def section_beats(kind, payload, rng):
    """Beats of a level or index section; random filler beyond the valid bytes."""
    beats = []
    if not payload:
        return [Beat(kind, True, 0, rng.getrandbits(64))]
    for start in range(0, len(payload), 8):
        chunk = payload[start:start + 8]
        last = start + 8 >= len(payload)
        filler = rng.getrandbits(64)
        data = int.from_bytes(chunk, "little")
        data |= (filler >> (8 * len(chunk))) << (8 * len(chunk)) if len(chunk) < 8 else 0
        keep = keep_for(len(chunk), rng) if last else rng.getrandbits(8)
        beats.append(Beat(kind, last, keep, data & MASK64))
    return beats


def dictionary_beats(entries, rng):
    return [Beat(KIND_DICT, position == len(entries) - 1, rng.getrandbits(8), entry)
            for position, entry in enumerate(entries)]


def header_word(level_count, level_width, max_level, level_bytes, reserved=0):
    return ((level_count & 0x1FFFF)
            | (level_width & 3) << 17
            | (max_level & 3) << 19
            | (level_bytes & 0x7FF) << 21
            | (reserved & MASK32) << 32)


def header_beat(level_count, level_width, max_level, level_bytes, reserved=0):
    return Beat(KIND_HEADER, True, 0xFF, header_word(level_count, level_width, max_level, level_bytes, reserved))


# pages

class Header:
    def __init__(self, word):
        self.level_count = word & 0x1FFFF
        self.level_width = (word >> 17) & 3
        self.max_level = (word >> 19) & 3
        self.level_bytes = (word >> 21) & 0x7FF

    def fault(self):
        if self.level_count == 0 or self.level_count > MAX_LEVEL_COUNT:
            return True
        if self.level_width == 3:
            return True
        if self.level_width == 0:
            return False
        if self.level_bytes > MAX_LEVEL_BYTES:
            return True
        return self.max_level == 0 or self.max_level >> self.level_width != 0


class PageResult:
    def __init__(self, level_count):
        self.level_count = level_count
        self.values = []
        self.events = 0
        self.uncertain = 0
        self.early = False
        self.filtered = 0

    def tail_empty_allowed(self):
        """A trailing beat with no value may close a page whose last value is not its last level."""
        if not self.values:
            return True
        return self.early or self.values[-1][0] != self.level_count - 1


def decode_page(header, level_data, index_data, dictionary, dict_size, bitmap):
    """level_data/index_data: bytes, or None for a section that never came."""
    result = PageResult(header.level_count)
    level_count = header.level_count
    if header.level_width == 0:
        levels_present = [True] * level_count
    else:
        data = level_data if level_data is not None else b""
        if level_data is None:
            if header.level_bytes != 0:
                result.uncertain |= EVENT["LEVEL_LENGTH"]
        elif len(data) != header.level_bytes:
            result.events |= EVENT["LEVEL_LENGTH"]
        data = data[:header.level_bytes]
        levels, malformed = decode_hybrid(data, header.level_width, level_count)
        if malformed:
            result.events |= EVENT["MALFORMED"]
        if len(levels) < level_count:
            result.events |= EVENT["LEVELS_SHORT"]
            result.early = True
        levels_present = [level == header.max_level for level in levels]

    present_count = sum(levels_present)
    data = index_data if index_data is not None else b""
    if not data:
        indices = []
    elif data[0] == 0:
        indices = [0] * present_count
    elif data[0] > MAX_INDEX_WIDTH:
        result.events |= EVENT["INDEX_WIDTH"]
        indices = []
    else:
        indices, malformed = decode_hybrid(data[1:], data[0], present_count, whole=True)
        if malformed:
            result.events |= EVENT["MALFORMED"]

    rank = 0
    for offset, present in enumerate(levels_present):
        if not present:
            continue
        if rank >= len(indices):
            result.events |= EVENT["INDICES_SHORT"]
            result.early = True
            break
        index = indices[rank]
        if index >= dict_size:
            result.events |= EVENT["INDEX_RANGE"]
        else:
            selected = bitmap[index]
            if selected is None:
                raise ModelError(f"bitmap bit {index} is undefined since the core reset")
            if selected:
                result.values.append((offset, dictionary[index], rank))
            else:
                result.filtered += 1
        rank += 1
    result.events |= EVENT["PAGE_DONE"]
    return result


class Page:
    def __init__(self, header, dropped, dictionary, dict_size, bitmap):
        self.header = header
        self.dropped = dropped
        self.expect = KIND_LEVELS if header.level_width != 0 else KIND_INDICES
        self.level_data = None
        self.index_data = None
        self.dictionary = dictionary
        self.dict_size = dict_size
        self.bitmap = bitmap


class Block:
    """State of the block as firmware and the input see it."""

    def __init__(self):
        self.pages = []
        self.accepted = 0
        self.queue = []
        self.gate = None
        # set while the bench holds the east port low, so a page stays in flight and a dictionary waits
        self.pages_held = False
        self.reset()

    def reset(self):
        self.enable = False
        self.resync = False
        self.bitmap_ready = False
        self.dict_valid = False
        self.dict_size = 0
        self.dictionary = [0] * MAX_DICT_ENTRIES
        self.bitmap = [None] * MAX_DICT_ENTRIES
        self.events = 0
        self.uncertain = 0
        self.irq_enable = 0
        self.pages_done = 0
        self.pages_dropped = 0
        self.values_sent = 0
        self.values_filtered = 0
        self.page = None
        self.section = None
        # beats of the queue that the port has taken into the input buffer
        self.buffered = 0

    # input

    def blocked(self):
        if not self.queue:
            return True
        if self.gate is not None and self.accepted >= self.gate:
            return True
        if not self.enable:
            return True
        beat = self.queue[0]
        if self.resync:
            return False
        if self.section is None and beat.kind == KIND_HEADER and not self.bitmap_ready:
            return True
        if self.section is None and beat.kind == KIND_DICT and self.pages_held:
            return True
        return False

    def advance(self):
        while not self.blocked():
            self.accept(self.queue.pop(0))
        self.fill()
        self.present()

    def fill(self):
        # the port fills the two-entry buffer only while ENABLE is 1; what it holds stays there while ENABLE is 0
        if self.enable:
            room = 2 if self.gate is None else max(0, min(2, self.gate - self.accepted))
            self.buffered = min(room, len(self.queue))
        else:
            self.buffered = min(self.buffered, len(self.queue))

    def header_waiting(self):
        return (self.buffered != 0 and self.queue[0].kind == KIND_HEADER and self.section is None
                and not self.resync and not self.bitmap_ready)

    def present(self):
        # a header or dictionary that waits at the input already ends the page's missing sections, and a
        # later RESYNC that discards it leaves the page ended
        if not self.queue or not self.enable or self.resync or self.section is not None:
            return
        if self.gate is not None and self.accepted >= self.gate:
            return
        if self.page is not None and self.queue[0].kind in (KIND_HEADER, KIND_DICT):
            self.close_page()

    def accept(self, beat):
        self.accepted += 1
        if self.resync:
            if beat.last:
                self.resync = False
            return
        if self.section is None:
            self.start_section(beat.kind)
        section = self.section
        if section["kind"] != beat.kind:
            raise ModelError("s_axis_tuser changed inside a section")
        if beat.kind == KIND_DICT:
            if section["count"] < MAX_DICT_ENTRIES:
                self.dictionary[section["count"]] = beat.data
            section["count"] += 1
        else:
            section["bytes"] += beat.data.to_bytes(8, "little")[:beat.valid_bytes()]
        section["beats"] += 1
        if beat.last:
            self.section = None
            self.end_section(section)

    def start_section(self, kind):
        self.section = {"kind": kind, "bytes": bytearray(), "count": 0, "beats": 0}
        if kind == KIND_DICT:
            self.close_page()
            self.bitmap_ready = False
            self.dict_valid = False
            self.dict_size = 0

    def end_section(self, section):
        kind = section["kind"]
        data = bytes(section["bytes"])
        if kind == KIND_HEADER:
            if section["beats"] != 1:
                raise ModelError("a page header is one beat")
            self.close_page()
            header = Header(int.from_bytes(data[:8].ljust(8, b"\0"), "little"))
            if header.fault():
                self.flag("DROP_HEADER")
                self.pages_dropped += 1
                self.page = Page(header, True, None, 0, None)
            elif not self.dict_valid:
                self.flag("DROP_NO_DICT")
                self.pages_dropped += 1
                self.page = Page(header, True, None, 0, None)
            else:
                self.page = Page(header, False, list(self.dictionary), self.dict_size, list(self.bitmap))
        elif kind == KIND_DICT:
            if section["count"] > MAX_DICT_ENTRIES:
                self.flag("DICT_LARGE")
            else:
                self.dict_valid = True
                self.dict_size = section["count"]
        elif kind == KIND_LEVELS:
            page = self.page
            if page is not None and page.expect == KIND_LEVELS:
                page.level_data = data
                page.expect = KIND_INDICES
            else:
                self.close_page()
                self.flag("MALFORMED")
        else:
            page = self.page
            if page is not None and page.expect == KIND_LEVELS:
                page.expect = KIND_INDICES
            if page is not None and page.expect == KIND_INDICES:
                page.index_data = data
                page.expect = None
                self.close_page()
            else:
                self.flag("MALFORMED")

    def close_page(self):
        page = self.page
        self.page = None
        if page is None or page.dropped:
            return
        result = decode_page(page.header, page.level_data, page.index_data,
                             page.dictionary, page.dict_size, page.bitmap)
        self.events |= result.events
        self.uncertain |= result.uncertain
        self.pages_done = (self.pages_done + 1) & MASK32
        self.values_sent = (self.values_sent + len(result.values)) & MASK32
        self.values_filtered = (self.values_filtered + result.filtered) & MASK32
        self.pages.append(result)

    def flag(self, name):
        self.events |= EVENT[name]

    # registers

    def write(self, address, data, in_flight=False):
        """Returns True when the write ends with apb_pslverr."""
        address &= 0xFFC
        if address == ADDRESS["CTRL"]:
            if data & 2:
                # the write executes while ENABLE still holds its old value, so a beat at the head of the input
                # buffer is discarded in that cycle even when the same write clears ENABLE
                head_taken = self.enable and not self.resync and self.buffered != 0
                self.resync = True
                if head_taken and not data & 1:
                    self.accept(self.queue.pop(0))
                    self.buffered -= 1
            self.enable = bool(data & 1)
            self.bitmap_ready = bool(data & 4)
        elif address == ADDRESS["EVENTS"]:
            self.events &= ~data
            self.uncertain &= ~data
        elif address == ADDRESS["IRQ_ENABLE"]:
            self.irq_enable = data & EVENT_MASK
        elif ADDRESS["BITMAP"] <= address < ADDRESS["BITMAP"] + 64:
            if self.bitmap_ready or in_flight or (self.page is not None and not self.page.dropped):
                self.flag("BITMAP_REJECTED")
                return True
            word = (address - ADDRESS["BITMAP"]) >> 2
            for bit in range(32):
                self.bitmap[32 * word + bit] = bool((data >> bit) & 1)
        return False

    def read(self, address):
        """Returns (expected value, mask of the bits that the model fixes)."""
        address &= 0xFFC
        if address == ADDRESS["ID"]:
            return ID_VALUE, MASK32
        if address == ADDRESS["CTRL"]:
            return int(self.enable) | int(self.resync) << 1 | int(self.bitmap_ready) << 2, MASK32
        if address == ADDRESS["STATUS"]:
            return (int(self.dict_valid) | int(self.header_waiting()) << 2
                    | (self.dict_size if self.dict_valid else 0) << 16), MASK32
        if address == ADDRESS["EVENTS"]:
            return self.events & ~self.uncertain & MASK32, ~self.uncertain & MASK32
        if address == ADDRESS["IRQ_ENABLE"]:
            return self.irq_enable, MASK32
        if address == ADDRESS["PAGES_DONE"]:
            return self.pages_done, MASK32
        if address == ADDRESS["PAGES_DROPPED"]:
            return self.pages_dropped, MASK32
        if address == ADDRESS["VALUES_SENT"]:
            return self.values_sent, MASK32
        if address == ADDRESS["VALUES_FILTERED"]:
            return self.values_filtered, MASK32
        return 0, MASK32

    def irq(self):
        """apb_irq at idle, or None when it rests on an event the model leaves open."""
        if self.irq_enable & self.uncertain & ~self.events:
            return None
        return bool(self.events & self.irq_enable)


# hand-worked examples

def selftest():
    # bit-packed run of 0..7 at width 3 (the Parquet format's own example)
    assert packed_run(list(range(8)), 3) == bytes([0x03, 0x88, 0xC6, 0xFA])
    assert decode_hybrid(bytes([0x03, 0x88, 0xC6, 0xFA]), 3, 8) == (list(range(8)), False)
    # five copies of 1 at width 1, then 300 copies of 5 at width 9
    assert rle_run(5, 1, 1) == bytes([0x0A, 0x01])
    assert rle_run(300, 5, 9) == bytes([0xD8, 0x04, 0x05, 0x00])
    assert decode_hybrid(bytes([0x0A, 0x01]), 1, 3) == ([1, 1, 1], False)
    # non-minimal headers of two and three bytes, and a four-byte header
    assert leb128(8, 3) == bytes([0x88, 0x80, 0x00])
    assert decode_hybrid(bytes([0x88, 0x80, 0x00, 0x02]), 2, 10) == ([2, 2, 2, 2], False)
    assert decode_hybrid(bytes([0x88, 0x80, 0x80, 0x00, 0x02]), 2, 10) == ([], True)
    assert decode_hybrid(bytes([0x04, 0x01, 0x88, 0x80, 0x80, 0x00]), 1, 10) == ([1, 1], True)
    # a four-byte header after the limit counts only when the rest is parsed
    leftover = bytes([0x04, 0x01, 0x03, 0xFF, 0x88, 0x80, 0x80, 0x00, 0x01])
    assert decode_hybrid(leftover, 1, 2) == ([1, 1], False)
    assert decode_hybrid(leftover, 1, 2, whole=True) == ([1, 1], True)
    assert decode_hybrid(leftover, 1, 0, whole=True) == ([], True)
    # runs after the limit cut short in their header or their values
    assert decode_hybrid(bytes([0x04, 0x01, 0x05, 0x01]), 1, 2, whole=True) == ([1, 1], False)
    assert decode_hybrid(bytes([0x04, 0x01, 0x81]), 1, 2, whole=True) == ([1, 1], False)
    assert decode_hybrid(bytes([0x04, 0x01, 0x81, 0x80, 0x80]), 1, 2, whole=True) == ([1, 1], True)
    for cut in (bytes([0x05, 0x01]), bytes([0x81]), bytes([0x04])):
        try:
            decode_hybrid(cut, 1, 3, whole=True)
        except ModelError:
            pass
        else:
            raise AssertionError("a cut run within the limit must be refused")
    # a zero-length run of each kind
    assert decode_hybrid(bytes([0x00, 0x01, 0x01, 0x04, 0x01]), 1, 10) == ([1, 1], False)
    # levels 2,1,2 at width 2 with max_level 2: offsets 0 and 2 are present
    levels = packed_run([2, 1, 2, 0, 0, 0, 0, 0], 2)
    assert levels == bytes([0x03, 0x26, 0x00])
    dictionary = [0x1111, 0x2222, 0x3333] + [0] * 509
    bitmap = [True, True, False] + [False] * 509
    header = Header(header_word(3, 2, 2, len(levels)))
    result = decode_page(header, levels, bytes([2]) + rle_run(1, 1, 2) + rle_run(1, 0, 2),
                         dictionary, 3, bitmap)
    assert [(offset, value) for offset, value, _ in result.values] == [(0, 0x2222), (2, 0x1111)]
    assert result.events == EVENT["PAGE_DONE"]
    # the same levels with max_level 3: no value present, one empty beat
    header = Header(header_word(3, 2, 3, len(levels)))
    result = decode_page(header, levels, bytes([2]), dictionary, 3, bitmap)
    assert result.values == [] and result.events == EVENT["PAGE_DONE"]
    # a four-byte header among leftover indices sets MALFORMED, among leftover levels nothing
    header = Header(header_word(3, 2, 2, len(levels)))
    indices = bytes([2]) + rle_run(1, 1, 2) + rle_run(2, 0, 2) + leb128(2, 4) + bytes([1])
    result = decode_page(header, levels, indices, dictionary, 3, bitmap)
    assert [(offset, value) for offset, value, _ in result.values] == [(0, 0x2222), (2, 0x1111)]
    assert result.events == EVENT["PAGE_DONE"] | EVENT["MALFORMED"]
    long_levels = rle_run(3, 2, 2) + leb128(2, 4) + bytes([1])
    header = Header(header_word(3, 2, 2, len(long_levels)))
    result = decode_page(header, long_levels, bytes([2]) + rle_run(3, 0, 2), dictionary, 3, bitmap)
    assert len(result.values) == 3 and result.events == EVENT["PAGE_DONE"]
    # 1,001 values with an index width of 0 and one dictionary entry
    header = Header(header_word(1001, 0, 0, 0))
    result = decode_page(header, None, bytes([0, 0xFF]), [7] + [0] * 511, 1, [True] + [False] * 511)
    assert len(result.values) == 1001 and result.values[-1] == (1000, 7, 1000)
    # an index section that ends after 900 of 1,000 present values
    levels = [1, 0] * 1000
    level_bytes = packed_run(levels, 1)
    indices = bytes([9]) + rle_run(900, 3, 9)
    header = Header(header_word(2000, 1, 1, len(level_bytes)))
    result = decode_page(header, level_bytes, indices, list(range(512)), 512, [True] * 512)
    assert len(result.values) == 900 and result.values[-1] == (1798, 3, 899)
    assert result.events == EVENT["PAGE_DONE"] | EVENT["INDICES_SHORT"] and result.early
    # header limits
    assert not Header(header_word(65536, 2, 3, 1024)).fault()
    assert Header(header_word(65537, 0, 0, 0)).fault()
    assert Header(header_word(0, 0, 0, 0)).fault()
    assert Header(header_word(1, 2, 1, 1025)).fault()
    assert Header(header_word(1, 1, 2, 10)).fault()
    assert Header(header_word(1, 2, 0, 10)).fault()
    assert not Header(header_word(1, 0, 0, 2047)).fault()
    # stream: a header waits for BITMAP_READY; a dictionary clears it
    block = Block()
    block.write(ADDRESS["CTRL"], 1)
    block.queue = dictionary_beats([5, 6], _Fixed()) + [header_beat(2, 0, 0, 0)]
    block.queue += section_beats(KIND_INDICES, bytes([1]) + packed_run([1, 0] + [0] * 6, 1), _Fixed())
    block.advance()
    assert block.accepted == 2 and block.dict_size == 2 and len(block.queue) == 2
    assert block.read(ADDRESS["STATUS"]) == (0x0002_0005, MASK32)
    for word in range(16):
        assert not block.write(ADDRESS["BITMAP"] + 4 * word, 0xFFFF_FFFF if word == 0 else 0)
    # HEADER_WAITING: ENABLE does not enter it, BITMAP_READY and a pending RESYNC do
    block.write(ADDRESS["CTRL"], 0)
    block.advance()
    assert block.header_waiting()
    block.write(ADDRESS["CTRL"], 4)
    block.advance()
    assert not block.header_waiting() and block.accepted == 2
    block.write(ADDRESS["CTRL"], 1)
    block.advance()
    assert block.header_waiting()
    block.write(ADDRESS["CTRL"], 5)
    block.advance()
    assert not block.header_waiting() and not block.queue
    assert [(offset, value) for offset, value, _ in block.pages[0].values] == [(0, 6), (1, 5)]
    assert block.write(ADDRESS["BITMAP"], 0) and block.events & EVENT["BITMAP_REJECTED"]
    # a dictionary waits behind a page that expects its index section; RESYNC discards it
    block.pages_held = True
    block.queue = [header_beat(8, 1, 1, 2)] + section_beats(KIND_LEVELS, packed_run([1] * 8, 1), _Fixed())
    block.queue += dictionary_beats([1, 2, 3], _Fixed())
    block.advance()
    assert len(block.queue) == 3 and block.page is None and len(block.pages) == 2
    assert block.pages[1].early and block.events & EVENT["INDICES_SHORT"]
    block.write(ADDRESS["CTRL"], 7)
    block.advance()
    assert not block.queue and not block.resync and block.dict_size == 2 and block.bitmap_ready
    block.queue = section_beats(KIND_INDICES, bytes([9]) + rle_run(8, 1, 9), _Fixed())
    block.advance()
    assert len(block.pages) == 2 and block.events & EVENT["MALFORMED"]
    # VALUES_FILTERED: bitmap zeros only, not nulls, out-of-range indices, dropped or discarded pages
    levels = packed_run([1, 0, 1, 1, 0, 1, 1, 1], 1)
    indices = bytes([2]) + packed_run([0, 1, 2, 3, 2, 0, 0, 0], 2)
    header = Header(header_word(8, 1, 1, len(levels)))
    result = decode_page(header, levels, indices, [10, 11, 12] + [0] * 509, 3, [True, False, False] + [None] * 509)
    assert [(offset, value) for offset, value, _ in result.values] == [(0, 10), (7, 10)]
    assert result.filtered == 3 and result.events == EVENT["PAGE_DONE"] | EVENT["INDEX_RANGE"]
    block = Block()
    page = [header_beat(8, 1, 1, len(levels))] + section_beats(KIND_LEVELS, levels, _Fixed())
    page += section_beats(KIND_INDICES, indices, _Fixed())
    block.write(ADDRESS["CTRL"], 5)
    block.queue = list(page)
    block.advance()
    assert block.pages_dropped == 1 and block.read(ADDRESS["VALUES_FILTERED"]) == (0, MASK32)
    block.write(ADDRESS["CTRL"], 1)
    for word in range(16):
        block.write(ADDRESS["BITMAP"] + 4 * word, 1 if word == 0 else 0)
    block.queue = dictionary_beats([10, 11, 12], _Fixed()) + page
    block.advance()
    block.write(ADDRESS["CTRL"], 5)
    block.advance()
    assert block.values_filtered == 3 and block.values_sent == 2
    block.write(ADDRESS["CTRL"], 7)
    block.queue = list(page) + page
    block.advance()
    assert block.values_filtered == 6 and block.events & EVENT["MALFORMED"]
    block.reset()
    assert block.read(ADDRESS["VALUES_FILTERED"]) == (0, MASK32) and ID_VALUE == 0x5051_4403
    # a pending RESYNC clears HEADER_WAITING, and a core reset empties the input buffer
    block.write(ADDRESS["CTRL"], 1)
    block.queue = [header_beat(8, 0, 0, 0), header_beat(8, 0, 0, 0)]
    block.advance()
    assert block.buffered == 2 and block.read(ADDRESS["STATUS"]) == (4, MASK32)
    block.write(ADDRESS["CTRL"], 0)
    block.write(ADDRESS["CTRL"], 2)
    block.advance()
    assert block.read(ADDRESS["STATUS"]) == (0, MASK32) and block.buffered == 2
    block.reset()
    assert block.read(ADDRESS["STATUS"]) == (0, MASK32)
    # one write that clears ENABLE and sets RESYNC executes while ENABLE is 1: the waiting header is discarded
    # and ends the discard, and the header behind it waits
    block.write(ADDRESS["CTRL"], 1)
    block.queue = [header_beat(8, 0, 0, 0), header_beat(8, 0, 0, 0)]
    block.advance()
    taken = block.accepted
    block.write(ADDRESS["CTRL"], 2)
    block.advance()
    assert block.accepted == taken + 1 and block.buffered == 1 and block.read(ADDRESS["CTRL"]) == (0, MASK32)
    assert block.read(ADDRESS["STATUS"]) == (4, MASK32)
    # the same write with the input buffer empty only arms the discard
    block.reset()
    block.queue = []
    block.write(ADDRESS["CTRL"], 1)
    block.advance()
    block.write(ADDRESS["CTRL"], 2)
    block.queue = [header_beat(8, 0, 0, 0)]
    block.advance()
    assert block.read(ADDRESS["CTRL"]) == (2, MASK32) and block.queue
    # a waiting dictionary loses its first beat to the write and the rest once ENABLE is 1 again
    block.reset()
    block.write(ADDRESS["CTRL"], 5)
    block.queue = dictionary_beats([4], _Fixed())
    block.advance()
    block.pages_held = True
    block.queue = dictionary_beats([1, 2, 3], _Fixed())
    block.advance()
    taken = block.accepted
    block.write(ADDRESS["CTRL"], 6)
    block.advance()
    assert block.accepted == taken + 1 and block.read(ADDRESS["CTRL"]) == (6, MASK32)
    block.write(ADDRESS["CTRL"], 5)
    block.advance()
    assert not block.queue and block.read(ADDRESS["CTRL"]) == (5, MASK32) and block.dict_size == 1
    block.pages_held = False
    return True


class _Fixed:
    def getrandbits(self, bits):
        return 0


if __name__ == "__main__":
    selftest()
    print("model self-test passed")
