--- a/model/ebe_model.py
+++ b/model/ebe_model.py
@@ -34,7 +34,7 @@
 # Lane registers
 REG_MIN_SPACE = 0x100
 REG_MIN_WIDTH = 0x101
-REG_SECOND_SPACE = 0x103
+REG_MIN_SPACE_SOLDER = 0x103
 REG_STATUS = 0x110
 REG_AET_DROPS = 0x111
 REG_BIN_DROPS = 0x112
@@ -213,8 +213,11 @@
             return sequence, passes
 
 
-def merge_spans(keys, min_space, min_width, line):
-    """Walk sorted keys with the winding count; spans carry the index that emits them."""
+def merge_spans(keys, min_space, min_width, line, min_space_solder):
+    """Walk sorted keys with the winding count; spans carry the index that emits them.
+
+    The gap before an opening crossing of the solder-mask class (class bit 0) is held to min_space_solder.
+    """
     spans = []
     count = 0
     opened = None
@@ -235,7 +238,11 @@
                 continue
             if held is not None:
                 gap = x - held[1]
-                if decide(min_space, lambda space: gap < space, "MIN_SPACE at line %d" % line):
+                if cls & 1:
+                    threshold, name = min_space_solder, "MIN_SPACE_SOLDER"
+                else:
+                    threshold, name = min_space, "MIN_SPACE"
+                if decide(threshold, lambda space: gap < space, "%s at line %d" % (name, line)):
                     opened = (held[0], held[2])
                     held = None
                     continue
@@ -289,6 +296,7 @@
         self.bias = [(0,)] * 256
         self.min_space = (0,)
         self.min_width = (0,)
+        self.min_space_solder = (0,)
         self.status = 0
         self.aet_drops = 0
         self.bin_drops = 0
@@ -397,7 +405,7 @@
     def finish_line(self, result):
         keys = self.bias_line(result)
         result.keys, result.passes = resort(keys)
-        result.spans = merge_spans(result.keys, self.min_space, self.min_width, result.line)
+        result.spans = merge_spans(result.keys, self.min_space, self.min_width, result.line, self.min_space_solder)
 
     def line_end(self, bank, line):
         crossings, dropped = self.step(line)
@@ -432,6 +440,8 @@
             self.min_space = self.candidates(self.min_space, data & 0x3FF, in_flight)
         elif address == REG_MIN_WIDTH:
             self.min_width = self.candidates(self.min_width, data & 0x3FF, in_flight)
+        elif address == REG_MIN_SPACE_SOLDER:
+            self.min_space_solder = self.candidates(self.min_space_solder, data & 0x3FF, in_flight)
         elif in_flight and address in (REG_STATUS, REG_AET_DROPS, REG_BIN_DROPS, REG_EXTRA_PASSES):
             raise ModelError("a status write during traffic has no certain outcome")
         elif address == REG_STATUS:
@@ -456,6 +466,7 @@
         self.bias = [(values[-1],) for values in self.bias]
         self.min_space = (self.min_space[-1],)
         self.min_width = (self.min_width[-1],)
+        self.min_space_solder = (self.min_space_solder[-1],)
 
     def quiesce(self):
         """Every line sent so far has left the lane."""
