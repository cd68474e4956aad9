#!/usr/bin/env python3

import random
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "model"))

import pqd_model as model  # noqa: E402
from pqd_model import ADDRESS, EVENT, KIND_INDICES, KIND_LEVELS  # noqa: E402

OUT = Path(__file__).resolve().parent
MEMORY_WORDS = 1 << 18
CTRL_ENABLE = 1
CTRL_RESYNC = 2
CTRL_READY = 4
STATUS_IN_FLIGHT = 2
STATUS_WAITING = 4

# script records
OP_BEAT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_WAIT_BEATS = 0x04
OP_WAIT_PAGES = 0x05
OP_WAIT_CYCLES = 0x06
OP_TREADY = 0x07
OP_TVALID = 0x08
OP_CORE_RESET = 0x09
OP_APB_RESET = 0x0A
OP_HOLD = 0x0B
OP_EXPECT_RISE = 0x0C
OP_EXPECT_IRQ = 0x0D
OP_GATE = 0x0E
OP_WAIT_OPEN = 0x0F
OP_APB_CORE_RESET = 0x10
OP_APB_ABANDON = 0x11
OP_STEP = 0x12
OP_SCAN_RESET = 0x13
OP_STEADY = 0x14
OP_READ_BETWEEN = 0x40
OP_WAIT_EVENT = 0x41
OP_HEAD = 0xFE

# expected records
EXP_RUN = 1
EXP_PAGE = 2

# m_axis_tready modes
READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2
READY_BURSTS = 3
READY_HOLD_WHEN_OPEN = 4

# waiting beats
HOLD_HEADER = 0
HOLD_DICT = 1
HOLD_OPEN = 2
HOLD_OFF = 3

ERR_OK = 0
ERR_SET = 1
ERR_ANY = 2


class Case:
    def __init__(self, name, seed, cycle_limit):
        self.name = name
        self.rng = random.Random(seed)
        self.model = model.Block()
        self.records = []
        self.comments = {}
        self.segment = 0
        self.page_segments = []
        self.cycle_limit = cycle_limit
        self.synced = 0
        self.idle = True
        self.steps = 0
        # input beats taken by the port before the last core reset
        self.reset_base = 0

    # plumbing

    def op(self, code, fields):
        self.records.append((code << 120) | fields)

    def sync_model(self):
        self.model.advance()
        while len(self.page_segments) < len(self.model.pages):
            self.page_segments.append(self.segment)

    def step(self, text):
        self.steps += 1
        self.comments[len(self.records)] = f"step {self.steps}: {text}"
        self.op(OP_STEP, self.steps)

    def push(self, beats):
        for beat in beats:
            fields = beat.data | beat.keep << 64 | int(beat.last) << 72 | beat.kind << 73
            self.op(OP_BEAT, fields)
        self.model.queue += beats
        self.idle = False
        self.sync_model()

    def wait_beats(self, count=None):
        count = self.model.accepted if count is None else count
        self.op(OP_WAIT_BEATS, count)
        self.synced = max(self.synced, count)

    def wait_pages(self, count=None):
        count = len(self.model.pages) if count is None else count
        self.op(OP_WAIT_PAGES, count)

    def wait_cycles(self, count):
        self.op(OP_WAIT_CYCLES, count)

    def wait_idle(self, extra=96):
        self.sync_model()
        self.wait_beats()
        self.wait_pages()
        self.wait_cycles(extra)
        self.idle = True

    def tready(self, mode, percent=100, burst=0, page=0):
        self.op(OP_TREADY, mode | percent << 4 | burst << 16 | page << 32)

    def tvalid(self, gap_percent):
        self.op(OP_TVALID, gap_percent)

    def hold_east(self, held):
        self.tready(READY_LOW if held else READY_HIGH)
        self.model.pages_held = held
        self.sync_model()

    def write(self, address, data, in_flight=False, err=None, sync=True):
        if sync and (address == ADDRESS["CTRL"] or address >= ADDRESS["BITMAP"]):
            if self.model.accepted != self.synced:
                self.wait_beats()
        accepted = self.model.accepted
        refused = self.model.write(address, data, in_flight)
        if err is None:
            err = ERR_SET if refused else ERR_OK
        self.op(OP_WRITE, (address & 0xFFF) | data << 12 | err << 44)
        self.sync_model()
        if self.model.accepted != accepted:
            self.idle = False

    def read(self, address, expect=None, mask=None, err=ERR_OK):
        if expect is None:
            if address not in (ADDRESS["ID"], ADDRESS["IRQ_ENABLE"]) and address < 0x100 and not self.idle:
                raise model.ModelError(f"{self.name}: read of 0x{address:03x} while busy")
            expect, model_mask = self.model.read(address)
            mask = model_mask if mask is None else mask
        mask = 0xFFFF_FFFF if mask is None else mask
        self.op(OP_READ, (address & 0xFFF) | expect << 12 | mask << 44 | err << 76)

    def expect_irq(self):
        level = self.model.irq()
        if level is not None:
            self.op(OP_EXPECT_IRQ, int(level))

    def read_status(self, in_flight=None):
        # the input has settled, so a header that waits is at the head of the input buffer
        expect, mask = self.model.read(ADDRESS["STATUS"])
        if in_flight is None:
            mask &= ~STATUS_IN_FLIGHT
        elif in_flight:
            expect |= STATUS_IN_FLIGHT
        self.read(ADDRESS["STATUS"], expect, mask)

    def check_state(self):
        for name in ("CTRL", "STATUS", "EVENTS", "PAGES_DONE", "PAGES_DROPPED", "VALUES_SENT", "VALUES_FILTERED",
                     "IRQ_ENABLE"):
            self.read(ADDRESS[name])
        self.expect_irq()

    def clear_events(self):
        self.write(ADDRESS["EVENTS"], model.EVENT_MASK)

    def hold_header(self, beat=None):
        beat = self.model.accepted if beat is None else beat
        self.op(OP_HOLD, beat | HOLD_HEADER << 32)
        return beat

    def hold_dictionary(self, beat, page):
        self.op(OP_HOLD, beat | HOLD_DICT << 32 | page << 40)

    def hold_open(self):
        self.op(OP_HOLD, HOLD_OPEN << 32)

    def expect_rise(self, within=2):
        self.op(OP_EXPECT_RISE, within)

    def steady(self, first=None, last=None):
        if first is None:
            self.op(OP_STEADY, (1 << 32) - 1)
        else:
            self.op(OP_STEADY, first | last << 32)

    def gate(self, beat=None):
        if beat is None:
            self.op(OP_GATE, 1 << 32)
            self.model.gate = None
        else:
            self.op(OP_GATE, beat)
            self.model.gate = beat
        self.sync_model()

    def core_reset(self, length, at_gate=False, probe=False, probe_filtered=False, probe_status=False):
        self.sync_model()
        resume = len(self.model.pages)
        self.op(OP_CORE_RESET, length | resume << 32 | int(at_gate) << 64 | int(probe) << 65
                | int(probe_filtered) << 66 | int(probe_status) << 67)
        self.model.reset()
        self.model.gate = None
        self.synced = self.model.accepted
        self.reset_base = self.model.accepted
        self.idle = True

    def drop_buffered(self, count):
        # beats that the port accepted and the core reset then emptied from the input buffer
        del self.model.queue[:count]
        self.model.accepted += count
        self.synced = self.model.accepted
        self.reset_base = self.model.accepted

    def apb_reset(self, length, probe_address=None, expect=None):
        fields = length
        if probe_address is not None:
            if expect is None:
                expect, _ = self.model.read(probe_address)
            fields |= 1 << 32 | probe_address << 33 | expect << 45
        self.op(OP_APB_RESET, fields)

    def apb_core_reset(self, address, write, data, delay_eighths, length, zero_allowed=False, chain=False):
        self.op(OP_APB_CORE_RESET, (address & 0xFFF) | int(write) << 12 | data << 13
                | delay_eighths << 45 | length << 53 | int(zero_allowed) << 69 | int(chain) << 70)
        resume = len(self.model.pages)
        self.model.reset()
        self.synced = self.model.accepted
        self.reset_base = self.model.accepted
        return resume

    def scan_reset(self, apb_length, core_length):
        self.sync_model()
        self.op(OP_SCAN_RESET, apb_length | core_length << 16)
        self.model.reset()
        self.model.gate = None
        self.synced = self.model.accepted
        self.reset_base = self.model.accepted
        self.idle = True

    def apb_abandon(self, address, delay, length):
        self.op(OP_APB_ABANDON, (address & 0xFFF) | delay << 12 | length << 20)

    def read_between(self, address, low, high):
        self.op(OP_READ_BETWEEN, (address & 0xFFF) | low << 12 | high << 44)

    def wait_event(self, mask, tries=400):
        self.op(OP_WAIT_EVENT, mask | tries << 16)

    # firmware steps

    def load_bitmap(self, bitmap):
        for word in range(16):
            value = 0
            for bit in range(32):
                value |= int(bitmap[32 * word + bit]) << bit
            self.write(ADDRESS["BITMAP"] + 4 * word, value)

    def load_dictionary(self, entries, bitmap, ready=True, wait=True):
        if wait:
            self.wait_idle()
        self.write(ADDRESS["CTRL"], CTRL_ENABLE)
        self.load_bitmap(bitmap)
        self.push(model.dictionary_beats(entries, self.rng))
        self.wait_beats()
        if ready:
            self.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)

    def page_beats(self, spec):
        header, levels, indices = spec
        beats = [model.header_beat(*header, reserved=self.rng.getrandbits(32))]
        if levels is not None:
            beats += model.section_beats(KIND_LEVELS, levels, self.rng)
        if indices is not None:
            beats += model.section_beats(KIND_INDICES, indices, self.rng)
        return beats

    def page(self, spec):
        self.push(self.page_beats(spec))

    # output

    def expected_records(self):
        records = []
        starts = []
        for number, page in enumerate(self.model.pages):
            starts.append(len(records))
            segment = self.page_segments[number]
            records.append(EXP_PAGE << 116 | len(page.values) << 99 | page.level_count << 82
                           | int(page.tail_empty_allowed()) << 81 | segment << 72)
            position = 0
            values = page.values
            while position < len(values):
                offset, value, rank = values[position]
                count = 1
                while (position + count < len(values) and count < 0xFFFF
                       and values[position + count] == (offset + count, value, rank + count)):
                    count += 1
                records.append(EXP_RUN << 116 | count << 100 | rank << 83 | offset << 64 | value)
                position += count
        return records

    def write_file(self):
        self.op(0, 0)
        expected = self.expected_records()
        start = 1 + len(self.records)
        lines = [f"// generated by tests/cases/gen_cases.py with model/pqd_model.py; do not edit",
                 f"// run {self.name}: {len(self.records)} script records, "
                 f"{len(self.model.pages)} pages, {len(expected)} expected records"]
        lines.append(f"{OP_HEAD << 120 | start | self.cycle_limit << 32:032x}")
        for position, record in enumerate(self.records):
            if position in self.comments:
                lines.append(f"// {self.comments[position]}")
            lines.append(f"{record:032x}")
        lines.append("// expected pages")
        lines += [f"{record:032x}" for record in expected]
        if start + len(expected) > MEMORY_WORDS:
            raise model.ModelError(f"{self.name}: {start + len(expected)} records do not fit")
        (OUT / f"{self.name}.hex").write_text("\n".join(lines) + "\n")


