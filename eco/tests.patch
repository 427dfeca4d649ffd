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
