diff --git a/design.json b/design.json
index e7cfa09..dfe9e29 100644
--- a/design.json
+++ b/design.json
@@ -108,7 +108,8 @@
       "+case=resets",
       "+case=conformance",
       "+case=backpressure",
-      "+case=errors"
+      "+case=errors",
+      "+case=cut_chain"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 380b44b..57cd78d 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -599,6 +599,17 @@ def run_stop_cases():
     short_express_at_terminate(run.lines[3], rng)
     start = max(line.slot for line in run.lines) + 40
 
+    for port in range(4):
+        run.lines[port].to_slot(start)
+        quiet_traffic(traffic[port], run.lines[port], run.lines[port].slot + 300, [])
+
+    # chains of one class cut by a port stop, then a chain and full load after the restart
+    counters_and_clear(run)
+    start = max(line.slot for line in run.lines)
+    for port, line in enumerate(run.lines):
+        line.to_slot(start)
+        stop_in_chain(line, traffic[port], random.Random(840 + port), "ES"[port % 2], port)
+    start = max(line.slot for line in run.lines) + 40
     for port in range(4):
         run.lines[port].to_slot(start)
         quiet_traffic(traffic[port], run.lines[port], run.lines[port].slot + 300, [])
@@ -609,6 +620,27 @@ def run_stop_cases():
     return run
 
 
