#!/usr/bin/env python3
# Fellah-EBE reference model

import sys
from collections import namedtuple

X_MAX = (1 << 18) - 1
X_FINE_MAX = (1 << 24) - 1
LINE_MASK = (1 << 14) - 1
LINE_EDGES = 256
BIN_ENTRIES = 256
SORT_BLOCK = 8
SORT_HELD = 8

KIND_EDGE = 0
KIND_TILE = 1
KIND_LINE_END = 2
KIND_EMPTY = 3

# Cycle facts fixed by the documents
CFG_LATENCY = 3
LINE_DONE_DELAY = 1
RATE_GOAL = 900
STEPPER_BOUNDARY = 8
MERGER_LINE_END = 1
CORE_RESET_LEAST = 3
CORE_RESET_HOLD = 16
READY_RELEASE_BASE = 17
DONE_BASE_LATENCY = 2
IRQ_STATUS_IN_RESET = 1 << 16
BALANCE_MAX = (1 << 15) - 1
BALANCE_MIN = -(1 << 15)

# Lane registers
REG_MIN_SPACE = 0x100
REG_MIN_WIDTH = 0x101
REG_SECOND_SPACE = 0x103
REG_STATUS = 0x110
REG_AET_DROPS = 0x111
REG_BIN_DROPS = 0x112
REG_EXTRA_PASSES = 0x113
REG_LINES = 0x114
REG_CROSSINGS = 0x115

# Top registers
TOP_ID_VALUE = 0x45424531
TOP_ID = 0x000
TOP_LANES = 0x001
TOP_IRQ_ENABLE = 0x002
TOP_IRQ_STATUS = 0x003
TOP_MISS_STICKY = 0x010
TOP_MISS_COUNT = 0x020
TOP_ABSENT_DROPS = 0x030
BROADCAST_WINDOW = 15

OKAY = 0
ERROR = 1


class ModelError(Exception):
    """The stimulus breaks a rule of the interface."""


class Ambiguous(ModelError):
    """The outcome would depend on when a register write lands."""


Edge = namedtuple("Edge", "x slope end_line slope_factor winding cls")
Crossing = namedtuple("Crossing", "x winding slope_factor cls")
Span = namedtuple("Span", "word emitted")


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def saturate16(value):
    return min(value, 0xFFFF)


# Record and span formats

def edge_record(lane, x, slope, end_line, slope_factor, winding, cls):
    if not 0 <= x <= X_MAX:
        raise ModelError("edge x %d out of range" % x)
    if not -(1 << 15) <= slope < (1 << 15):
        raise ModelError("slope %d out of range" % slope)
    if not 0 <= slope_factor <= 127:
        raise ModelError("slope factor %d out of range" % slope_factor)
    return ((lane & 7) << 61) | (KIND_EDGE << 59) | (x << 41) | ((slope & 0xFFFF) << 25) \
        | ((end_line & LINE_MASK) << 11) | (slope_factor << 4) | ((winding & 1) << 3) | ((cls & 3) << 1)


def tile_record(lane, bank, tile, word):
    return ((lane & 7) << 61) | (KIND_TILE << 59) | ((bank & 1) << 58) | ((tile & 0xFF) << 50) \
        | (word & 0xFFFFFFFF)


def line_end_record(lane, bank, line):
    return ((lane & 7) << 61) | (KIND_LINE_END << 59) | ((bank & 1) << 58) | (line & LINE_MASK)


EMPTY_RECORD = KIND_EMPTY << 59


def record_lane(record):
    return bits(record, 63, 61)


def record_kind(record):
    return bits(record, 60, 59)


def decode_edge(record):
    return Edge(x=bits(record, 58, 41) << 6, slope=signed(bits(record, 40, 25), 16),
                end_line=bits(record, 24, 11), slope_factor=bits(record, 10, 4),
                winding=bits(record, 3, 3), cls=bits(record, 2, 1))


def span_word(start, end, cls):
    return ((cls & 3) << 45) | ((start & X_MAX) << 27) | ((end & X_MAX) << 9)


def line_end_span(line):
    return (1 << 47) | ((line & LINE_MASK) << 27)


def sort_key(x, winding, cls):
    return (x << 3) | (winding << 2) | cls