@@ -477,6 +488,7 @@
         table = {
             REG_MIN_SPACE: lambda: self.newest(self.min_space),
             REG_MIN_WIDTH: lambda: self.newest(self.min_width),
+            REG_MIN_SPACE_SOLDER: lambda: self.newest(self.min_space_solder),
             REG_STATUS: lambda: self.status,
             REG_AET_DROPS: lambda: self.aet_drops,
             REG_BIN_DROPS: lambda: self.bin_drops,
@@ -624,6 +636,23 @@
         raise AssertionError("inside clamp: %s" % [hex(word) for word in result.words()])
 
 
+def check_solder_space():
+    """Two pads 1.25 pixels apart, once of each class, under MIN_SPACE of 1 and MIN_SPACE_SOLDER of 2 pixels."""
+    lane = Lane()
+    lane.record(tile_record(0, 0, 0, 0))
+    lane.write(REG_MIN_SPACE, pixels(1))
+    lane.write(REG_MIN_SPACE_SOLDER, pixels(2))
+    for cls in (0, 1):
+        for x, winding in ((10, 0), (20, 1), (21.25, 0), (30, 1)):
+            lane.record(edge_record(0, pixels(x), 0, 20 + cls, 0, winding, cls))
+        lane.line_end(0, 20 + cls)
+    plain, solder = lane.lines_out
+    if plain.words()[:-1] != [span_word(pixels(10), pixels(20), 0), span_word(pixels(21.25), pixels(30), 0)]:
+        raise AssertionError("solder space, class 0: %s" % [hex(word) for word in plain.words()])
+    if solder.words()[:-1] != [span_word(pixels(10), pixels(30), 1)]:
+        raise AssertionError("solder space, class 1: %s" % [hex(word) for word in solder.words()])
+
+
 def check_resort():
     keys = list(range(1, 31)) + [0] + list(range(31, 40))
     ordered, passes = resort(keys)
@@ -634,6 +663,8 @@
 def main():
     check_inside_clamp()
     print("inside clamp example: one span from 3 to 97 pixels")
+    check_solder_space()
+    print("solder space example: a gap of 1.25 pixels closes for class 1 only")
     check_resort()
     print("re-sort example: a crossing moved back 30 places needs %d passes" % resort(
         list(range(1, 31)) + [0] + list(range(31, 40)))[1])
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,16 +14,17 @@
 from ebe_model import (  # noqa: E402
     BALANCE_MIN, BROADCAST_WINDOW, CFG_LATENCY, CORE_RESET_LEAST, EMPTY_RECORD, ERROR,
     IRQ_STATUS_IN_RESET, LINE_DONE_DELAY, Ambiguous, KIND_EDGE, LINE_MASK, RATE_GOAL, REG_AET_DROPS,
-    REG_BIN_DROPS, REG_CROSSINGS, REG_EXTRA_PASSES, REG_LINES, REG_MIN_SPACE, REG_MIN_WIDTH,
-    REG_SECOND_SPACE, REG_STATUS, TOP_ABSENT_DROPS, TOP_ID, TOP_IRQ_ENABLE, TOP_IRQ_STATUS,
+    REG_BIN_DROPS, REG_CROSSINGS, REG_EXTRA_PASSES, REG_LINES, REG_MIN_SPACE, REG_MIN_SPACE_SOLDER, REG_MIN_WIDTH,
+    REG_STATUS, TOP_ABSENT_DROPS, TOP_ID, TOP_IRQ_ENABLE, TOP_IRQ_STATUS,
     TOP_LANES, TOP_MISS_COUNT, TOP_MISS_STICKY, X_MAX, Lane, ModelError, Top, bin_ceiling, bits, done_latency,
-    edge_record, line_end_record, ready_release, record_kind, record_lane, stepper_rate, tile_record, tile_word)
+    edge_record, line_end_record, line_end_span, ready_release, record_kind, record_lane, span_word, stepper_rate,
+    tile_record, tile_word)
 
 from lane_cycles import LaneBench  # noqa: E402
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
-HEADER = "// generated by model/gen_cases.py; do not edit"
+HEADER = "// generated by model/gen_cases.py of the changed revision (eco/model.patch); do not edit"
 
 # Bench commands
 OP_SETUP = 0x01
@@ -669,6 +670,7 @@
     case.note(1)
     write_bias(case, random_bias(rng, -96, 127))
     case.write(REG_MIN_SPACE, 24)
+    case.write(REG_MIN_SPACE_SOLDER, 40)
     case.write(REG_MIN_WIDTH, 16)
 
     # Tiles for banks that no line holds go in at one record a cycle
@@ -686,10 +688,11 @@
     return case
 
 
-def standard_setup(case, rng, lane=0, bias_range=(-96, 127), space=24, width=16):
+def standard_setup(case, rng, lane=0, bias_range=(-96, 127), space=24, width=16, solder=40):
     """Bias table, rules and both tile banks for a lane case."""
     write_bias(case, random_bias(rng, *bias_range))
     case.write(REG_MIN_SPACE, space)
+    case.write(REG_MIN_SPACE_SOLDER, solder)
     case.write(REG_MIN_WIDTH, width)
     case.records(random_tiles(rng, lane, 0))
     case.records(random_tiles(rng, lane, 1))