+def stop_in_chain(line, traffic, rng, kind, lane):
+    """Four mPackets of one class, each cut by the next, with rx_rst_n first low one to four slots
+    after the word that closes the first of them, or one or more after the word that closes the
+    second. The second frame waits at its close, and the reset comes before the first frame's
+    descriptor can transfer, at most five slots after its close, so that it never stops waiting.
+    After the restart two mPackets of one word are cut in turn and a good frame follows, then
+    full load."""
+    for words in (2, 3):
+        for close in (1, 2):
+            for delay in range(1, 5 if close == 1 else 6 - words):
+                line.to_slot(line.slot + CHAIN_SPACING)
+                first = len(line.chars)
+                send_kinds(line, rng, kind * 4, [lane] * 5, words, "crc")
+                starts = [position for position in range(first, len(line.chars))
+                          if line.chars[position] == (1, mm.START)]
+                reset, release = line.stop(first=starts[close] // 4 + delay)
+                line.to_slot(release + 110)
+                chain(line, rng, kind * 3, [lane] * 4, 1, "good")
+                traffic.run(line.slot + 80)
+
+
 def lone_continuation(rng):
     return (bytes([SMD_C[2], FRAG_COUNT[0]]), make_frame(rng, 64))
 
@@ -1396,6 +1428,248 @@ def run_errors():
     return run
 
 
+# mPackets each cut by the /S/ of the next
+CHAIN_SPACING = 30
+CHAIN_GUARD = 60
+
+
+def cut_packet(line, packet, lane, length, preamble=0):
+    """The start of an mPacket with at least length bytes of its body, ending where the next /S/
+    falls in the given lane of a word after the one that holds the SMD."""
+    delimiter, body = packet
+    line.chars.append((1, mm.START))
+    line.chars += [(0, mm.PREAMBLE)] * preamble
+    line.chars += [(0, value) for value in delimiter]
+    count = length + (lane - line.lane - length) % 4
+    if (len(line.chars) + count) // 4 == (len(line.chars) - 1) // 4:
+        count += 4
+    if count > len(body):
+        raise ValueError("cut_packet has too short a body for lane %d" % lane)
+    line.chars += [(0, value) for value in body[:count]]
+
+
+def send_chain(line, packets, lanes, lengths, preambles=None, end=mm.TERMINATE, gap=1):
+    """mPackets, each but the last cut by the /S/ of the next one in its lane, the last one whole."""
+    preambles = preambles or [0] * len(packets)
+    align(line, lanes[0])
+    for packet, lane, length, preamble in zip(packets[:-1], lanes[1:], lengths, preambles):
+        cut_packet(line, packet, lane, length, preamble)
+    line.send_gap(packets[-1], preambles[-1], gap, end)
+
+
+def probe_chain(line, rng, count, lane, end):
+    """Express mPackets of two data bytes, or six with the /S/ in lane 3, the last one ending in
+    three more bytes and /T/ or in /E/."""
+    line.to_slot(line.slot + CHAIN_SPACING)
+    length = lane + (-(lane + 2)) % 4
+    bodies = [rng.randbytes(length) for _ in range(count)]
+    if end == mm.TERMINATE:
+        bodies[-1] += rng.randbytes(3)
+    packets = [(bytes([SMD_E]), body) for body in bodies]
+    send_chain(line, packets, [lane] * (count + 1), [length] * (count - 1), end=end)
+    line.to_slot(line.slot + CHAIN_SPACING)
+    line.send(express(make_frame(rng, 64)))
+
+
+def start_packet(rng, kind, frame_count, length=64):
+    frame = make_frame(rng, max(64, length), vlan=rng.random() < 0.3)
+    if kind == "E":
+        return express(frame)
+    return fragments(frame, [], frame_count)[0]
+
+
+def send_kinds(line, rng, kinds, lanes, words, end, gap=1):
+    """mPackets of the given kinds (E express, S preemptable start), each cut by the /S/ of the
+    next after about the given number of words. The last one ends as end says: crc (a few bytes
+    and /T/), error (/E/), good (a whole frame) or fragment (an mCRC). Returns the continuation
+    of a fragment end."""
+    packets = [start_packet(rng, kind, number % 4, 4 * words + 64) for number, kind in enumerate(kinds)]
+    preambles = [0 if words < 3 else number % 3 for number in range(len(kinds))]
+    lengths = [max(0, 4 * words - 5 - preamble) for preamble in preambles]
+    rest = None
+    delimiter, body = packets[-1]
+    if end in ("crc", "error"):
+        packets[-1] = (delimiter, body[:4 * words + 1])
+    elif end == "fragment":
+        packets[-1], rest = fragments(body, [4 * words + 2], (len(kinds) - 1) % 4)
+    send_chain(line, packets, lanes, lengths, preambles, mm.ERROR if end == "error" else mm.TERMINATE, gap)
+    return rest
+
+
+def chain(line, rng, kinds, lanes, words, end):
+    """A chain between pauses, then one good frame of each class that it used."""
+    line.to_slot(line.slot + CHAIN_SPACING)
+    rest = send_kinds(line, rng, kinds, lanes, words, end)
+    line.to_slot(line.slot + CHAIN_SPACING)
+    if rest is not None:
+        line.send(rest)
+    for kind in sorted(set(kinds)):
+        line.send(start_packet(rng, kind, 0))
+
+
+def lane_patterns(count):
+    """The /S/ of every mPacket in one lane, each lane in turn, then a lane further each time."""
+    return [[lane] * (count + 1) for lane in range(4)] + [[number % 4 for number in range(count + 1)]]
+
+
+def fragment_chain(line, rng, count, lane, words, end):
+    """Preemptable frames of a first fragment that ends in an mCRC and a continuation cut by the
+    /S/ of the next frame; the last continuation ends in its FCS or in /E/."""
+    line.to_slot(line.slot + CHAIN_SPACING)
+    previous = None
+    length = max(0, 4 * words - 6)
+    for number in range(count):
+        frame = make_frame(rng, 64 + 8 * words, vlan=number % 2 == 1)
+        first, rest = fragments(frame, [4 * words + 2], number % 4)
+        if previous is None:
+            send_chain(line, [first], [lane], [])
+        else:
+            send_chain(line, [previous, first], [lane, lane], [length])
+        previous = rest
+    send_chain(line, [previous], [lane], [], end=mm.TERMINATE if end == "good" else mm.ERROR)
+    line.to_slot(line.slot + CHAIN_SPACING)
+    line.send(start_packet(rng, "S", 0))
+
+
+def continuation_chain(line, rng, count, lane, whole_start):
+    """An SMD-S mPacket, whole with an mCRC or cut, then continuations each cut by the next, of
+    which only a first one after a whole start finds its frame."""
+    line.to_slot(line.slot + CHAIN_SPACING)
+    frame = make_frame(rng, 64 + 16 * count)
+    packets = fragments(frame, [10 + 12 * number for number in range(count)], count % 4)
+    if whole_start:
+        send_chain(line, [packets[0]], [lane], [])
+        packets = packets[1:]
+    send_chain(line, packets, [lane] * len(packets), [6] * (len(packets) - 1))
+    line.to_slot(line.slot + CHAIN_SPACING)
+    line.send(start_packet(rng, "S", 0))
+
+
+def express_between(line, rng, count, lane, words, cut_by_continuation):
+    """A preemptable frame waits between its fragments while an express chain passes, whose last
+    mPacket ends in /T/ or is cut by the /S/ of the continuation."""
+    line.to_slot(line.slot + CHAIN_SPACING)
+    first, rest = fragments(make_frame(rng, 160), [70], count % 4)
+    send_chain(line, [first], [lane], [])
+    packets = [start_packet(rng, "E", 0, 4 * words + 64) for _ in range(count)]
+    length = max(0, 4 * words - 5)
+    if cut_by_continuation:
+        send_chain(line, packets + [rest], [lane] * (count + 1), [length] * count)
+    else:
+        delimiter, body = packets[-1]
+        packets[-1] = (delimiter, body[:4 * words + 1])
+        send_chain(line, packets, [lane] * (count + 1), [length] * (count - 1))
+        send_chain(line, [rest], [lane], [])
+    line.to_slot(line.slot + CHAIN_SPACING)
+    line.send(start_packet(rng, "E", 0))
+
+
+def counters_and_clear(run):
+    """The counters of every port read once the traffic has drained, then CLEAR of every port."""
+    start = max(line.slot for line in run.lines) + 40
+    quiet = run.cycle_at(0, start) + 200
+    run.read_counters(quiet)
+    run.write(quiet + 600, mm.ADDR_CLEAR, 0xF)
+    for line in run.lines:
+        line.to_slot(run.slot_at(0, quiet + 1000))
+
+
+def other_class(traffic, kind, until):
+    """Frames of the class that a chain of the given kind does not use, up to the given slot."""
+    while traffic.line.slot < until:
+        if kind == "E":
+            traffic.preemptable_frame(traffic.rng.randint(64, 400), pieces=0)
+        else:
+            traffic.express_frame(traffic.rng.randint(64, 400))
+
+
+def chain_traffic(run, until, seed):
+    """Full-rate traffic on every port with a chain of one class in place of about one frame in
+    three. The chain's class is kept off the line for CHAIN_GUARD slots before and after it, while
+    frames of the other class keep the line full."""
+    for port, line in enumerate(run.lines):
+        rng = random.Random(seed + port)
+        traffic = Traffic(rng, line)
+        while (until - line.slot) * 4 >= 2000:
+            if rng.random() < 0.3:
+                kind = rng.choice("ES")
+                words, counts = CHAIN_SIZES[rng.randrange(4)]
+                count = rng.choice(counts)
+                lanes = [rng.randrange(4) for _ in range(count + 1)]
+                end = rng.choice(("crc", "error", "good", "fragment" if kind == "S" else "good"))
+                other_class(traffic, kind, line.slot + CHAIN_GUARD)
+                rest = send_kinds(line, rng, kind * count, lanes, words, end, traffic.gap())
+                if rest is not None:
+                    traffic.send(rest)
+                other_class(traffic, kind, line.slot + CHAIN_GUARD)
+            elif rng.random() < 0.45:
+                traffic.express_frame(min(traffic.length(EXPRESS), 600))
+            else:
+                traffic.preemptable_frame(min(traffic.length(PREEMPTABLE), 900), express_length=64)
+        line.to_slot(until)
+
+
+# words of each cut mPacket and chain lengths on ports 0 to 3; every frame of these chains starts
+# before the chain's first entry frees, so that none depends on when a descriptor written in the
+# chain transfers, which the model does not know under contention
+CHAIN_SIZES = ((1, (2, 3, 4)), (2, (2, 3, 4)), (3, (2, 3)), (5, (2, 3)))
+CLASS_CHANGES = ("ES", "SE", "ESES", "SESE", "ESESES", "EESS", "SSEE", "ESSE", "SEES")
+
+
+def run_cut_chain():
+    run = Run("cut_chain", 99)
+
+    # the stimulus of model/probe_cut_chain.py
+    rng = random.Random(99)
+    for line in run.lines:
+        for count in (2, 3, 4, 5, 6):
+            for lane in range(4):
+                for end in (mm.TERMINATE, mm.ERROR):
+                    probe_chain(line, rng, count, lane, end)
+    counters_and_clear(run)
+
+    # express and preemptable chains, /S/ in every lane, every ending
+    for port, line in enumerate(run.lines):
+        sweep = random.Random(910 + port)
+        words, counts = CHAIN_SIZES[port]
+        for kind, ends in (("E", ("crc", "error", "good")), ("S", ("crc", "error", "good", "fragment"))):
+            for count in counts:
+                for lanes in lane_patterns(count):
+                    for end in ends:
+                        chain(line, sweep, kind * count, lanes, words, end)
+    counters_and_clear(run)
+
+    # fragments, class changes, and chains of three in which the first entry frees
+    for port, line in enumerate(run.lines):
+        sweep = random.Random(920 + port)
+        words, counts = CHAIN_SIZES[port]
+        for count in counts:
+            for lane in range(4):
+                for end in ("good", "error"):
+                    fragment_chain(line, sweep, count, lane, words, end)
+                for whole_start in (True, False):
+                    continuation_chain(line, sweep, count, lane, whole_start)
+                for cut_by_continuation in (False, True):
+                    express_between(line, sweep, count, lane, words, cut_by_continuation)
+        for number, kinds in enumerate(CLASS_CHANGES):
+            for pattern, lanes in enumerate(lane_patterns(len(kinds))):
+                end = ("crc", "error", "good")[(number + pattern) % 3]
+                chain(line, sweep, kinds, lanes, words, end)
+        for longer in range(4, 13):
+            for kind in "ES":
+                chain(line, sweep, kind * 3, lane_patterns(3)[(longer + port) % 5], longer, "crc")
+    counters_and_clear(run)
+
+    # full load on every port with chains among the frames
+    start = max(line.slot for line in run.lines)
+    chain_traffic(run, start + 4000, 930)
+
+    run.read(-1, mm.ADDR_ID)
+    run.read(-1, mm.ADDR_STATUS)
+    run.read_counters()
+    return run
+
+
 RUNS = {
     "workload": run_workload,
     "latency": run_latency,
@@ -1405,6 +1679,7 @@ RUNS = {
     "conformance": run_conformance,
     "backpressure": run_backpressure,
     "errors": run_errors,
+    "cut_chain": run_cut_chain,
 }
 
 
diff --git a/model/mmr_model.py b/model/mmr_model.py
index 8a4ffbc..81d5843 100644
--- a/model/mmr_model.py
+++ b/model/mmr_model.py
@@ -40,6 +40,8 @@ UP_MAX_SLOTS = 80
 HANDSHAKE_MARGIN = 32 * CORE_PERIOD
 EVENT_DELAY_CORE = 12
 EVENT_DELAY_RX = 3
+# receive cycles after a descriptor transfer in which its freed entry may still look taken
+ENTRY_FREE_WINDOW = 4
 
 # core side margins
 LOST_WINDOW = 64 * CORE_PERIOD
@@ -88,11 +90,12 @@ def counter_index(cls, status):
 class Variant:
     """Bounds on what the specification leaves to the implementation."""
 
-    def __init__(self, name, entries, prefetch, sram_words):
+    def __init__(self, name, entries, prefetch, sram_words, free_delay=0):
         self.name = name
         self.entries = entries
         self.prefetch = prefetch
         self.sram_words = sram_words
+        self.free_delay = free_delay
 
 
 # DESC_DEPTH 2 with entries freed only on the descriptor bus and one beat of
@@ -100,6 +103,9 @@ class Variant:
 # and a 16-word read-ahead
 LOW = Variant("low", entries=1, prefetch=4, sram_words=SRAM_WORDS)
 HIGH = Variant("high", entries=8, prefetch=16, sram_words=SRAM_WORDS + 16)
+# DESC_DEPTH 2 with each freed entry seen by the receive side only at the end of
+# the window that the specification allows after the transfer
+LOW_LATE = Variant("low_late", entries=1, prefetch=4, sram_words=SRAM_WORDS, free_delay=ENTRY_FREE_WINDOW)
 
 
 class Frame:
@@ -201,6 +207,7 @@ class CoreSide:
         self.in_reset = True
         self.release_time = None
         self.recent = deque()
+        self.deferred = []
 
     def free_words(self, port, cls):
         return self.variant.sram_words - self.ports[port].occupancy[cls]
@@ -234,6 +241,24 @@ class CoreSide:
         frame.entry = False
 
     def free_entry(self, port, cls, time):
+        if self.variant.free_delay:
+            due = time + self.variant.free_delay * self.model.stimulus.periods[port]
+            self.deferred.append((due, port, cls))
+            self.deferred.sort()
+            return
+        self.take_entry(port, cls, time)
+
+    def apply_frees(self, time):
+        while self.deferred and self.deferred[0][0] <= time:
+            due, port, cls = self.deferred.pop(0)
+            self.take_entry(port, cls, due)
+
+    def drop_frees(self, port):
+        for item in [item for item in self.deferred if item[1] == port]:
+            self.deferred.remove(item)
+            self.ports[port].outstanding[item[2]] -= 1
+
+    def take_entry(self, port, cls, time):
         core = self.ports[port]
         core.outstanding[cls] -= 1
         waiting = core.pending[cls]
@@ -325,6 +350,7 @@ class CoreSide:
                 frame.flags |= OPTIONAL
                 frame.lost = True
             self.ports[port] = CorePort()
+        self.deferred.clear()
 
     def core_release(self, time):
         self.in_reset = False
@@ -423,6 +449,7 @@ class RxPort:
         core_port = core.ports[self.port]
         stopped = [(frame, True) for frame in self.delayed]
         self.delayed.clear()
+        core.drop_frees(self.port)
         for cls in (EXPRESS, PREEMPTABLE):
             waiting = core_port.pending[cls]
             if waiting is not None:
@@ -781,6 +808,7 @@ class Model:
                 index = indices[port]
                 lines = stimulus.rx[port]
                 ctrl, word, flags = lines[index] if index < len(lines) else idle_line
+                self.core.apply_frees(next_times[port])
                 self.rx[port].edge(index, next_times[port], ctrl, word, flags)
                 indices[port] += 1
                 next_times[port] = stimulus.slot_time(port, indices[port])
@@ -791,6 +819,7 @@ class Model:
                 else:
                     self.core_release(time)
             previous_flags = flags
+            self.core.apply_frees(time)
             if flags & 4:
                 self.core.cycle(time, flags & 1, flags & 2)
             cycle += 1
@@ -823,6 +852,7 @@ class Model:
             index = cycle - first
             words = stimulus.test[index][1] if index < len(stimulus.test) else idle_words
             time = CORE_EDGE_OFFSET + cycle * CORE_PERIOD
+            self.core.apply_frees(time)
             for port, (ctrl, word) in enumerate(words):
                 self.rx[port].edge(self.next_slots[port], time, ctrl, word, 1)
                 self.next_slots[port] += 1
@@ -1033,7 +1063,7 @@ def evaluate(stimulus, need_bounds=None):
     """Run the model once per variant and merge the results."""
     if need_bounds is None:
         need_bounds = any((flags & 3) != 3 for flags in stimulus.core[64:])
-    variants = (LOW, HIGH) if need_bounds else (LOW,)
+    variants = (LOW, LOW_LATE, HIGH) if need_bounds else (LOW, LOW_LATE)
     models = [Model(stimulus, variant).run() for variant in variants]
     frames = merge(models)
     for model in models[1:]:
diff --git a/model/test_model.py b/model/test_model.py
index b9e642f..dd8eb14 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -211,6 +211,30 @@ class Receive(unittest.TestCase):
         self.assertEqual(outline(frames), [(EXPRESS, "aborted", 90, 0), (PREEMPTABLE, "aborted", 100, 0),
                                            (PREEMPTABLE, "good", 80, 0)])
 
+    def test_cut_chain(self):
+        """Each cut frame takes an entry, the second one waits with its own vector, and the rest of
+        the chain is refused; a refused first fragment leaves its continuation without a frame."""
+        express_packets = [gen.express(self.frame(64)) for _ in range(4)]
+        preemptable_frames = [self.frame(64) for _ in range(3)]
+        preemptable_packets = [gen.fragments(frame, [], number)[0]
+                               for number, frame in enumerate(preemptable_frames)]
+        first, rest = gen.fragments(preemptable_frames[2], [20], 2)
+
+        def build(lines):
+            gen.send_chain(lines[0], express_packets, [1] * 5, [6] * 3)
+            gen.send_chain(lines[1], preemptable_packets[:2] + [first], [3] * 4, [10] * 2)
+            lines[1].to_slot(lines[1].slot + 30)
+            lines[1].send(rest)
+
+        models, frames = simulate(build)
+        self.assertEqual(outline(frames, 0), [(EXPRESS, "aborted", 6, 0)] * 2)
+        waiting = [frame for frame in frames if frame.port == 0][1]
+        self.assertEqual(waiting.descriptor_status()[1], mm.header_vector(express_packets[1][1][:6])[0])
+        self.assertEqual(counts(models[0], 0)[mm.COUNT_REFUSED], 2)
+        self.assertEqual(outline(frames, 1), [(PREEMPTABLE, "aborted", 10, 0)] * 2)
+        self.assertEqual(counts(models[0], 1)[mm.COUNT_REFUSED], 1)
+        self.assertEqual(counts(models[0], 1)[mm.COUNT_LONE_SMD_C], 1)
+
     def test_stop_after_terminate(self):
         """A reset first low at T+4 stops the frame, at T+5 it is delivered."""
         results = []