def columns(lanes):
    return (lanes + 1) // 2


def column(lane, lanes):
    return lane if lane < columns(lanes) else lane - columns(lanes)


def ready_release(lanes):
    """Cycles from the rise of the reset synchronizer's output to the rise of rec_ready."""
    return 2 * columns(lanes) + READY_RELEASE_BASE


def done_latency(lane, lanes):
    """Cycles from a line-end span taken at the port to the deadline tracker."""
    return DONE_BASE_LATENCY + column(lane, lanes)


def stepper_rate(lines):
    """Crossings per thousand cycles that the stepper bound allows for these lines."""
    crossings = sum(line.count for line in lines)
    cycles = sum(line.count + STEPPER_BOUNDARY + (line.passes - 1) * line.count for line in lines)
    return 1000.0 * crossings / cycles if cycles else 0.0


def bin_ceiling(lines):
    """Crossings per thousand cycles that the new-edge bin's single port allows, over the benches' window.

    Every new edge takes the port twice, once written by the ingress and once read by the stepper, and the
    stepper needs its own n + 8 cycles a line. The window opens at the first line's first span, when that
    line's edges have been written and read, so only the later lines' accesses fall inside it.
    """
    later = lines[1:]
    accesses = sum(2 * line.new_edges for line in later)
    stepper = sum(line.count + STEPPER_BOUNDARY + (line.passes - 1) * line.count for line in later)
    cycles = max(accesses, stepper)
    return 1000.0 * sum(line.count for line in lines) / cycles if cycles else 0.0


def tile_word(subtiles):
    """Pack four (density, width) pairs, sub-tile 0 first."""
    word = 0
    for index, (density, width) in enumerate(subtiles):
        word |= ((density << 4) | width) << (8 * index)
    return word


def decide(candidates, predicate, what):
    """Evaluate a rule for every value a register may hold; all must agree."""
    answers = {predicate(value) for value in candidates}
    if len(answers) != 1:
        raise Ambiguous(what)
    return answers.pop()


# Lane units

def resort(keys):
    """Repeat passes of the block network and merge until the order check passes."""
    sequence = list(keys)
    passes = 0
    while True:
        passes += 1
        written = []
        held = []
        for start in range(0, len(sequence), SORT_BLOCK):
            merged = sorted(held + sequence[start:start + SORT_BLOCK])
            written += merged[:-SORT_HELD]
            held = merged[-SORT_HELD:]
        written += held
        sequence = written
        if all(sequence[index] >= sequence[index - 1] for index in range(1, len(sequence))):
            return sequence, passes


def merge_spans(keys, min_space, min_width, line):
    """Walk sorted keys with the winding count; spans carry the index that emits them."""
    spans = []
    count = 0
    opened = None
    held = None

    def flush(span, index):
        start, end, cls = span
        if decide(min_width, lambda width: end - start >= width, "MIN_WIDTH at line %d" % line):
            spans.append(Span(span_word(start, end, cls), index))

    for index, key in enumerate(keys):
        x = key >> 3
        winding = (key >> 2) & 1
        cls = key & 3
        if winding == 0:
            count += 1
            if count != 1:
                continue
            if held is not None:
                gap = x - held[1]
                if decide(min_space, lambda space: gap < space, "MIN_SPACE at line %d" % line):
                    opened = (held[0], held[2])
                    held = None
                    continue
                flush(held, index)
                held = None
            opened = (x, cls)
        else:
            count -= 1
            if count == 0 and opened is not None:
                held = (opened[0], x, opened[1])
                opened = None

    crossings = len(keys)
    if opened is not None:
        held = (opened[0], X_MAX, opened[1])
    if held is not None:
        flush(held, crossings)
    spans.append(Span(line_end_span(line), crossings + MERGER_LINE_END))
    return spans


class LineResult:
    def __init__(self, line, bank, crossings, tiles, dropped):
        self.line = line
        self.bank = bank
        self.crossings = crossings
        self.tiles = tiles
        self.aet_dropped = dropped
        self.keys = []
        self.passes = 1
        self.spans = []
        self.classes = set()

    @property
    def count(self):
        return len(self.crossings)

    def words(self):
        return [span.word for span in self.spans]