@@ -1058,8 +1061,8 @@
         case.write(address, register_pattern(address))
     for address in range(1024):
         case.read(address)
-    case.write(REG_SECOND_SPACE, 0x3FF)
-    case.read(REG_SECOND_SPACE)
+    case.write(REG_MIN_SPACE_SOLDER, FULL_MASK)
+    case.read(REG_MIN_SPACE_SOLDER)
 
     # Writes while lines are in flight
     case.note(3)
@@ -1070,16 +1073,18 @@
         if number % 3 == 2:
             choices = [(rng.randrange(256), rng.randrange(256)) for _ in range(40)]
             choices = [(address, value) for address, value in choices if address & 15 < 12]
-            width = case.model.min_width[-1]
-            space = case.model.min_space[-1]
-            choices.insert(number % 2, (REG_MIN_WIDTH, width + rng.choice((-1, 1))))
-            choices.insert(1 - number % 2, (REG_MIN_SPACE, space + rng.choice((-1, 1))))
+            rules = [(REG_MIN_WIDTH, case.model.min_width[-1]), (REG_MIN_SPACE, case.model.min_space[-1]),
+                     (REG_MIN_SPACE_SOLDER, case.model.min_space_solder[-1])]
+            first = (number // 3) % 3
+            rules = rules[first:] + rules[:first]
+            choices = [(address, value + rng.choice((-1, 1))) for address, value in rules] + choices
             address, value = write_in_flight(case, choices)
             case.read(address)
     case.wait_lines()
     read_status(case)
     case.read(REG_MIN_SPACE)
     case.read(REG_MIN_WIDTH)
+    case.read(REG_MIN_SPACE_SOLDER)
     return case
 
 
@@ -1106,6 +1111,10 @@
     case.wait_lines()
     read_status(case)
 
+    # Rule writes, the solder threshold's among them, leave the counts and sticky bits as they are
+    write_rules(case, 24, 40, 16)
+    read_status(case)
+
     # Clear the sticky bits one at a time, and the counts
     case.note(4)
     case.write(REG_STATUS, 1)
@@ -1212,6 +1221,217 @@
     return case
 
 
+# Gap thresholds of the late change
+
+RULE_WORDS = [REG_MIN_SPACE, REG_MIN_WIDTH, 0x102, REG_MIN_SPACE_SOLDER]
+PAIR_PITCH = pixels(256)
+HELD_WIDTH = pixels(3)
+OPEN_WIDTH = pixels(2)
+
+
+class Pair:
+    """A held span and the span that opens a gap after its end, both unbiased (slope factor 0)."""
+
+    def __init__(self, left, end, held_class, gap, opening_class, width=OPEN_WIDTH):
+        self.left = left
+        self.end = end
+        self.held_class = held_class
+        self.gap = gap
+        self.opening_class = opening_class
+        self.right = min(end + gap + width, X_MAX)
+
+    def shapes(self, line):
+        return [Shape(self.left, self.end, line, 1, 0, 0, 0, 0, self.held_class),
+                Shape(self.end + self.gap, self.right, line, 1, 0, 0, 0, 0, self.opening_class)]
+
+    def spans(self, space, solder, width):
+        """The spans the Interface page gives, worked out here without the model."""
+        threshold = solder if self.opening_class & 1 else space
+        if self.gap < threshold:
+            parts = [(self.left, self.right, self.held_class)]
+        else:
+            parts = [(self.left, self.end, self.held_class), (self.end + self.gap, self.right, self.opening_class)]
+        return [span_word(start, end, cls) for start, end, cls in parts if end - start >= width]
+
+
+def spaced_pairs(settings, start=pixels(64)):
+    """Pairs of (held class, opening class, gap), one every PAIR_PITCH, so that only the gap inside a pair can
+    close against a threshold of up to 1023."""
+    return [Pair(start + number * PAIR_PITCH, start + number * PAIR_PITCH + HELD_WIDTH, held, gap, opening)
+            for number, (held, opening, gap) in enumerate(settings)]
+
+
+def threshold_pairs(thresholds, opening_classes=range(4)):
+    """Gaps just under, at and just over each threshold for each opening class, behind held spans of every
+    class in turn, so that both classes meet in each line in both orders."""
+    lines = []
+    for opening in opening_classes:
+        settings = []
+        for number, gap in enumerate(sorted(value + step for value in thresholds for step in (-1, 0, 1))):
+            if gap > 0:
+                settings.append(((opening + number) % 4, opening, gap))
+        lines.append(spaced_pairs(settings))
+    return lines
+
+
+def pair_records(lane, line, bank, pairs):
+    shapes = [shape for pair in pairs for shape in pair.shapes(line)]
+    return line_edges(lane, shapes) + [line_end_record(lane, bank, line)]
+
+
+def check_pairs(lane_model, pairs, space, solder, width):
+    """The model's spans for the last len(pairs) lines against the ones worked out here."""
+    results = lane_model.lines_out[-len(pairs):]
+    merged = 0
+    for result, line_pairs in zip(results, pairs):
+        expected = [word for pair in line_pairs for word in pair.spans(space, solder, width)]
+        expected.append(line_end_span(result.line))
+        if result.words() != expected:
+            raise ModelError("line %d: the model gives %s, the pairs give %s" % (
+                result.line, [hex(word) for word in result.words()], [hex(word) for word in expected]))
+        merged += sum(1 for pair in line_pairs if len(pair.spans(space, solder, 0)) == 1)
+    return merged
+
+
+def send_pairs(case, lines, first_line, space, solder, width, bank=0):
+    for offset, pairs in enumerate(lines):
+        case.records(pair_records(0, first_line + offset, bank, pairs))
+    merged = check_pairs(case.model, lines, space, solder, width)
+    print("    lines %d to %d: %d pairs under MIN_SPACE %d and MIN_SPACE_SOLDER %d, %d of them merged"
+          % (first_line, first_line + len(lines) - 1, sum(len(pairs) for pairs in lines), space, solder, merged))
+
+
+def top_of_range_pairs():
+    """Held ends near the top of x, where the end plus a threshold of 1023 needs the limit's 19th bit."""
+    below_top = X_MAX - 1030
+    lines = [[Pair(below_top - pixels(6), below_top, 2, gap, 1)] for gap in (1022, 1023, 1024)]
+    lines += [[Pair(below_top - pixels(6), below_top, 3, gap, 0)] for gap in (999, 1000, 1001)]
+    lines += [[Pair(X_MAX - pixels(6), X_MAX - 3, 0, 2, opening, 1)] for opening in (1, 0)]
+    lines += [[Pair(X_MAX - 1022 - pixels(6), X_MAX - 1022, 0, 1021, 3, 1)]]
+    lines += [[Pair(X_MAX - 1023 - pixels(6), X_MAX - 1023, 2, 1022, 1, 1)]]
+    return lines
+
+
+def write_rules(case, space, solder, width):
+    """Write the rules, as if lines were in flight, so that the model refuses a write that could reach one."""
+    case.write(REG_MIN_SPACE_SOLDER, solder, in_flight=True)
+    case.write(REG_MIN_SPACE, space, in_flight=True)
+    case.write(REG_MIN_WIDTH, width, in_flight=True)
+
+
+def lane_solder(rng):
+    case = LaneCase("solder", CHECK_CYCLES)
+
+    # Reset values
+    case.note(1)
+    for address in RULE_WORDS:
+        case.read(address)
+
+    # Decode isolation: each rule word in turn, all four read back after each write
+    case.note(2)
+    for address, value in zip(RULE_WORDS, (0x2A5, 0x15A, 0x3C3, 0x0F0)):
+        case.write(address, value)
+        for word in RULE_WORDS:
+            case.read(word)
+    for address in (REG_MIN_SPACE_SOLDER, REG_MIN_SPACE, REG_MIN_WIDTH):
+        case.write(address, FULL_MASK)
+        for word in RULE_WORDS:
+            case.read(word)
+    case.write(REG_MIN_SPACE_SOLDER, 0)
+    for word in RULE_WORDS:
+        case.read(word)
+
+    # Gaps around each threshold for each class, then with the thresholds swapped
+    case.note(3)
+    case.records(uniform_tiles(0, 0, 0, 0))
+    line = 6000
+    for space, solder in ((40, 72), (72, 40), (0, 1), (1, 0)):
+        case.wait_lines()
+        write_rules(case, space, solder, 4)
+        lines = threshold_pairs({space, solder} - {0})
+        send_pairs(case, lines, line, space, solder, 4)
+        line += len(lines)
+    case.wait_lines()
+
+    # The top of the 19-bit range
+    case.note(4)
+    write_rules(case, 1000, 1023, 1)
+    lines = top_of_range_pairs()
+    send_pairs(case, lines, line, 1000, 1023, 1)
+    line += len(lines)
+    case.wait_lines()
+
+    # Writes while a long line is in flight. Its gaps lie outside both old and new values, and the line
+    # after the write tests the new values to the unit.
+    case.note(5)
+    write_rules(case, 40, 72, 4)
+    for space, solder in ((40, 56), (24, 56), (24, 88)):
+        case.wait_lines()
+        long_line = spaced_pairs([(number % 4, (number // 4) % 4, rng.choice((12, 16, 100, 120)))
+                                  for number in range(60)])
+        send_pairs(case, [long_line], line, case.model.min_space[-1], case.model.min_space_solder[-1], 4)
+        line += 1
+        write_in_flight(case, [(REG_MIN_SPACE_SOLDER, solder)])
+        write_in_flight(case, [(REG_MIN_SPACE, space)])
+        lines = threshold_pairs({space, solder}, (0, 1))
+        send_pairs(case, lines, line, space, solder, 4)
+        line += len(lines)
+    case.wait_lines()
+
+    # Core reset in mid-traffic with both thresholds set, then the solder threshold read in the first cycle
+    # after it, and gaps that only a reset threshold leaves open
+    case.note(6)
+    case.ready(READY_BURSTS, seed=0x103, low=6, period=30)
+    case.schedule_reset(300, 4)
+    for repeat in range(5):
+        lines = threshold_pairs({space, solder})
+        send_pairs(case, lines, line, space, solder, 4)
+        line += len(lines)
+    case.resume()
+    case.read(REG_MIN_SPACE_SOLDER)
+    case.read(REG_MIN_SPACE)
+    case.ready(READY_HIGH)
+    case.records(uniform_tiles(0, 0, 0, 0))
+    case.write(REG_MIN_WIDTH, 4)
+    lines = [spaced_pairs([(held, opening, gap) for held in range(4) for opening in range(4) for gap in (1, 2)])]
+    send_pairs(case, lines, line, 0, 0, 4)
+    line += 1
+    case.wait_lines()
+
+    # A reset while idle, and a write and read of the solder threshold in the first cycle after it
+    case.note(7)
+    case.write(REG_MIN_SPACE_SOLDER, 0x1C7)
+    case.schedule_reset(5, 3)
+    case.resume()
+    case.write(REG_MIN_SPACE_SOLDER, 0x2B1)
+    case.read(REG_MIN_SPACE_SOLDER)
+    case.read(REG_MIN_SPACE)
+    read_status(case)
+    return case
+
+
+def lane_equal(rng):
+    """Both thresholds equal, so the spans and their cycles are those of the base revision. The solder
+    threshold is written first and never read, so the base lane can run the same commands."""
+    case = LaneCase("equal", CHECK_CYCLES)
+    case.note(1)
+    write_bias(case, random_bias(rng, -96, 127))
+    write_rules(case, 24, 24, 16)
+    case.records(random_tiles(rng, 0, 0))
+    case.records(random_tiles(rng, 0, 1))
+    case.note(2)
+    for records in workload_lines(rng, 0, case.model, 24, 7000, repass_lines=2):
+        case.records(records)
+    case.wait_lines()
+    case.note(3)
+    case.records(uniform_tiles(0, 0, 0, 0))
+    write_rules(case, 40, 40, 4)
+    send_pairs(case, threshold_pairs({40}), 7100, 40, 40, 4)
+    case.wait_lines()
+    read_status(case)
+    return case
+
+
 LANE_RUNS = [
     ("workload", lane_workload),
     ("backpressure", lane_backpressure),
@@ -1223,6 +1443,8 @@
     ("overflow", lane_overflow),
     ("resets", lane_resets),
     ("bands", lane_bands),
+    ("solder", lane_solder),
+    ("equal", lane_equal),
 ]
 
 
@@ -1305,10 +1527,11 @@
         case.ahb(True, BROADCAST_WINDOW, address, value & 0xFF)
 
 
-def top_setup(case, rng, space=24, width=16, bias_range=(-96, 127), tiles=True, densities=16):
+def top_setup(case, rng, space=24, width=16, bias_range=(-96, 127), tiles=True, densities=16, solder=40):
     broadcast_bias(case, random_bias(rng, *bias_range))
     for lane in range(case.lanes):
         case.lane_write(lane, REG_MIN_SPACE, space + lane)
+        case.lane_write(lane, REG_MIN_SPACE_SOLDER, solder + 3 * lane)
         case.lane_write(lane, REG_MIN_WIDTH, width + 2 * lane)
     case.sync()
     if tiles:
@@ -1622,9 +1845,9 @@
     case.note(4)
     case.ahb(True, BROADCAST_WINDOW, REG_MIN_SPACE, 0x2C5)
     case.ahb(True, BROADCAST_WINDOW, 0x47, 0x81)
-    case.ahb(True, BROADCAST_WINDOW, REG_SECOND_SPACE, 0x3FF)
+    case.ahb(True, BROADCAST_WINDOW, REG_MIN_SPACE_SOLDER, 0x3FF)
     for lane in range(lanes):
-        for word in (REG_MIN_SPACE, 0x47, REG_SECOND_SPACE, REG_MIN_WIDTH):
+        for word in (REG_MIN_SPACE, 0x47, REG_MIN_SPACE_SOLDER, REG_MIN_WIDTH):
             case.lane_read(lane, word)
     case.sync()
 
@@ -1876,6 +2099,7 @@
     case.note(2)
     broadcast_bias(case, random_bias(rng, -64, 64))
     case.ahb(True, BROADCAST_WINDOW, REG_MIN_SPACE, 16)
+    case.ahb(True, BROADCAST_WINDOW, REG_MIN_SPACE_SOLDER, 28)
     case.ahb(True, BROADCAST_WINDOW, REG_MIN_WIDTH, 8)
     case.sync()
     stalled = [lane for lane in range(lanes) if lane % 3 == 0]
@@ -2015,6 +2239,192 @@
     return case
 
 
+def top_pairs(case, lanes, lines, first_line, rules):
+    """Queue the same pair lines on every lane, each under its own thresholds, and check the model's spans."""
+    for lane in lanes:
+        content = [pair_records(lane, first_line + offset, 0, pairs) for offset, pairs in enumerate(lines)]
+        queue_lines(case, lane, content)
+    case.flush()
+    for lane in lanes:
+        space, solder, width = rules[lane]
+        check_pairs(case.model.lanes[lane], lines, space, solder, width)
+
+
+def top_solder(rng, lanes):
+    case = TopCase("solder", lanes)
+    top_tiles = list(range(case.tiles)) + [253, 254, 255]
+
+    # Reset values in every window
+    case.note(1)
+    for lane in range(lanes):
+        for word in RULE_WORDS:
+            case.lane_read(lane, word)
+    case.sync()
+
+    # Lane-window writes, a broadcast over them and a lane-window write over the broadcast, each read back
+    # in every window
+    case.note(2)
+    for lane in range(lanes):
+        case.lane_write(lane, REG_MIN_SPACE_SOLDER, 0x101 + 0x45 * lane)
+    for lane in range(lanes):
+        case.lane_read(lane, REG_MIN_SPACE_SOLDER)
+    case.ahb(True, BROADCAST_WINDOW, REG_MIN_SPACE_SOLDER, 0x2C7)
+    for lane in range(lanes):
+        case.lane_read(lane, REG_MIN_SPACE_SOLDER)
+    case.lane_write(3, REG_MIN_SPACE_SOLDER, 0x138)
+    for lane in range(lanes):
+        case.lane_read(lane, REG_MIN_SPACE_SOLDER)
+    case.sync()
+
+    # Decode isolation through a lane window and through broadcast, then all ones
+    case.note(3)
+    for window, values in ((1, (0x2A5, 0x15A, 0x3C3, 0x0F0)), (lanes, (0x0C3, 0x33C, 0x1E1, 0x21E))):
+        for word, value in zip(RULE_WORDS, values):
+            case.ahb(True, window, word, value)
+            for read_word in RULE_WORDS:
+                case.ahb(False, window, read_word)
+    for word, value in zip(RULE_WORDS, (0x3A0, 0x05F, 0x2D2, 0x1B4)):
+        case.ahb(True, BROADCAST_WINDOW, word, value)
+        for read_word in RULE_WORDS:
+            case.lane_read(0, read_word)
+            case.lane_read(lanes - 1, read_word)
+    case.ahb(True, BROADCAST_WINDOW, REG_MIN_SPACE_SOLDER, FULL_MASK)
+    for lane in range(lanes):
+        for word in RULE_WORDS:
+            case.lane_read(lane, word)
+    case.sync()
+
+    # Gaps around both thresholds on every lane, each lane with thresholds of its own, the top of the range,
+    # and workload lines with random classes
+    case.note(4)
+    rules = {}
+    for lane in range(lanes):
+        space, solder = (40 + lane, 72 - 2 * lane) if lane % 2 == 0 else (72 - lane, 40 + 2 * lane)
+        rules[lane] = (space, solder, 4)
+        case.lane_write(lane, REG_MIN_SPACE, space, in_flight=True)
+        case.lane_write(lane, REG_MIN_SPACE_SOLDER, solder, in_flight=True)
+        case.lane_write(lane, REG_MIN_WIDTH, 4, in_flight=True)
+        case.records(uniform_tiles(lane, 0, 0, 0, top_tiles), 0)
+        case.records(uniform_tiles(lane, 1, 0, 0, top_tiles), 0)
+    case.sync()
+    case.flush()
+    for lane in range(lanes):
+        space, solder, _ = rules[lane]
+        content = [pair_records(lane, 6000 + offset, 0, pairs)
+                   for offset, pairs in enumerate(threshold_pairs({space, solder}))]
+        queue_lines(case, lane, content)
+    case.flush()
+    for lane in range(lanes):
+        space, solder, width = rules[lane]
+        check_pairs(case.model.lanes[lane], threshold_pairs({space, solder}), space, solder, width)
+    case.wait_lines()
+    for lane in range(lanes):
+        case.lane_write(lane, REG_MIN_SPACE, 1000, in_flight=True)
+        case.lane_write(lane, REG_MIN_SPACE_SOLDER, 1023, in_flight=True)
+        case.lane_write(lane, REG_MIN_WIDTH, 1, in_flight=True)
+        rules[lane] = (1000, 1023, 1)
+    case.sync()
+    top_pairs(case, range(lanes), top_of_range_pairs(), 6010, rules)
+    case.wait_lines()
+    broadcast_bias(case, random_bias(rng, -96, 127))
+    for lane in range(lanes):
+        case.lane_write(lane, REG_MIN_SPACE, 24 + 2 * lane, in_flight=True)
+        case.lane_write(lane, REG_MIN_SPACE_SOLDER, 56 - 3 * lane, in_flight=True)
+        case.lane_write(lane, REG_MIN_WIDTH, 16, in_flight=True)
+    case.sync()
+    for lane in range(lanes):
+        case.records(random_tiles(rng, lane, 0, tiles=case.tiles), 0)
+    case.flush()
+    for lane in range(lanes):
+        content = workload_lines(rng, lane, case.model.lanes[lane], 6, 6100, repass_lines=0, extent=case.extent)
+        queue_lines(case, lane, content)
+    case.flush()
+    case.wait_lines()
+    top_status(case)
+
+    # Core reset while a read of the solder threshold is in flight, with lines in mid-stream, and a read in
+    # the first AHB cycle after rst_n rises, which must end with ERROR
+    case.note(5)
+    for lane in range(lanes):
+        content = workload_lines(rng, lane, case.model.lanes[lane], 4, 6200, repass_lines=0, extent=case.extent)
+        queue_lines(case, lane, content)
+    case.flush()
+    case.idle(500)
+    case.ahb(False, 2, REG_MIN_SPACE_SOLDER, in_reset=True)
+    case.core_reset(0, CORE_RESET_LEAST, RESET_IN_FLIGHT)
+    for lane in range(lanes):
+        content = workload_lines(rng, lane, case.model.lanes[lane], 6, 6210, repass_lines=0, extent=case.extent)
+        queue_lines(case, lane, content)
+    case.flush()
+    case.resume()
+    case.ahb(False, 1, REG_MIN_SPACE_SOLDER, in_reset=True, after_core_reset=True)
+    case.wait_core()
+    for lane in range(lanes):
+        for word in RULE_WORDS:
+            case.lane_read(lane, word)
+    case.sync()
+
+    # A core reset with nothing in flight, and a write in the first AHB cycle after rst_n rises, which must
+    # end with ERROR and leave the reset value
+    case.lane_write(0, REG_MIN_SPACE_SOLDER, 0x0AA)
+    case.sync()
+    case.core_reset(40, CORE_RESET_LEAST)
+    case.resume()
+    case.ahb(True, 1, REG_MIN_SPACE_SOLDER, 0x155, in_reset=True, after_core_reset=True)
+    case.wait_core()
+    for lane in range(lanes):
+        case.lane_read(lane, REG_MIN_SPACE_SOLDER)
+    case.sync()
+
+    # After the core reset both thresholds are 0, so no gap closes
+    for lane in range(lanes):
+        case.lane_write(lane, REG_MIN_WIDTH, 4, in_flight=True)
+        case.records(uniform_tiles(lane, 0, 0, 0, top_tiles), 0)
+        rules[lane] = (0, 0, 4)
+    case.sync()
+    case.flush()
+    lines = [spaced_pairs([(held, opening, gap) for opening in range(4) for gap in (1, 2)]) for held in range(4)]
+    top_pairs(case, range(lanes), lines, 6300, rules)
+    case.wait_lines()
+
+    # AHB reset while a read of the solder threshold is in flight, then a write and a read of it in the
+    # first cycles after the reset. The core keeps the values written before.
+    case.note(6)
+    for lane in range(lanes):
+        case.lane_write(lane, REG_MIN_SPACE_SOLDER, 0x20 + 7 * lane, in_flight=True)
+        case.lane_write(lane, REG_MIN_SPACE, 0x30 - 5 * lane, in_flight=True)
+    case.sync()
+    case.ahb(False, 4, REG_MIN_SPACE_SOLDER, unchecked=True)
+    case.ahb_reset(2, RESET_IN_FLIGHT)
+    case.lane_write(5 % lanes, REG_MIN_SPACE_SOLDER, 0x3E1)
+    case.lane_read(5 % lanes, REG_MIN_SPACE_SOLDER)
+    case.sync()
+    case.ahb_reset(1)
+    case.lane_read(2, REG_MIN_SPACE_SOLDER)
+    for lane in range(lanes):
+        case.lane_read(lane, REG_MIN_SPACE_SOLDER)
+        case.lane_read(lane, REG_MIN_SPACE)
+    case.sync()
+
+    # Traffic under the thresholds kept across the AHB reset
+    for lane in range(lanes):
+        space = case.model.lanes[lane].min_space[-1]
+        solder = case.model.lanes[lane].min_space_solder[-1]
+        rules[lane] = (space, solder, 4)
+    for lane in range(lanes):
+        space, solder, _ = rules[lane]
+        content = [pair_records(lane, 6400 + offset, 0, pairs)
+                   for offset, pairs in enumerate(threshold_pairs({space, solder}, (0, 1)))]
+        queue_lines(case, lane, content)
+    case.flush()
+    for lane in range(lanes):
+        space, solder, width = rules[lane]
+        check_pairs(case.model.lanes[lane], threshold_pairs({space, solder}, (0, 1)), space, solder, width)
+    case.wait_lines()
+    top_status(case)
+    return case
+
+
 TOP_RUNS = [
     ("workload", top_workload),
     ("backpressure", top_backpressure),
@@ -2026,6 +2436,7 @@
     ("resets", top_resets),
     ("bands", top_bands),
     ("deadline", top_deadline),
+    ("solder", top_solder),
 ]
 
 