# page building

class Style:
    def __init__(self, rle=0.5, min_rle=1, max_rle=40, max_groups=8, long_header=0.1, empty_run=0.0):
        self.rle = rle
        self.min_rle = min_rle
        self.max_rle = max_rle
        self.max_groups = max_groups
        self.long_header = long_header
        self.empty_run = empty_run


def header_length(rng, header, style):
    minimal = len(model.leb128(header))
    if minimal < 3 and rng.random() < style.long_header:
        return rng.randint(minimal + 1, 3)
    return None


def make_runs(rng, total, width, pick, style, exact=False):
    runs = []
    values = []
    while len(values) < total:
        remaining = total - len(values)
        if style.empty_run and rng.random() < style.empty_run:
            kind = "rle" if rng.random() < 0.5 else "packed"
            runs.append((kind, [], header_length(rng, 1, style)))
            continue
        kind = "rle" if rng.random() < style.rle else "packed"
        if kind == "packed":
            groups = rng.randint(1, max(1, min(style.max_groups, (remaining + 7) // 8)))
            if exact and groups * 8 > remaining:
                if remaining >= 8:
                    groups = remaining // 8
                else:
                    kind = "rle"
        if kind == "rle":
            high = max(style.min_rle, min(style.max_rle, remaining))
            length = rng.randint(min(style.min_rle, high), high)
            if exact:
                length = min(length, remaining)
            run_values = [pick()] * length
            runs.append(("rle", run_values, header_length(rng, length << 1, style)))
        else:
            run_values = [pick() for _ in range(groups * 8)]
            runs.append(("packed", run_values, header_length(rng, groups << 1 | 1, style)))
        values += run_values
    return runs, values


def index_width_for(dict_size):
    return (dict_size - 1).bit_length()


def build_page(rng, dict_size, level_count, level_width=0, max_level=None, null_rate=0.0, width=None,
               level_style=None, index_style=None, range_rate=0.0, end_nulls=0, level_bytes=None,
               level_extra=b"", index_extra=b"", present_only=False, index_count=None):
    level_style = level_style or Style()
    index_style = index_style or Style()
    if max_level is None:
        max_level = (1 << level_width) - 1 if level_width else 0
    level_payload = None
    present = level_count
    if level_width:
        nulls = [level for level in range(1 << level_width) if level != max_level]

        def pick_level():
            if present_only or rng.random() >= null_rate:
                return max_level
            return rng.choice(nulls)

        body = level_count - end_nulls
        runs, levels = make_runs(rng, body, level_width, pick_level, level_style, exact=bool(end_nulls))
        if end_nulls:
            null = rng.choice(nulls)
            runs.append(("rle", [null] * end_nulls, None))
            levels += [null] * end_nulls
        level_payload = model.encode_runs(runs, level_width) + level_extra
        present = sum(1 for level in levels[:level_count] if level == max_level)
    if width is None:
        width = rng.randint(index_width_for(dict_size), 9)
    if width == 0:
        index_payload = bytes([0]) + bytes(rng.getrandbits(8) for _ in range(rng.randint(0, 12)))
    else:
        top = 1 << width

        def pick_index():
            if range_rate and dict_size < top and rng.random() < range_rate:
                return rng.randrange(dict_size, top)
            return rng.randrange(min(dict_size, top))

        needed = present if index_count is None else index_count
        runs, _ = make_runs(rng, needed, width, pick_index, index_style, exact=index_count is not None)
        index_payload = bytes([width]) + model.encode_runs(runs, width) + index_extra
    if level_bytes is None:
        level_bytes = len(level_payload) if level_payload is not None else rng.randrange(2048)
    header = (level_count, level_width, max_level, level_bytes)
    return header, level_payload, index_payload


def random_entries(rng, count):
    return [rng.getrandbits(64) for _ in range(count)]


def random_bitmap(rng, density):
    return [rng.random() < density for _ in range(512)]


def start(case, entries, bitmap, gap=0, ready=(READY_HIGH, 100, 0)):
    case.tvalid(gap)
    case.tready(*ready)
    case.load_dictionary(entries, bitmap, wait=False)


def finish(case):
    case.wait_idle()
    case.check_state()
    case.clear_events()
    case.read(ADDRESS["EVENTS"])


def random_page_spec(rng, dict_size, kind=None):
    kind = kind or rng.choice(["plain", "plain", "plain", "small", "nulls", "wide", "odd", "1001"])
    level_width = rng.choice([0, 1, 2, 2])
    max_level = None
    if level_width == 2:
        max_level = rng.choice([1, 2, 3])
    null_rate = rng.choice([0.0, 0.1, 0.5, 0.9])
    level_style = Style(rle=rng.choice([0.2, 0.5, 0.8]), max_rle=rng.choice([4, 20, 200]),
                        max_groups=rng.choice([1, 4, 30]), empty_run=0.02)
    index_style = Style(rle=rng.choice([0.2, 0.5, 0.8]), max_rle=rng.choice([4, 20, 200]),
                        max_groups=rng.choice([1, 4, 30]), empty_run=0.02)
    end_nulls = 0
    if kind == "small":
        level_count = rng.randint(1, 12)
    elif kind == "1001":
        level_count = 1001
    elif kind == "wide":
        level_count = rng.randint(1500, 3000)
    elif kind == "odd":
        level_count = 8 * rng.randint(1, 60) + rng.randint(1, 7)
    else:
        level_count = rng.randint(1, 700)
    if kind == "nulls" and level_width:
        end_nulls = rng.randint(1, min(40, level_count))
    range_rate = 0.05 if rng.random() < 0.3 else 0.0
    return build_page(rng, dict_size, level_count, level_width, max_level, null_rate,
                      level_style=level_style, index_style=index_style, range_rate=range_rate,
                      end_nulls=end_nulls)


# VALUES_FILTERED

def filtered_reads(case, low, first, shares=(20, 50, 80)):
    # reads while the pages pushed from input beat first decode; low is the count while no page was in flight
    case.sync_model()
    if case.model.page is not None or case.model.queue:
        raise model.ModelError(f"{case.name}: pages still open, so the count after them is not known")
    high = case.model.values_filtered
    last = case.model.accepted
    for share in shares:
        case.op(OP_WAIT_BEATS, first + (last - first) * share // 100)
        case.read_between(ADDRESS["VALUES_FILTERED"], low, high)


def filtered_at_page_done(case, spec, behind=None):
    case.wait_idle()
    case.clear_events()
    case.page(spec)
    through = case.model.values_filtered
    if behind is not None:
        case.page(behind)
    case.wait_event(EVENT["PAGE_DONE"])
    case.read_between(ADDRESS["VALUES_FILTERED"], through, case.model.values_filtered)


def page_done_pages(case):
    rng = case.rng
    case.step("a read after PAGE_DONE includes every filtered value of the page, with the east port stalling")
    dict_size = case.model.dict_size
    packed = Style(rle=0.2, max_groups=20)
    for ready, behind in (((READY_RANDOM, 10, 0), True), ((READY_BURSTS, 30, 400), True),
                          ((READY_RANDOM, 50, 0), False), ((READY_HIGH, 100, 0), False)):
        case.tready(*ready)
        spec = build_page(rng, dict_size, rng.randint(300, 1500), 2, 3, 0.2, width=9, index_style=packed)
        follow = build_page(rng, dict_size, 600, 1, None, 0.2, width=9) if behind else None
        filtered_at_page_done(case, spec, follow)
        if case.model.pages[-1 - int(behind)].values == [] or not case.model.values_filtered:
            raise model.ModelError(f"{case.name}: the page neither sends nor filters values")
    # the east port stays low, so the page's first beat and its m_axis_tlast are still to leave
    case.tready(READY_LOW)
    kept = case.model.bitmap.index(True)
    cleared = case.model.bitmap.index(False)
    filtered_at_page_done(case, ((2003, 0, 0, 0), None, bytes([9]) + model.rle_run(3, kept, 9)
                                 + model.rle_run(2000, cleared, 9)))
    case.tready(READY_HIGH)
    finish(case)


def resync_filtered(case):
    rng = case.rng
    dict_size = case.model.dict_size
    case.step("RESYNC discards a page's index section; the page ends early and nothing of it is counted")
    header, levels, indices = build_page(rng, dict_size, 300, 1, None, 0.2)
    beats = case.page_beats((header, levels, indices))
    index_start = 1 + max(1, (len(levels) + 7) // 8)
    case.push(beats[:index_start])
    case.wait_beats()
    # the last level beat must be taken from the input buffer before RESYNC is written
    case.wait_cycles(100)
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY | CTRL_RESYNC)
    case.push(beats[index_start:])
    case.page(build_page(rng, dict_size, 200, 2, 3, 0.3))
    finish(case)
    if not case.model.pages[-2].early:
        raise model.ModelError(f"{case.name}: the page cut by RESYNC did not end early")
    case.step("RESYNC discards a whole page")
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY | CTRL_RESYNC)
    case.page(build_page(rng, dict_size, 400, 1, None, 0.2))
    case.page(build_page(rng, dict_size, 200, 0, None, 0.0))
    finish(case)


def dropped_filtered(case):
    rng = case.rng
    case.step("dropped pages whose indices the bitmap drops, between good pages")
    zeros = [index for index in range(case.model.dict_size) if case.model.bitmap[index] is False]
    if not zeros:
        raise model.ModelError(f"{case.name}: the bitmap has no zero")
    levels = model.rle_run(64, 1, 1)
    indices = bytes([9]) + model.encode_runs([("rle", [rng.choice(zeros)] * 40, None),
                                              ("packed", [rng.choice(zeros) for _ in range(24)], None)], 9)
    for header in ((0, 1, 1, len(levels)), (64, 3, 1, len(levels)), (64, 1, 1, 1025), (64, 1, 0, len(levels)),
                   (65537, 1, 1, len(levels))):
        case.page((header, levels, indices))
        case.page(((64, 1, 1, len(levels)), levels, indices))
    finish(case)
    case.step("pages dropped for an invalid dictionary")
    bitmap = list(case.model.bitmap)
    case.load_dictionary(random_entries(rng, 513), bitmap, ready=False)
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    for _ in range(3):
        case.page(((64, 1, 1, len(levels)), levels, indices))
    finish(case)
    case.load_dictionary(random_entries(rng, 512), bitmap)
    case.page(((64, 1, 1, len(levels)), levels, indices))
    finish(case)


def long_count(case):
    case.step("two pages of 65,536 filtered values take the count past 2^17")
    cleared = case.model.bitmap.index(False)
    for _ in range(2):
        case.page(((65536, 0, 0, 0), None, bytes([9]) + model.rle_run(65536, cleared, 9)))
    finish(case)
    if case.model.values_filtered < 1 << 17:
        raise model.ModelError(f"{case.name}: the count stays below 2^17")


def reset_while_filtering(case):
    rng = case.rng
    case.step("core reset while every lane filters a value in each cycle")
    bitmap = list(case.model.bitmap)
    low = case.model.values_filtered
    case.page(((8000, 0, 0, 0), None, bytes([9]) + model.rle_run(8000, bitmap.index(False), 9)))
    case.wait_beats()
    case.wait_cycles(300)
    case.read_between(ADDRESS["VALUES_FILTERED"], low + 1, case.model.values_filtered - 1)
    case.core_reset(3, probe=True, probe_filtered=True)
    case.check_state()
    case.load_dictionary(random_entries(rng, 512), bitmap, wait=False)
    case.page(build_page(rng, 512, 200, 1, None, 0.3))
    finish(case)


def filtered_pages(case):
    rng = case.rng
    case.step("index width 0 with bitmap bit 0 clear: every present value is filtered")
    case.load_dictionary(random_entries(rng, 1), [False] + [True] * 511)
    for level_count in (1001, 7, 64):
        case.page(build_page(rng, 1, level_count, 1, None, 0.3, width=0))
    case.page(build_page(rng, 1, 300, 0, None, 0.0, width=0))
    finish(case)
    case.step("four values filtered a cycle, and kept, filtered and out-of-range values mixed across the lanes")
    bitmap = random_bitmap(rng, 0.5)
    case.load_dictionary(random_entries(rng, 300), bitmap)
    case.page(((4000, 0, 0, 0), None, bytes([9]) + model.rle_run(4000, bitmap.index(False), 9)))
    packed = Style(rle=0.0, max_groups=30)
    for level_width in (0, 1, 2):
        case.page(build_page(rng, 300, 2000, level_width, None, 0.3, width=9, index_style=packed,
                             range_rate=0.2))
    finish(case)


# runs

def case_workload():
    case = Case("workload", 101, 200000)
    rng = case.rng
    case.step("dictionary of 512 entries, every entry selected")
    start(case, random_entries(rng, 512), [True] * 512)
    case.wait_idle()
    case.step("4,000-value pages with 2-bit bit-packed levels and index runs of four")
    case.segment = 1
    for _ in range(6):
        levels = model.packed_run([3] * 4000, 2)
        indices = bytearray([9])
        for _ in range(1000):
            indices += model.rle_run(4, rng.randrange(512), 9)
        case.page(((4000, 2, 3, len(levels)), levels, bytes(indices)))
    case.step("pages of mixed widths, runs of four or more")
    case.segment = 2
    for number in range(10):
        level_width = [0, 1, 2, 2, 0, 1, 2, 0, 1, 2][number]
        width = [9, 1, 4, 8, 3, 9, 6, 2, 7, 5][number]
        style = Style(rle=0.5, min_rle=4, max_rle=64, max_groups=16)
        spec = build_page(rng, 512, 2048, level_width, None, 0.0, width=width, level_style=style,
                          index_style=style, present_only=True)
        case.page(spec)
    case.segment = 0
    finish(case)
    return case


def case_random(seed):
    case = Case(f"random_{seed}", 200 + seed, 400000)
    rng = case.rng
    gap, ready = [(0, (READY_HIGH, 100, 0)), (20, (READY_RANDOM, 60, 0)),
                  (50, (READY_BURSTS, 50, 300))][seed - 1]
    sizes = [[512, 37, 1, 200], [256, 2, 300, 1], [1, 100, 512, 9]][seed - 1]
    densities = [[1.0, 0.5, 1.0, 0.2], [0.7, 1.0, 0.05, 1.0], [1.0, 0.3, 0.9, 0.5]][seed - 1]
    case.step("first dictionary")
    dict_size = sizes[0]
    start(case, random_entries(rng, dict_size), random_bitmap(rng, densities[0]), gap, ready)
    for epoch, (dict_size, density) in enumerate(zip(sizes, densities)):
        if epoch:
            case.step(f"dictionary of {dict_size} entries, bitmap density {density}")
            case.load_dictionary(random_entries(rng, dict_size), random_bitmap(rng, density))
        case.step("random pages")
        low, first = case.model.values_filtered, case.model.accepted
        for _ in range(14):
            case.page(random_page_spec(rng, dict_size))
        filtered_reads(case, low, first)
        case.step("a run of small pages")
        for _ in range(10):
            case.page(random_page_spec(rng, dict_size, "small"))
        case.step("a short index section, then a good page")
        short = build_page(rng, dict_size, 300, 1, None, 0.3, index_count=rng.randint(0, 50),
                           index_style=Style(rle=0.6, max_rle=10))
        case.page(short)
        case.page(random_page_spec(rng, dict_size, "1001"))
        case.step("state at idle")
        finish(case)
    return case


def case_directed():
    case = Case("directed", 301, 300000)
    rng = case.rng
    entries = random_entries(rng, 512)
    start(case, entries, random_bitmap(rng, 0.8))
    case.step("2,000 levels, 1,000 present, index section ends after 900")
    levels = model.packed_run([1, 0] * 1000, 1)
    indices = bytes([9]) + model.encode_runs([("packed", [rng.randrange(512) for _ in range(896)], None),
                                              ("rle", [5, 5, 5, 5], None)], 9)
    case.page(((2000, 1, 1, len(levels)), levels, indices))
    case.page(build_page(rng, 512, 1000, 1, None, 0.5))
    finish(case)
    case.step("levels 2,1,2 with max_level 2, and a max_level 3 column")
    levels = model.packed_run([2, 1, 2, 3, 3, 0, 2, 1], 2)
    indices = bytes([9]) + model.rle_run(1, 7, 9) + model.rle_run(1, 300, 9) + model.rle_run(1, 301, 9)
    case.page(((3, 2, 2, len(levels)), levels, indices))
    case.page(((8, 2, 2, len(levels)), levels, indices + model.rle_run(1, 12, 9)))
    case.page(((8, 2, 3, len(levels)), levels, indices))
    case.page(build_page(rng, 512, 777, 2, 3, 0.5))
    case.page(build_page(rng, 512, 500, 2, 1, 0.5))
    finish(case)
    case.step("level counts that are not multiples of 8, back to back, bit-packed")
    packed = Style(rle=0.0, max_groups=20)
    for level_count in (1001, 1003, 7, 9, 15, 17, 1, 2, 999, 65):
        case.page(build_page(rng, 512, level_count, rng.choice([0, 1, 2]), None, 0.3,
                             level_style=packed, index_style=packed))
    finish(case)
    case.step("a short level section, then a good page")
    short_levels = model.packed_run([1] * 16, 1)
    case.page(((40, 1, 1, len(short_levels)), short_levels, bytes([9]) + model.rle_run(40, 3, 9)))
    case.page(build_page(rng, 512, 123, 1, None, 0.2))
    finish(case)
    case.step("pages of 1,001 values, pages ending on nulls, small pages")
    for _ in range(3):
        case.page(build_page(rng, 512, 1001, 0, None, 0.0))
        case.page(build_page(rng, 512, 1001, 2, 2, 0.2, end_nulls=rng.randint(1, 30)))
        case.page(build_page(rng, 512, 300, 1, None, 0.0, end_nulls=299))
    for level_count in range(1, 21):
        case.page(build_page(rng, 512, level_count, rng.choice([0, 1]), None, 0.3))
    finish(case)
    case.step("bit-packed level runs apart by empty runs with three-byte headers")
    empty = model.leb128(1, 3)
    for level_width, max_level in ((1, 1), (2, 3), (2, 2)):
        top = 1 << level_width
        levels = model.rle_run(600, max_level, level_width)
        values = [max_level] * 600
        for _ in range(12):
            lead = rng.randint(9, 15)
            first = [rng.randrange(top) for _ in range(16)]
            second = [rng.randrange(top) for _ in range(16)]
            levels += (model.rle_run(lead, max_level, level_width) + model.packed_run(first, level_width)
                       + empty * rng.randint(1, 4) + model.packed_run(second, level_width, 3))
            values += [max_level] * lead + first + second
        present = sum(1 for value in values if value == max_level)
        indices = bytes([9]) + model.packed_run([rng.randrange(512) for _ in range((present + 7) // 8 * 8)], 9)
        case.page(((len(values), level_width, max_level, len(levels)), levels, indices))
    finish(case)
    case.step("level sections that trickle in, mostly nulls")
    case.tvalid(92)
    for _ in range(6):
        values = []
        levels = bytearray()
        for run in range(60):
            level = 1 if run == 59 else 0
            length = rng.choice([4, 12, 20, 5, 3])
            levels += model.rle_run(length, level, 1, rng.choice([None, None, 2, 3]))
            values += [level] * length
        indices = bytes([9]) + model.rle_run(sum(values), rng.randrange(512), 9)
        case.page(((len(values), 1, 1, len(levels)), bytes(levels), indices))
    finish(case)
    case.step("index section short with 60,000 levels left; the next index section trickles in")
    for _ in range(4):
        levels = model.rle_run(60000, 1, 1)
        case.page(((60000, 1, 1, len(levels)), levels, bytes([9]) + model.rle_run(10, 3, 9)))
        # the first beat holds the width and one run of five; the next run's value is in the second beat
        indices = (bytes([9]) + model.rle_run(5, rng.randrange(512), 9) + model.rle_run(20, rng.randrange(512), 9, 3)
                   + model.rle_run(30, rng.randrange(512), 9))
        case.page(((55, 0, 0, 0), None, indices))
        case.page(build_page(rng, 512, 40, 0, None, 0.0, width=9))
    finish(case)
    case.step("index sections that trickle in and go on past the page's last value, inside a long RLE run")
    case.tvalid(90)
    for number in range(16):
        # the long run ends with the first word, so the rest of the section arrives after the page has its values
        indices = bytes([9]) + model.rle_run(1, rng.randrange(512), 9) + model.rle_run(300, rng.randrange(512), 9)
        for _ in range(2 + number % 3):
            indices += model.packed_run([rng.randrange(512) for _ in range(16)], 9)
        case.page(((8, 0, 0, 0), None, indices))
        case.page(build_page(rng, 512, 24, 0, None, 0.0, width=9))
    finish(case)
    case.tvalid(0)
    case.step("one-entry dictionary, index width 0")
    case.load_dictionary(random_entries(rng, 1), [True] * 512)
    for level_count in (1001, 5, 64):
        case.page(build_page(rng, 1, level_count, 1, None, 0.3, width=0))
    case.page(build_page(rng, 1, 100, 0, None, 0.0, width=1))
    finish(case)
    case.step("index at or above DICT_SIZE")
    case.load_dictionary(random_entries(rng, 100), random_bitmap(rng, 0.9))
    for _ in range(3):
        case.page(build_page(rng, 100, 400, 1, None, 0.2, width=7, range_rate=0.3))
    case.page(build_page(rng, 100, 64, 0, None, 0.0, width=9, range_rate=1.0))
    finish(case)
    filtered_pages(case)
    # kept last, so a hang on the leftover indices cuts no other step short
    case.load_dictionary(random_entries(rng, 512), random_bitmap(rng, 0.8))
    leftover_pages(case)
    return case


def case_limits():
    case = Case("limits", 401, 300000)
    rng = case.rng
    entries = random_entries(rng, 512)
    bitmap = random_bitmap(rng, 0.5)
    start(case, entries, bitmap)

    def group(text, specs):
        case.step(text)
        for spec in specs:
            if isinstance(spec, list):
                case.push(spec)
            else:
                case.page(spec)
        finish(case)

    index9 = bytes([9]) + model.rle_run(8, 11, 9)
    levels8 = model.packed_run([1] * 8, 1)
    group("level_count 0", [((0, 0, 0, 0), None, index9), ((0, 1, 1, 2), levels8, index9)])
    group("level_count over 65,536", [((65537, 0, 0, 0), None, index9), ((131071, 1, 1, 2), levels8, index9)])
    group("level_width 3", [((8, 3, 1, 2), levels8, index9)])
    full = model.packed_run([3, 0, 1, 2] * 1022, 2)
    group("level section of 1,024 bytes", [((4088, 2, 3, 1024), full, bytes([9]) + model.rle_run(1022, 77, 9))])
    group("level_bytes 1,025 and 2,047", [((8, 1, 1, 1025), levels8, index9), ((8, 2, 3, 2047), levels8, index9)])
    group("max_level 0 or too wide", [
        ((8, 1, 0, 2), levels8, index9), ((8, 1, 2, 2), levels8, index9), ((8, 1, 3, 2), levels8, index9),
        ((8, 2, 0, 2), levels8, index9)])
    group("level width 0 ignores max_level and level_bytes",
          [((8, 0, 0, 2047), None, index9), ((8, 0, 3, 0), None, index9)])
    group("index width 9, 10 and 255", [
        build_page(rng, 512, 200, 1, None, 0.3, width=9),
        ((8, 0, 0, 0), None, bytes([10]) + model.rle_run(8, 1, 10)),
        ((8, 1, 1, 2), levels8, bytes([255, 1, 2, 3])),
        ((8, 1, 1, 2), model.packed_run([0] * 8, 1), bytes([12]))])
    long_header = model.leb128(8, 4)
    group("run headers of three and four bytes", [
        ((8, 0, 0, 0), None, bytes([9]) + model.leb128(16, 3) + bytes([4, 0])),
        ((16, 1, 1, 7), model.rle_run(4, 1, 1) + long_header + bytes([1]), bytes([9]) + model.rle_run(16, 4, 9)),
        ((16, 0, 0, 0), None, bytes([9]) + model.rle_run(5, 6, 9) + long_header + bytes([0, 0]))])
    long_packed = model.packed_run([rng.randrange(512) for _ in range(200)], 9)
    group("long index sections whose rest is discarded", [
        ((8, 0, 0, 0), None, bytes([0]) + bytes(rng.getrandbits(8) for _ in range(300))),
        build_page(rng, 512, 40, 0, None, 0.0, width=9),
        ((8, 1, 1, 2), levels8, bytes([10]) + bytes(rng.getrandbits(8) for _ in range(300))),
        build_page(rng, 512, 40, 1, None, 0.3, width=9),
        ((8, 0, 0, 0), None, bytes([9]) + model.rle_run(8, 5, 9) + long_packed),
        build_page(rng, 512, 40, 0, None, 0.0, width=9),
        ((300, 1, 1, 5), levels8 + model.rle_run(292, 0, 1), bytes([9]) + model.rle_run(8, 300, 9) + long_packed),
        build_page(rng, 512, 40, 2, 3, 0.3, width=9)])
    group("zero-length runs and an empty index section", [
        ((12, 1, 1, 8), bytes([0, 1, 1]) + model.rle_run(12, 1, 1) + bytes([0x81, 0x80, 0x00]),
         bytes([9, 1]) + model.rle_run(12, 9, 9)),
        ((5, 0, 0, 0), None, b""),
        ((5, 1, 1, 0), b"", bytes([9]) + model.rle_run(5, 1, 9))])
    group("missing sections", [
        ((8, 1, 1, 2), None, None),
        ((8, 0, 0, 0), None, None),
        ((20, 1, 1, 2), None, bytes([9]) + model.rle_run(20, 8, 9)),
        build_page(rng, 512, 50, 2, 2, 0.3)])
    group("an index section after a complete page", [
        build_page(rng, 512, 60, 1, None, 0.3),
        model.section_beats(KIND_INDICES, bytes([9]) + model.rle_run(3, 1, 9), rng)])
    group("a level section after a complete page", [
        build_page(rng, 512, 60, 1, None, 0.3),
        model.section_beats(KIND_LEVELS, levels8, rng),
        ((8, 0, 0, 0), None, index9),
        model.section_beats(KIND_LEVELS, levels8, rng),
        build_page(rng, 512, 30, 0, None, 0.0)])
    group("a level section where a page of level width 0 expects its index section", [
        ((8, 0, 0, 0), None, None),
        model.section_beats(KIND_LEVELS, levels8, rng),
        build_page(rng, 512, 30, 1, None, 0.3)])
    group("a second level section where the index section is expected", [
        ((8, 1, 1, 2), levels8, None),
        model.section_beats(KIND_LEVELS, levels8, rng),
        build_page(rng, 512, 30, 2, 2, 0.3)])
    case.step("a dictionary where a level section is expected")
    case.page(((10, 1, 1, 2), None, None))
    case.push(model.dictionary_beats(entries, rng))
    case.wait_beats()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    group("sections that meet a page waiting for its level section", [
        ((8, 2, 3, 2047), None, index9),
        ((8, 1, 1, 2), levels8, None),
        model.section_beats(KIND_LEVELS, levels8, rng),
        model.section_beats(KIND_INDICES, index9, rng),
        build_page(rng, 512, 40, 2, 1, 0.3)])
    few_runs = Style(rle=1.0, min_rle=500, max_rle=900)
    for missing, waiting in (("index", ((8, 1, 1, 2), levels8, None)), ("level", ((8, 1, 1, 0), None, None))):
        case.step(f"a dictionary waits behind a page that expects its {missing} section; RESYNC discards it")
        case.hold_east(True)
        held = build_page(rng, 512, 4000, 0, None, 0.0, width=9, index_style=few_runs)
        case.page(held)
        if len(case.model.pages[-1].values) < 100:
            raise model.ModelError("the page that holds the east port sends too few values")
        case.page(waiting)
        case.push(model.dictionary_beats(random_entries(rng, 64), rng))
        case.wait_beats()
        case.wait_cycles(300)
        case.read(ADDRESS["STATUS"], 2, 2)
        case.read_status(in_flight=True)
        case.read(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
        case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY | CTRL_RESYNC)
        case.wait_beats()
        case.read(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
        case.hold_east(False)
        case.push(model.section_beats(KIND_INDICES, index9, rng))
        finish(case)
    body = model.packed_run([1, 0, 1, 1, 1, 1, 1, 1] * 2, 1)
    extra = model.rle_run(40, 1, 1)
    group("level section longer and shorter than level_bytes", [
        ((56, 1, 1, len(body)), body + extra, bytes([9]) + model.rle_run(60, 2, 9)),
        ((16, 1, 1, len(body)), body + bytes([0xEE, 0xEE, 0xEE, 0xEE]), bytes([9]) + model.rle_run(14, 2, 9)),
        ((16, 1, 1, len(body) + 6), body, bytes([9]) + model.rle_run(14, 2, 9)),
        build_page(rng, 512, 90, 1, None, 0.3)])
    group("short level and index sections, each followed by a good page", [
        ((100, 2, 3, 2), model.rle_run(50, 3, 2), bytes([9]) + model.rle_run(100, 1, 9)),
        build_page(rng, 512, 333, 2, 3, 0.3),
        build_page(rng, 512, 333, 1, None, 0.3, index_count=100),
        build_page(rng, 512, 333, 0, None, 0.0)])
    case.step("dictionary of 513 entries")
    case.load_dictionary(random_entries(rng, 513), bitmap, ready=False)
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.page(build_page(rng, 512, 40, 0, None, 0.0))
    finish(case)
    case.step("dictionary of 512 entries again, and a dictionary that ends a page")
    entries = random_entries(rng, 512)
    case.load_dictionary(entries, bitmap)
    case.page(((30, 0, 0, 0), None, None))
    case.push(model.dictionary_beats(random_entries(rng, 300), rng))
    case.wait_beats()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.page(build_page(rng, 300, 70, 1, None, 0.2))
    finish(case)
    case.step("65,536 levels with long runs")
    case.load_dictionary(entries, [True, False] + [True] * 510)
    level_runs = [("rle", [2] * 3000, None), ("rle", [1] * 1000, None)] * 16 + [("rle", [2] * 1536, None)]
    levels = model.encode_runs(level_runs, 2)
    present = 3000 * 16 + 1536
    index_runs = []
    made = 0
    while made < present:
        count = min(4096, present - made)
        index_runs.append(("rle", [len(index_runs) % 2] * count, None))
        made += count
    case.page(((65536, 2, 2, len(levels)), levels, bytes([1]) + model.encode_runs(index_runs, 1)))
    case.page(((1, 0, 0, 0), None, bytes([9]) + model.rle_run(1, 0, 9)))
    finish(case)
    dropped_filtered(case)
    long_count(case)
    return case


def case_dict():
    case = Case("dict", 501, 300000)
    rng = case.rng
    few_runs = Style(rle=1.0, min_rle=500, max_rle=900)
    first = random_entries(rng, 512)
    bitmap = random_bitmap(rng, 0.6)
    start(case, first, bitmap)
    case.page(build_page(rng, 512, 300, 1, None, 0.2))
    case.wait_idle()
    case.step("dictionary followed at once by a page header")
    second = random_entries(rng, 400)
    case.push(model.dictionary_beats(second, rng))
    after_dict = case.model.accepted
    case.page(build_page(rng, 400, 500, 2, 2, 0.3))
    case.hold_header(after_dict)
    case.wait_beats(after_dict + 2)
    case.read(ADDRESS["CTRL"], CTRL_ENABLE)
    case.read_status(in_flight=False)
    bitmap = random_bitmap(rng, 0.5)
    case.load_bitmap(bitmap)
    case.read_status(in_flight=False)
    case.hold_open()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.expect_rise()
    case.read_status()
    finish(case)
    case.step("bitmap write while BITMAP_READY is 1")
    case.write(ADDRESS["BITMAP"] + 8, 0xFFFF_FFFF)
    case.write(ADDRESS["BITMAP"] + 60, 0)
    case.read(ADDRESS["BITMAP"] + 8, 0)
    case.page(build_page(rng, 400, 900, 0, None, 0.0))
    finish(case)
    case.step("firmware clears BITMAP_READY while a page is in flight; the next header waits")
    case.tready(READY_LOW)
    case.page(build_page(rng, 400, 4000, 0, None, 0.0, width=9, index_style=few_runs))
    case.wait_beats()
    case.wait_cycles(400)
    case.read(ADDRESS["STATUS"], 2, 2)
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    held = case.hold_header()
    case.page(build_page(rng, 400, 700, 1, None, 0.3))
    case.wait_beats(held + 2)
    case.read_status(in_flight=True)
    case.write(ADDRESS["BITMAP"], 0x1234_5678, in_flight=True)
    case.write(ADDRESS["BITMAP"] + 4, 0, in_flight=True)
    case.wait_cycles(300)
    case.tready(READY_RANDOM, 50)
    case.wait_pages()
    case.wait_cycles(64)
    case.read_status(in_flight=False)
    bitmap = random_bitmap(rng, 0.3)
    case.load_bitmap(bitmap)
    case.hold_open()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.expect_rise()
    case.read_status()
    case.tready(READY_HIGH)
    finish(case)
    case.step("dictionary arriving while a page drains under backpressure")
    case.tready(READY_LOW)
    case.page(build_page(rng, 400, 4000, 1, None, 0.05, width=9, level_style=few_runs, index_style=few_runs))
    before_dict = case.model.accepted
    case.hold_dictionary(before_dict, len(case.model.pages) - 1)
    third = random_entries(rng, 512)
    case.push(model.dictionary_beats(third, rng))
    case.wait_beats(before_dict + 2)
    case.wait_cycles(600)
    # the dictionary that waits is no header; its size is still the old one's
    case.read(ADDRESS["STATUS"], STATUS_IN_FLIGHT, STATUS_IN_FLIGHT | STATUS_WAITING)
    case.wait_cycles(600)
    case.hold_open()
    case.tready(READY_BURSTS, 40, 200)
    case.wait_beats()
    case.wait_idle()
    case.load_bitmap(random_bitmap(rng, 0.7))
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.tready(READY_HIGH)
    case.page(build_page(rng, 512, 800, 2, 3, 0.2, width=9))
    finish(case)
    case.step("smaller dictionary: stale entries are out of range")
    case.load_dictionary(random_entries(rng, 20), [True] * 512)
    case.page(build_page(rng, 20, 300, 0, None, 0.0, width=9, range_rate=0.2))
    case.page(build_page(rng, 20, 300, 1, None, 0.3, width=5, range_rate=0.5))
    finish(case)

    case.step("ENABLE written 0 while a header and the beat after it wait in the input buffer")
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    waiting = case.hold_header()
    case.page(build_page(rng, 20, 200, 1, None, 0.3, width=5))
    case.wait_beats(waiting + 2)
    case.write(ADDRESS["CTRL"], CTRL_READY)
    case.wait_cycles(40)
    # the header must still wait, so no page is in flight
    case.read(ADDRESS["STATUS"], 0, 2)
    case.read(ADDRESS["CTRL"], CTRL_READY)
    case.read_status(in_flight=False)
    case.hold_open()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.expect_rise()
    finish(case)

    case.step("ENABLE written 0 while a header waits for BITMAP_READY: HEADER_WAITING stays 1")
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    waiting = case.hold_header()
    case.page(build_page(rng, 20, 200, 2, 3, 0.3, width=5))
    case.wait_beats(waiting + 2)
    case.read_status(in_flight=False)
    case.write(ADDRESS["CTRL"], 0)
    case.wait_cycles(40)
    case.read_status(in_flight=False)
    case.read(ADDRESS["CTRL"], 0)
    case.write(ADDRESS["CTRL"], CTRL_READY)
    case.read_status(in_flight=False)
    case.write(ADDRESS["CTRL"], 0)
    case.read_status(in_flight=False)
    case.hold_open()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.expect_rise()
    case.read_status()
    finish(case)

    case.step("ENABLE written 0 and 1 again while level and index beats stream in")
    case.tvalid(30)
    packed = Style(rle=0.1, max_groups=8)
    first = case.model.accepted
    beats = case.page_beats(build_page(rng, 20, 3000, 2, 3, 0.2, width=5, level_style=packed, index_style=packed))
    case.push(beats)
    for share in (10, 45, 80):
        case.op(OP_WAIT_BEATS, first + len(beats) * share // 100)
        case.write(ADDRESS["CTRL"], CTRL_READY, sync=False)
        case.wait_cycles(60)
        case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY, sync=False)
    case.tvalid(0)
    finish(case)

    case.step("RESYNC discards a header that waits in the input buffer")
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    waiting = case.hold_header()
    case.page(((8, 0, 0, 0), None, bytes([5]) + model.rle_run(8, 3, 5)))
    case.page(build_page(rng, 20, 100, 1, None, 0.3, width=5))
    case.wait_beats(waiting + 2)
    case.read_status(in_flight=False)
    case.hold_open()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_RESYNC)
    case.expect_rise()
    case.wait_beats()
    second = case.hold_header()
    case.wait_beats(second + 2)
    case.read_status(in_flight=False)
    case.load_bitmap([True] * 512)
    case.hold_open()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.expect_rise()
    finish(case)

    case.step("RESYNC written with ENABLE 0 while a header waits: HEADER_WAITING reads 0 from the write on")
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    waiting = case.hold_header()
    case.page(((8, 0, 0, 0), None, bytes([5]) + model.rle_run(8, 3, 5)))
    case.wait_beats(waiting + 2)
    case.read_status(in_flight=False)
    # ENABLE falls in a write of its own: a write executes while ENABLE still reads 1, so RESYNC in the same write
    # would discard the header at once
    case.write(ADDRESS["CTRL"], 0)
    case.read_status(in_flight=False)
    case.write(ADDRESS["CTRL"], CTRL_RESYNC)
    case.read_status(in_flight=False)
    case.wait_cycles(40)
    case.read(ADDRESS["CTRL"], CTRL_RESYNC)
    case.read_status(in_flight=False)
    case.hold_open()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    case.expect_rise()
    case.wait_idle()
    case.check_state()
    case.clear_events()
    case.step("the next header waits again after the discard")
    case.page(build_page(rng, 20, 100, 1, None, 0.3, width=5))
    case.wait_idle()
    case.check_state()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    finish(case)
    return case


def case_apb():
    case = Case("apb", 601, 200000)
    rng = case.rng
    case.step("registers after reset")
    for name in ("ID", "CTRL", "STATUS", "EVENTS", "IRQ_ENABLE", "PAGES_DONE", "PAGES_DROPPED", "VALUES_SENT"):
        case.read(ADDRESS[name])
    case.read(0x003, model.ID_VALUE)
    case.read(0x00E, 0)
    for address in (0x020, 0x024, 0x0FC, 0x140, 0x144, 0x200, 0x7F0, 0xFFC, 0x100, 0x13C):
        case.read(address, 0)
    case.step("writes to read-only and unmapped addresses")
    for address in (0x000, 0x008, 0x014, 0x018, 0x01C, 0x020, 0x0FC, 0x140, 0xFFC):
        case.write(address, 0xFFFF_FFFF)
    case.check_state()
    case.read(ADDRESS["ID"])
    case.step("CTRL and IRQ_ENABLE bits")
    for value in (CTRL_READY, 0, CTRL_READY, 0):
        case.write(ADDRESS["CTRL"], value)
        case.read(ADDRESS["CTRL"])
    for value in (0x555, 0x2AA, 0x7FF, 0x001, 0x400, 0):
        case.write(ADDRESS["IRQ_ENABLE"], value)
        case.read(ADDRESS["IRQ_ENABLE"])
    case.step("RESYNC written while ENABLE is 0")
    case.write(ADDRESS["CTRL"], CTRL_RESYNC)
    case.read(ADDRESS["CTRL"])
    case.push(model.section_beats(KIND_INDICES, bytes(range(1, 30)), rng))
    case.wait_cycles(50)
    case.read(ADDRESS["CTRL"], CTRL_RESYNC)
    entries = random_entries(rng, 64)
    bitmap = random_bitmap(rng, 0.5)
    case.load_bitmap(bitmap)
    case.push(model.dictionary_beats(entries, rng))
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    case.wait_idle()
    case.check_state()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.page(build_page(rng, 64, 200, 1, None, 0.3))
    finish(case)
    case.step("RESYNC written while ENABLE is 1")
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY | CTRL_RESYNC)
    case.read(ADDRESS["CTRL"])
    case.push(model.section_beats(KIND_LEVELS, bytes(range(40)), rng))
    case.page(build_page(rng, 64, 150, 2, 3, 0.3))
    finish(case)
    resync_filtered(case)
    case.step("every event, then apb_irq for each enable bit")
    case.load_dictionary(random_entries(rng, 513), bitmap, ready=False)
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.page(build_page(rng, 64, 20, 0, None, 0.0))
    case.wait_idle()
    case.load_dictionary(entries, bitmap)
    case.page(((0, 0, 0, 0), None, bytes([1, 0])))
    case.page(((50, 1, 1, 2), model.rle_run(10, 1, 1), bytes([6]) + model.rle_run(30, 1, 6)))
    case.page(((20, 0, 0, 0), None, bytes([6]) + model.rle_run(10, 2, 6)))
    case.page(((20, 0, 0, 0), None, bytes([11, 1, 2])))
    case.page(((20, 0, 0, 0), None, bytes([7]) + model.rle_run(20, 100, 7)))
    case.page(((16, 1, 1, 5), model.rle_run(16, 1, 1), bytes([6]) + model.rle_run(16, 3, 6)))
    case.page(((16, 0, 0, 0), None, bytes([6]) + model.leb128(2, 4)))
    case.wait_idle()
    case.write(ADDRESS["BITMAP"], 0)
    case.wait_idle()
    case.read(ADDRESS["EVENTS"], model.EVENT_MASK)
    case.check_state()
    for bit in range(11):
        case.write(ADDRESS["IRQ_ENABLE"], 1 << bit)
        case.expect_irq()
        case.write(ADDRESS["IRQ_ENABLE"], model.EVENT_MASK & ~(1 << bit))
        case.write(ADDRESS["EVENTS"], 1 << bit)
        case.read(ADDRESS["EVENTS"])
        case.expect_irq()
    case.write(ADDRESS["IRQ_ENABLE"], model.EVENT_MASK)
    case.expect_irq()
    case.step("W1C of single bits and of nothing")
    case.page(((20, 0, 0, 0), None, bytes([11, 1, 2])))
    case.page(((0, 0, 0, 0), None, bytes([1, 0])))
    case.wait_idle()
    case.expect_irq()
    case.write(ADDRESS["EVENTS"], 0)
    case.read(ADDRESS["EVENTS"])
    for bit in range(11):
        case.write(ADDRESS["EVENTS"], 1 << bit)
        case.read(ADDRESS["EVENTS"])
        case.expect_irq()
    case.write(ADDRESS["IRQ_ENABLE"], 0)
    case.expect_irq()
    case.step("counters")
    for _ in range(5):
        case.page(build_page(rng, 64, rng.randint(1, 300), 1, None, 0.3))
    case.page(((0, 0, 0, 0), None, bytes([1, 0])))
    case.page(((70000, 0, 0, 0), None, bytes([1, 0])))
    finish(case)
    return case


def header_wait_resets(case, bitmap):
    rng = case.rng
    few_runs = Style(rle=1.0, min_rle=500, max_rle=900)
    for entry in (0, 1):
        case.step(f"a header waits for BITMAP_READY while the east port drains a page (input buffer entry {entry}): "
                  "APB reset alone, then core reset alone")
        case.load_dictionary(random_entries(rng, 512), bitmap)
        case.tready(READY_RANDOM, 10)
        # the waiting header takes each entry of the two-entry input buffer in turn
        while True:
            beats = case.page_beats(build_page(rng, 512, 4000, 0, None, 0.0, width=9, index_style=few_runs))
            if (case.model.accepted + len(beats) - case.reset_base) % 2 == entry:
                break
        case.push(beats)
        case.write(ADDRESS["CTRL"], CTRL_ENABLE)
        waiting = case.hold_header()
        case.page(build_page(rng, 512, 300, 1, None, 0.3))
        case.wait_beats(waiting + 2)
        case.wait_cycles(20)
        case.read_status(in_flight=True)
        expect, _ = case.model.read(ADDRESS["STATUS"])
        case.apb_reset(3, ADDRESS["STATUS"], expect | STATUS_IN_FLIGHT)
        case.read(ADDRESS["CTRL"], CTRL_ENABLE)
        case.core_reset(4, probe_status=True)
        case.drop_buffered(2)
        case.tready(READY_HIGH)
        case.check_state()

    case.step("after the core reset HEADER_WAITING stays 0 until a header reaches the head again")
    case.load_dictionary(random_entries(rng, 512), bitmap, ready=False)
    case.wait_idle()
    case.check_state()
    case.clear_events()
    case.page(build_page(rng, 512, 200, 2, 3, 0.3))
    case.wait_idle()
    case.check_state()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    finish(case)


def case_resets():
    case = Case("resets", 701, 300000)
    rng = case.rng
    case.step("power-up: first access, and the first dictionary accepted without RESYNC")
    case.read(ADDRESS["ID"])
    entries = random_entries(rng, 512)
    bitmap = [True, True] + random_bitmap(rng, 0.7)[2:]
    case.load_bitmap(bitmap)
    case.push(model.dictionary_beats(entries, rng))
    case.wait_cycles(30)
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    case.wait_idle()
    case.check_state()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.page(build_page(rng, 512, 300, 1, None, 0.3))
    finish(case)

    case.step("core reset with the input idle, then ENABLE without RESYNC")
    case.core_reset(2, probe=True, probe_filtered=True)
    case.check_state()
    entries = random_entries(rng, 300)
    case.push(model.dictionary_beats(entries, rng))
    case.wait_cycles(40)
    case.load_bitmap(bitmap)
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    case.wait_idle()
    case.check_state()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.page(build_page(rng, 300, 200, 2, 2, 0.3))
    finish(case)

    case.step("core reset in mid-dictionary, then RESYNC and a page without a dictionary")
    beats = model.dictionary_beats(random_entries(rng, 400), rng)
    case.gate(case.model.accepted + 150)
    case.push(beats)
    case.wait_beats()
    case.core_reset(7, at_gate=True, probe=True)
    case.wait_cycles(100)
    case.check_state()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_RESYNC | CTRL_READY)
    case.wait_cycles(400)
    case.read(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.page(build_page(rng, 300, 50, 0, None, 0.0))
    finish(case)
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    entries = random_entries(rng, 512)
    case.load_dictionary(entries, bitmap)
    case.page(build_page(rng, 512, 400, 2, 3, 0.3))
    finish(case)

    for where in ("level", "index"):
        case.step(f"core reset in mid-{where} section with an east page open")
        case.tready(READY_RANDOM, 50)
        big = build_page(rng, 512, 4000, 0, None, 0.0, width=1, index_style=Style(rle=0.0, max_groups=500))
        open_page = len(case.model.pages)
        low = case.model.values_filtered
        case.page(big)
        spec = build_page(rng, 512, 300, 2, 3, 0.3, width=9, index_style=Style(rle=0.9, max_rle=60))
        _, levels, indices = spec
        base = case.model.accepted
        level_beats = (len(levels) + 7) // 8
        if level_beats < 2 or (len(indices) + 7) // 8 < 3:
            raise model.ModelError("the page to cut is too short")
        cut = base + 1 + (level_beats // 2 if where == "level" else level_beats + 2)
        case.gate(cut)
        case.page(spec)
        case.tready(READY_HOLD_WHEN_OPEN, 50, page=open_page)
        case.op(OP_WAIT_OPEN, open_page)
        case.wait_beats(cut)
        if not low:
            raise model.ModelError("no value filtered before the core reset")
        case.read_between(ADDRESS["VALUES_FILTERED"], low, case.model.values_filtered + spec[0][0])
        case.core_reset(5 + 3 * len(where), at_gate=True, probe=True, probe_filtered=where == "index")
        case.tready(READY_HIGH)
        case.wait_cycles(60)
        case.check_state()
        case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_RESYNC)
        case.wait_idle()
        case.check_state()
        case.clear_events()
        entries = random_entries(rng, 512)
        case.load_dictionary(entries, bitmap)
        case.page(build_page(rng, 512, 500, 1, None, 0.3))
        finish(case)

    case.step("core reset in mid-index section, ENABLE without RESYNC")
    spec = build_page(rng, 512, 200, 0, None, 0.0, width=9, index_style=Style(rle=0.0, max_groups=3))
    case.gate(case.model.accepted + 4)
    case.page(spec)
    case.wait_beats()
    case.core_reset(3, at_gate=True)
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    case.wait_idle()
    case.check_state()
    case.clear_events()
    case.load_dictionary(entries, bitmap)
    case.page(build_page(rng, 512, 100, 1, None, 0.3))
    finish(case)

    case.step("core reset while a header and the beat after it wait in the input buffer, then ENABLE without RESYNC")
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    waiting = case.hold_header()
    case.page(((8, 0, 0, 0), None, bytes([9]) + model.rle_run(8, 3, 9)))
    case.wait_beats(waiting + 2)
    case.core_reset(4, probe=True)
    case.drop_buffered(2)
    case.check_state()
    entries = random_entries(rng, 512)
    case.load_dictionary(entries, bitmap, wait=False)
    case.page(build_page(rng, 512, 150, 1, None, 0.3))
    finish(case)
    header_wait_resets(case, bitmap)
    reset_while_filtering(case)

    case.step("APB reset alone while pages decode")
    case.write(ADDRESS["IRQ_ENABLE"], EVENT["PAGE_DONE"])
    case.tready(READY_RANDOM, 70)
    case.tvalid(10)
    pages = [random_page_spec(rng, 512, "wide") for _ in range(4)]
    low = case.model.values_filtered
    for spec in pages:
        case.page(spec)
    case.wait_beats(case.synced + 100)
    case.apb_reset(3, ADDRESS["IRQ_ENABLE"])
    case.read_between(ADDRESS["VALUES_FILTERED"], low, case.model.values_filtered)
    case.wait_beats(case.synced + 400)
    case.apb_abandon(ADDRESS["STATUS"], 2, 4)
    case.read(ADDRESS["IRQ_ENABLE"])
    case.apb_reset(6)
    case.read(ADDRESS["ID"])
    case.tvalid(0)
    case.tready(READY_HIGH)
    finish(case)
    case.write(ADDRESS["IRQ_ENABLE"], EVENT["PAGE_DONE"])
    case.page(build_page(rng, 512, 10, 0, None, 0.0))
    case.wait_idle()
    case.expect_irq()
    case.apb_reset(2, ADDRESS["EVENTS"])
    case.expect_irq()
    if not case.model.values_filtered:
        raise model.ModelError("VALUES_FILTERED is 0 where an APB reset must leave it")
    case.apb_reset(2, ADDRESS["VALUES_FILTERED"])
    case.write(ADDRESS["IRQ_ENABLE"], 0)
    finish(case)

    case.step("scan_mode with scan_en 0: resets act and release without the synchronizers")
    case.scan_reset(3, 400)
    case.check_state()
    entries = random_entries(rng, 200)
    start(case, entries, random_bitmap(rng, 0.5))
    case.page(build_page(rng, 200, 300, 1, None, 0.3))
    finish(case)
    return case


def case_apbcore():
    case = Case("apbcore", 801, 200000)
    rng = case.rng
    case.step("core reset at each phase of an APB read and write")
    for delay in range(0, 96, 3):
        length = 2 + (delay * 7) % 23
        case.apb_core_reset(ADDRESS["ID"], False, model.ID_VALUE, delay, length)
        case.apb_core_reset(ADDRESS["IRQ_ENABLE"], True, 0x3C5, delay + 1, length)
        case.write(ADDRESS["IRQ_ENABLE"], 0)
    case.step("core reset while psel stays high through back-to-back accesses")
    for delay in range(1, 96, 4):
        length = 2 + (delay * 5) % 23
        case.apb_core_reset(ADDRESS["ID"], False, model.ID_VALUE, delay, length, chain=True)
        case.apb_core_reset(ADDRESS["IRQ_ENABLE"], True, 0x2A7, delay + 2, length, chain=True)
        case.write(ADDRESS["IRQ_ENABLE"], 0)
    case.step("short core resets late in a read, after the core has answered")
    for delay in range(40, 72):
        case.apb_core_reset(ADDRESS["ID"], False, model.ID_VALUE, delay, 2 + delay % 2)
    case.step("read of CTRL that meets a core reset")
    case.write(ADDRESS["CTRL"], CTRL_READY)
    for delay in range(0, 60, 5):
        case.apb_core_reset(ADDRESS["CTRL"], False, CTRL_READY, delay, 4, zero_allowed=True)
        case.write(ADDRESS["CTRL"], CTRL_READY)
    case.write(ADDRESS["CTRL"], 0)
    case.check_state()
    case.step("the block decodes after the resets")
    entries = random_entries(rng, 100)
    start(case, entries, random_bitmap(rng, 0.5))
    case.page(build_page(rng, 100, 300, 1, None, 0.3))
    finish(case)
    return case


def case_latency():
    case = Case("latency", 901, 200000)
    rng = case.rng
    entries = random_entries(rng, 512)
    start(case, entries, [True] * 512)
    style = Style(rle=0.3, min_rle=1, max_rle=30, max_groups=20)
    for density, text in ((1.0, "every value kept"), (0.25, "a quarter kept"), (0.01, "one in a hundred kept")):
        case.step(text)
        bitmap = [rng.random() < density for _ in range(512)]
        if density < 0.05:
            bitmap = [False] * 512
            for index in rng.sample(range(512), 5):
                bitmap[index] = True
        case.wait_idle()
        case.write(ADDRESS["CTRL"], CTRL_ENABLE)
        case.load_bitmap(bitmap)
        case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
        for level_width in (0, 1, 2):
            case.page(build_page(rng, 512, 3000, level_width, None, 0.1, width=9, level_style=style,
                                 index_style=style))
        finish(case)
    return case


def case_backpressure():
    case = Case("backpressure", 1001, 400000)
    rng = case.rng
    entries = random_entries(rng, 512)
    start(case, entries, random_bitmap(rng, 0.5), gap=50, ready=(READY_BURSTS, 30, 2000))
    case.step("bit-packed 9-bit pages under long east backpressure, input valid half the time")
    packed = Style(rle=0.0, max_groups=63)
    for _ in range(3):
        case.page(build_page(rng, 512, 4000, 0, None, 0.0, width=9, index_style=packed))
    case.step("a full 1 KB level section behind a page still decoding")
    case.page(build_page(rng, 512, 4000, 1, None, 0.1, width=9, index_style=packed))
    full = model.packed_run([rng.choice([2, 2, 2, 0]) for _ in range(4088)], 2)
    levels = model.decode_hybrid(full, 2, 4088)[0]
    present = sum(1 for level in levels if level == 2)
    indices = bytes([9]) + model.encode_runs(make_runs(rng, present, 9, lambda: rng.randrange(512), packed)[0], 9)
    case.page(((4088, 2, 2, 1024), full, indices))
    case.page(build_page(rng, 512, 2000, 2, 2, 0.2, width=9, index_style=packed))
    case.step("east held low for a long time")
    case.tready(READY_LOW)
    case.page(build_page(rng, 512, 3000, 0, None, 0.0, width=9, index_style=packed))
    case.page(build_page(rng, 512, 100, 1, None, 0.5))
    case.wait_cycles(3000)
    case.tready(READY_RANDOM, 50)
    case.step("pages of many short runs under long east backpressure")
    short = Style(rle=0.5, max_rle=3, max_groups=1)
    case.tready(READY_BURSTS, 30, 2500)
    for _ in range(3):
        case.page(build_page(rng, 512, 2000, 1, None, 0.2, width=9, level_style=short, index_style=short))
    case.page(build_page(rng, 512, 1500, 0, None, 0.0, width=5, index_style=short))
    case.wait_idle()
    case.step("random pages under random stalls on both sides")
    low, first = case.model.values_filtered, case.model.accepted
    for _ in range(12):
        case.page(random_page_spec(rng, 512))
    filtered_reads(case, low, first)
    finish(case)
    case.step("section changes with the east port held low keep s_axis_tready high")
    case.tvalid(30)
    case.hold_east(True)
    beats = []
    for level_width in (1, 0, 2):
        beats += case.page_beats(build_page(rng, 512, 40, level_width, None, 0.3, width=9))
    first = case.model.accepted
    case.steady(first, first + len(beats))
    case.push(beats)
    case.wait_beats()
    case.wait_cycles(50)
    case.steady()
    case.hold_east(False)
    case.tvalid(0)
    finish(case)
    page_done_pages(case)
    return case


def leftover_pages(case):
    rng = case.rng
    case.step("indices left over after the last present value: a bit-packed run of 64 and an RLE run of 5")
    leftover = model.packed_run([rng.randrange(512) for _ in range(64)], 9) + model.rle_run(5, 3, 9)
    case.page(((8, 0, 0, 0), None, bytes([9]) + model.rle_run(8, 17, 9) + leftover))
    case.page(build_page(rng, 512, 40, 0, None, 0.0, width=9))
    finish(case)

    # EVENTS is read after each pair of pages, so an event is tied to the page that set it
    long_header = model.leb128(16, 4)
    after_run = bytes([9]) + model.rle_run(8, 17, 9) + long_header + bytes([5, 0])
    levels = model.packed_run([1, 0, 1, 1, 0, 0, 1, 0] * 2, 1)
    across_beats = (bytes([9]) + model.packed_run([rng.randrange(512) for _ in range(16)], 9)
                    + model.rle_run(100000, 3, 9) + model.packed_run([rng.randrange(512) for _ in range(8)], 9))
    across_beats += bytes([1]) * ((6 - len(across_beats)) % 8) + long_header + bytes([2, 0, 0x81])
    null_levels = model.rle_run(8, 1, 2)
    no_present = bytes([9]) + model.rle_run(4, 7, 9) + model.leb128(6, 5)
    case.step("a four-byte run header among leftover indices sets MALFORMED; the values stand")
    for spec in (((8, 0, 0, 0), None, after_run),
                 ((16, 1, 1, len(levels)), levels, across_beats),
                 ((8, 2, 3, len(null_levels)), null_levels, no_present)):
        case.page(spec)
        case.page(build_page(rng, 512, 40, 1, None, 0.3, width=9))
        finish(case)

    after_levels = model.rle_run(8, 1, 1) + long_header + bytes([1])
    straddle = model.packed_run([3, 3, 0, 3, 3, 1, 2, 0], 2) + model.leb128(2, 4) + bytes([3])
    cut_levels = model.rle_run(8, 1, 1) + model.leb128(11)
    case.step("a four-byte run header or a cut run among leftover levels sets no event")
    for spec in (((8, 1, 1, len(after_levels)), after_levels, bytes([9]) + model.rle_run(8, 4, 9)),
                 ((5, 2, 3, len(straddle)), straddle, bytes([9]) + model.rle_run(4, 21, 9)),
                 ((8, 1, 1, len(cut_levels)), cut_levels, bytes([9]) + model.rle_run(8, 4, 9))):
        case.page(spec)
        case.page(build_page(rng, 512, 40, 1, None, 0.3, width=9))
        finish(case)

    case.step("leftover indices cut short inside a run or a run header set no event")
    cut_run = model.leb128(11) + bytes(rng.getrandbits(8) for _ in range(10))
    for spec in (((8, 0, 0, 0), None, bytes([9]) + model.rle_run(8, 17, 9) + cut_run),
                 ((8, 0, 0, 0), None, bytes([9]) + model.rle_run(8, 17, 9) + bytes([0x81]))):
        case.page(spec)
        case.page(build_page(rng, 512, 40, 1, None, 0.3, width=9))
        finish(case)


def case_leftover():
    case = Case("leftover", 1101, 200000)
    rng = case.rng
    start(case, random_entries(rng, 512), random_bitmap(rng, 0.8))
    leftover_pages(case)
    return case


def filtered_behind_held_port(case, spec):
    # the east port is held while the page decodes, then drains it one cycle in a hundred; the count read once
    # PAGE_DONE has been seen holds every filtered value of the page, however far the page has left
    case.wait_idle()
    case.tready(READY_LOW)
    case.clear_events()
    case.page(spec)
    through = case.model.values_filtered
    case.wait_beats()
    case.wait_cycles(400)
    case.tready(READY_RANDOM, 1)
    case.wait_event(EVENT["PAGE_DONE"])
    case.read_between(ADDRESS["VALUES_FILTERED"], through, through)
    case.tready(READY_HIGH)


def held_page(rng, count, filtered):
    # a page of count values without nulls, whose last filtered values (odd indices) follow its selected ones
    # (even indices), in one bit-packed run padded to whole groups
    selected = [2 * rng.randrange(256) for _ in range(count - filtered)]
    cleared = [2 * rng.randrange(256) + 1 for _ in range(filtered)]
    order = selected + cleared
    if rng.random() < 0.5:
        rng.shuffle(order)
    padding = [0] * (-count % 8)
    return ((count, 0, 0, 0), None, bytes([9]) + model.packed_run(order + padding, 9))


def case_donefiltered():
    case = Case("donefiltered", 1301, 400000)
    rng = case.rng
    even = [entry % 2 == 0 for entry in range(512)]
    start(case, random_entries(rng, 512), even)
    case.step("26 values, 16 selected and then 10 filtered, behind a held east port")
    values = ([2 * rng.randrange(256) for _ in range(16)] + [2 * rng.randrange(256) + 1 for _ in range(10)]
              + [0] * 6)
    filtered_behind_held_port(case, ((26, 0, 0, 0), None, bytes([9]) + model.packed_run(values, 9)))
    case.step("22 values, 6 of them filtered, behind a held east port")
    filtered_behind_held_port(case, held_page(rng, 22, 6))
    case.step("pages of 20 to 64 values behind a held east port")
    for _ in range(16):
        count = rng.randint(20, 64)
        filtered_behind_held_port(case, held_page(rng, count, rng.randint(1, count // 2)))
    case.step("pages with nulls behind a held east port")
    for _ in range(6):
        filtered_behind_held_port(case, build_page(rng, 512, rng.randint(20, 64), 1, None, 0.2, width=9))
    finish(case)
    return case


def case_ctrlwrite():
    case = Case("ctrlwrite", 1201, 200000)
    rng = case.rng
    few_runs = Style(rle=1.0, min_rle=500, max_rle=900)
    start(case, random_entries(rng, 64), random_bitmap(rng, 0.6))
    case.page(build_page(rng, 64, 200, 1, None, 0.3))
    finish(case)

    def read_ctrl():
        case.read(ADDRESS["CTRL"], *case.model.read(ADDRESS["CTRL"]))

    # a write executes while ENABLE still reads 1, so one write that clears ENABLE and sets RESYNC discards the
    # beat at the head in its own cycle, and a header ends the discard there. The discarded beat gets no hold
    # record, because the invariant checks take a held beat that leaves while ENABLE is 0 for one that still waits.
    case.step("one CTRL write clears ENABLE and sets RESYNC while a header waits for BITMAP_READY")
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    waiting = case.model.accepted
    case.page(((8, 0, 0, 0), None, None))
    case.page(build_page(rng, 64, 120, 1, None, 0.3))
    case.wait_beats(waiting + 2)
    case.read_status(in_flight=False)
    case.write(ADDRESS["CTRL"], CTRL_RESYNC)
    read_ctrl()
    case.read_status(in_flight=False)
    case.wait_cycles(40)
    read_ctrl()
    case.step("the header behind the discarded one waits in its turn")
    case.hold_header(waiting + 1)
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    case.wait_beats(waiting + 3)
    case.read_status(in_flight=False)
    case.hold_open()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.expect_rise()
    finish(case)

    case.step("the same write in mid-page: a header waits where the open page expects its index section")
    case.page(build_page(rng, 64, 300, 1, None, 0.2)[:2] + (None,))
    case.wait_beats()
    case.wait_cycles(100)
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    waiting = case.model.accepted
    case.page(((8, 0, 0, 0), None, None))
    case.page(build_page(rng, 64, 90, 2, 3, 0.3))
    case.wait_beats(waiting + 2)
    case.read_status(in_flight=None)
    case.write(ADDRESS["CTRL"], CTRL_RESYNC)
    read_ctrl()
    case.read_status(in_flight=None)
    case.hold_header(waiting + 1)
    case.write(ADDRESS["CTRL"], CTRL_ENABLE)
    case.wait_beats(waiting + 3)
    case.read_status(in_flight=None)
    case.hold_open()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    case.expect_rise()
    finish(case)

    for size, text in ((1, "one-entry"), (3, "three-entry")):
        case.step(f"the same write while a {text} dictionary waits behind a page in flight")
        case.hold_east(True)
        case.page(build_page(rng, 64, 4000, 0, None, 0.0, width=9, index_style=few_runs))
        if len(case.model.pages[-1].values) < 100:
            raise model.ModelError("the page that holds the east port sends too few values")
        first = case.model.accepted
        case.push(model.dictionary_beats(random_entries(rng, size), rng))
        case.page(build_page(rng, 64, 100, 1, None, 0.3))
        case.wait_beats(first + 2)
        case.wait_cycles(300)
        case.read_status(in_flight=True)
        case.write(ADDRESS["CTRL"], CTRL_READY | CTRL_RESYNC)
        read_ctrl()
        case.read_status(in_flight=True)
        case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
        case.hold_east(False)
        finish(case)

    case.step("the same write with no beat in the input buffer only arms the discard")
    case.write(ADDRESS["CTRL"], CTRL_READY | CTRL_RESYNC)
    read_ctrl()
    case.push(model.section_beats(KIND_LEVELS, bytes(range(40)), rng))
    case.page(build_page(rng, 64, 150, 2, 3, 0.3))
    case.wait_cycles(40)
    read_ctrl()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    finish(case)

    case.step("the same write in mid-page, between the level and index sections, with no beat waiting")
    header, levels, indices = build_page(rng, 64, 300, 1, None, 0.2)
    beats = case.page_beats((header, levels, indices))
    index_start = 1 + (len(levels) + 7) // 8
    case.push(beats[:index_start])
    case.wait_beats()
    case.wait_cycles(100)
    case.write(ADDRESS["CTRL"], CTRL_READY | CTRL_RESYNC)
    read_ctrl()
    case.push(beats[index_start:])
    case.page(build_page(rng, 64, 200, 0, None, 0.0))
    case.wait_cycles(40)
    read_ctrl()
    case.write(ADDRESS["CTRL"], CTRL_ENABLE | CTRL_READY)
    finish(case)
    if not case.model.pages[-2].early:
        raise model.ModelError(f"{case.name}: the page cut by RESYNC did not end early")
    return case


def main():
    builders = [case_workload, lambda: case_random(1), lambda: case_random(2), lambda: case_random(3),
                case_directed, case_limits, case_dict, case_apb, case_resets, case_apbcore, case_latency,
                case_backpressure, case_leftover, case_ctrlwrite, case_donefiltered]
    for builder in builders:
        case = builder()
        case.write_file()


if __name__ == "__main__":
    main()