class Lane:
    """One lane, untimed: lines are worked out when their line-end record arrives."""

    def __init__(self):
        self.spans = []
        self.lines_out = []
        self.reset()

    def reset(self):
        self.bias = [(0,)] * 256
        self.min_space = (0,)
        self.min_width = (0,)
        self.status = 0
        self.aet_drops = 0
        self.bin_drops = 0
        self.extra_passes = 0
        self.lines = 0
        self.crossing_count = 0
        self.tiles = [[None] * 256, [None] * 256]
        self.aet = []
        self.open_edges = []
        self.unsettled = []
        self.classes_used = set()

    # Records

    def record(self, record):
        kind = record_kind(record)
        if kind == KIND_EDGE:
            self.new_edge(decode_edge(record))
        elif kind == KIND_TILE:
            self.tiles[bits(record, 58, 58)][bits(record, 57, 50)] = bits(record, 31, 0)
        elif kind == KIND_LINE_END:
            return self.line_end(bits(record, 58, 58), bits(record, 13, 0))
        return None

    def new_edge(self, edge):
        if len(self.open_edges) >= BIN_ENTRIES:
            self.status |= 2
            self.bin_drops = saturate16(self.bin_drops + 1)
            return
        if self.open_edges and edge.x < self.open_edges[-1].x:
            raise ModelError("new edges of a line out of x order")
        self.open_edges.append(edge)

    def step(self, line):
        new = self.open_edges
        self.open_edges = []
        merged = []
        order = []
        aet_index = 0
        new_index = 0
        while aet_index < len(self.aet) or new_index < len(new):
            take_aet = new_index >= len(new) or (
                aet_index < len(self.aet) and self.aet[aet_index].x <= new[new_index].x)
            order.append(take_aet)
            if take_aet:
                merged.append(self.aet[aet_index])
                aet_index += 1
            else:
                merged.append(new[new_index])
                new_index += 1
        taken = merged[:LINE_EDGES]
        dropped = len(merged) - len(taken)
        self.new_taken = len(new)
        self.merge_order = order

        crossings = []
        written = []
        held = None
        for edge in taken:
            crossings.append(Crossing(edge.x >> 6, edge.winding, edge.slope_factor, edge.cls))
            if edge.end_line == line:
                continue
            stepped = edge._replace(x=clamp(edge.x + edge.slope, 0, X_FINE_MAX))
            if held is None:
                held = stepped
            elif stepped.x < held.x:
                written.append(stepped)
            else:
                written.append(held)
                held = stepped
        if held is not None:
            written.append(held)
        self.aet = written
        return crossings, dropped

    def bias_line(self, result):
        keys = []
        count = 0
        for crossing in result.crossings:
            pixel = crossing.x >> 4
            word = result.tiles[pixel >> 6]
            if word is None:
                raise ModelError("line %d reads tile %d of bank %d before it is written"
                                 % (result.line, pixel >> 6, result.bank))
            subtile = bits(word, 8 * bits(pixel, 5, 4) + 7, 8 * bits(pixel, 5, 4))
            density = subtile >> 4
            width_code = subtile & 15
            result.classes.add((density, width_code))
            entering = crossing.winding == 0
            inside = count >= 1 if entering else count - 1 >= 1

            def biased(value):
                scaled = (value * crossing.slope_factor) >> 6
                if inside:
                    scaled = max(scaled, 0)
                moved = crossing.x - scaled if entering else crossing.x + scaled
                return clamp(moved, 0, X_MAX)

            candidates = {biased(value) for value in self.bias[16 * density + min(width_code, 11)]}
            if len(candidates) != 1:
                raise Ambiguous("BIAS[%d][%d] at line %d" % (density, min(width_code, 11), result.line))
            keys.append(sort_key(candidates.pop(), crossing.winding, crossing.cls))
            count += 1 if entering else -1
        return keys

    def finish_line(self, result):
        keys = self.bias_line(result)
        result.keys, result.passes = resort(keys)
        result.spans = merge_spans(result.keys, self.min_space, self.min_width, result.line)

    def line_end(self, bank, line):
        crossings, dropped = self.step(line)
        result = LineResult(line, bank, crossings, list(self.tiles[bank]), dropped)
        result.new_edges = self.new_taken
        result.merge_order = self.merge_order
        result.written = len(self.aet)
        self.finish_line(result)

        if dropped:
            self.status |= 1
            self.aet_drops = saturate16(self.aet_drops + dropped)
        self.extra_passes = saturate16(self.extra_passes + result.passes - 1)
        self.lines = (self.lines + 1) & 0xFFFF
        self.crossing_count = (self.crossing_count + result.count) & 0xFFFFFFFF
        self.classes_used |= result.classes
        self.spans += result.words()
        self.lines_out.append(result)
        self.unsettled.append(result)
        return result

    # Configuration

    def write(self, address, data, in_flight=False):
        """A write; with in_flight, lines not yet known complete may see either value."""
        address &= 0x3FF
        if address < 0x100:
            if address & 15 < 12:
                value = signed(data & 0xFF, 8)
                self.bias[address] = self.candidates(self.bias[address], value, in_flight)
        elif address == REG_MIN_SPACE:
            self.min_space = self.candidates(self.min_space, data & 0x3FF, in_flight)
        elif address == REG_MIN_WIDTH:
            self.min_width = self.candidates(self.min_width, data & 0x3FF, in_flight)
        elif in_flight and address in (REG_STATUS, REG_AET_DROPS, REG_BIN_DROPS, REG_EXTRA_PASSES):
            raise ModelError("a status write during traffic has no certain outcome")
        elif address == REG_STATUS:
            self.status &= ~data & 3
        elif address == REG_AET_DROPS:
            self.aet_drops = 0
        elif address == REG_BIN_DROPS:
            self.bin_drops = 0
        elif address == REG_EXTRA_PASSES:
            self.extra_passes = 0
        if in_flight:
            self.recheck()

    @staticmethod
    def candidates(current, value, in_flight):
        if not in_flight:
            return (value,)
        return tuple(dict.fromkeys(current + (value,)))

    def settle(self):
        """Every write issued so far has completed."""
        self.bias = [(values[-1],) for values in self.bias]
        self.min_space = (self.min_space[-1],)
        self.min_width = (self.min_width[-1],)

    def quiesce(self):
        """Every line sent so far has left the lane."""
        self.unsettled = []

    def recheck(self):
        for result in self.unsettled:
            before = (result.words(), result.passes)
            self.finish_line(result)
            if (result.words(), result.passes) != before:
                raise Ambiguous("line %d changes with a write in flight" % result.line)

    def read(self, address):
        address &= 0x3FF
        if address < 0x100:
            if address & 15 >= 12:
                return 0
            return self.newest(self.bias[address]) & 0xFF
        table = {
            REG_MIN_SPACE: lambda: self.newest(self.min_space),
            REG_MIN_WIDTH: lambda: self.newest(self.min_width),
            REG_STATUS: lambda: self.status,
            REG_AET_DROPS: lambda: self.aet_drops,
            REG_BIN_DROPS: lambda: self.bin_drops,
            REG_EXTRA_PASSES: lambda: self.extra_passes,
            REG_LINES: lambda: self.lines,
            REG_CROSSINGS: lambda: self.crossing_count,
        }
        return table[address]() if address in table else 0

    @staticmethod
    def newest(values):
        # Accesses are taken one at a time in issue order, so a read sees the newest write.
        return values[-1]


class Top:
    """The top: lanes behind the record stream, top registers and the AHB address map."""

    def __init__(self, lanes):
        if not 5 <= lanes <= 8:
            raise ModelError("LANES must lie from 5 to 8")
        self.lane_count = lanes
        self.lanes = [Lane() for _ in range(lanes)]
        self.irq_enable = 0
        self.core_reset()

    def core_reset(self):
        for lane in self.lanes:
            lane.reset()
        self.absent_drops = 0
        self.miss_sticky = 0
        self.miss_count = [0] * 8
        self.strobes = [0] * 8
        self.balance = [0] * 8

    def ahb_reset(self):
        self.irq_enable = 0

    def record(self, record):
        if record_kind(record) == KIND_EMPTY:
            return None
        lane = record_lane(record)
        if lane >= self.lane_count:
            self.absent_drops = saturate16(self.absent_drops + 1)
            return None
        result = self.lanes[lane].record(record)
        if result is not None:
            self.balance[lane] = min(self.balance[lane] + 1, BALANCE_MAX)
        return result

    def strobe(self, lane, missed):
        """A line-start strobe whose outcome the stimulus makes certain."""
        self.strobes[lane] += 1
        self.balance[lane] = max(self.balance[lane] - 1, BALANCE_MIN)
        if missed:
            self.miss_sticky |= 1 << lane
            self.miss_count[lane] = saturate16(self.miss_count[lane] + 1)

    def strobe_run(self, lane, count):
        """Strobes in count cycles once every line sent to the head is complete; returns the misses."""
        misses = 0
        for _ in range(count):
            missed = self.balance[lane] <= 0
            self.strobe(lane, missed)
            misses += missed
        return misses

    @property
    def irq(self):
        return 1 if self.miss_sticky & self.irq_enable else 0

    def decode(self, address, size=2):
        if size != 2 or address & 3:
            return None, None
        window = bits(address, 15, 12)
        word = bits(address, 11, 2)
        return window, word

    def access(self, write, address, data=0, size=2, in_flight=False):
        """Return (response, read data) of one AHB transfer."""
        window, word = self.decode(address, size)
        if window is None:
            return ERROR, 0
        if window == 0:
            return OKAY, self.top_access(write, word, data)
        if window == BROADCAST_WINDOW:
            if not write:
                return ERROR, 0
            for lane in self.lanes:
                lane.write(word, data, in_flight)
            return OKAY, 0
        if window > self.lane_count:
            return ERROR, 0
        lane = self.lanes[window - 1]
        if write:
            lane.write(word, data, in_flight)
            return OKAY, 0
        return OKAY, lane.read(word)

    def top_access(self, write, word, data):
        if write:
            if word == TOP_IRQ_ENABLE:
                self.irq_enable = data & 0xFF
            elif word == TOP_MISS_STICKY:
                self.miss_sticky &= ~data & 0xFF
            elif TOP_MISS_COUNT <= word < TOP_MISS_COUNT + 8:
                self.miss_count[word - TOP_MISS_COUNT] = 0
            elif word == TOP_ABSENT_DROPS:
                self.absent_drops = 0
            return 0
        if word == TOP_ID:
            return TOP_ID_VALUE
        if word == TOP_LANES:
            return self.lane_count
        if word == TOP_IRQ_ENABLE:
            return self.irq_enable
        if word == TOP_IRQ_STATUS:
            return self.miss_sticky
        if word == TOP_MISS_STICKY:
            return self.miss_sticky
        if TOP_MISS_COUNT <= word < TOP_MISS_COUNT + 8:
            return self.miss_count[word - TOP_MISS_COUNT]
        if word == TOP_ABSENT_DROPS:
            return self.absent_drops
        return 0


# Worked examples of the documents

def pixels(value):
    return int(round(value * 16))


def check_inside_clamp():
    lane = Lane()
    for tile in range(4):
        lane.record(tile_record(0, 0, tile, tile_word([(1, 1)] * 4)))
    lane.write(16 * 1 + 1, -48 & 0xFF)
    edges = [(0, 0), (50, 0), (54, 1), (100, 1)]
    for x, winding in sorted(edges):
        lane.record(edge_record(0, pixels(x), 0, 10, 64, winding, 0))
    result = lane.line_end(0, 10)
    expected = [span_word(pixels(3), pixels(97), 0), line_end_span(10)]
    if result.words() != expected:
        raise AssertionError("inside clamp: %s" % [hex(word) for word in result.words()])


def check_resort():
    keys = list(range(1, 31)) + [0] + list(range(31, 40))
    ordered, passes = resort(keys)
    if ordered != sorted(keys) or passes < 3:
        raise AssertionError("re-sort: %d passes" % passes)


def main():
    check_inside_clamp()
    print("inside clamp example: one span from 3 to 97 pixels")
    check_resort()
    print("re-sort example: a crossing moved back 30 places needs %d passes" % resort(
        list(range(1, 31)) + [0] + list(range(31, 40)))[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
