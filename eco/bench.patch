Release 1.2 testbench and reference model for SEARCH_STATS (0x064).
The model counts the changes from SEARCH to SFD and from SFD back to SEARCH
on the timeout, the generator adds SEARCH_STATS reads and the counting
cases to the existing twelve runs, and the testbench reads the vectors from
build/eco/src/tests/cases, checks 0x064 with the register map and takes
three more commands (8, 9 and 10). Apply with patch -p1 in the copy that
holds tb/ and model/, then run model/gen_cases.py there.

diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -49,6 +49,14 @@
 specification leaves open (profile activation, group result and search
 restart) are parameters of ``Timing``, in chips.
 
+The receiver also lists the changes of state that SEARCH_STATS counts, in
+``detections`` (SEARCH to SFD, when a detecting group's profile becomes
+active) and ``sfd_timeouts`` (SFD to SEARCH on the timeout), each with its
+chip and the group that caused it. A detecting group whose result comes
+before the timeout restarts it, even while its profile is still being
+written, and one whose result falls on the timeout's own chip does not.
+``search_stats(detections, timeouts)`` gives the register value.
+
 2. Frame generator
 ==================
 
@@ -76,3 +84,9 @@
 ``gen_cases.py --check`` regenerates them in a temporary folder and compares
 them byte for byte. The format and the runs are described in the vectors'
 own README.
+
+A SEARCH_STATS read is placed only where the count is the same at every
+latency corner, both where the model puts each change and where the
+design's cycle latencies would put it across a pause in the input, and
+where no change falls in the 60 cycles before the read or the 200 after it.
+The generator stops with an error otherwise.
diff -ru a/model/edrx_model.py b/model/edrx_model.py
--- a/model/edrx_model.py
+++ b/model/edrx_model.py
@@ -57,6 +57,7 @@
 REG_TIMESTAMP = 0x058
 REG_PHR = 0x05C
 REG_FRAMES = 0x060
+REG_SEARCH_STATS = 0x064
 
 
 @dataclass(frozen=True)
@@ -696,6 +697,21 @@
     sfd_trace: list = field(default_factory=list)
 
 
+@dataclass
+class StateChange:
+    """A change of state that SEARCH_STATS counts: SEARCH to SFD, or SFD to
+    SEARCH on the timeout. chip is where the model places it, group_end the
+    end of the group whose result set it up, symbols the timeout's length."""
+    chip: int
+    group_end: int
+    symbols: int = 0
+
+
+def search_stats(detections, timeouts):
+    """SEARCH_STATS for the numbers of changes; both fields wrap."""
+    return ((timeouts & 0xFFFF) << 16) | (detections & 0xFFFF)
+
+
 class Receiver:
     def __init__(self, energy, timing=None):
         self.energy = np.asarray(energy, dtype=np.int64)
@@ -703,6 +719,9 @@
         self.groups = []
         self.frames = []
         self.events = []
+        self.detections = []
+        self.sfd_timeouts = []
+        self.late_hits = []
 
     # -------------------------------------------------------------- session
     def run(self, start, stop, cfg, restart=None, stop_kind="end"):
@@ -713,6 +732,8 @@
         while search_start is not None and search_start < stop:
             frame = self.search(search_start, stop, cfg)
             if frame is None:
+                if stop_kind == "end":
+                    self.late_hits += self._late
                 return
             if not self.receive(frame, stop, cfg):
                 if stop_kind == "disable":
@@ -735,10 +756,20 @@
             g += 1
         taps = cfg.code_taps()
 
+        def expiry(res):
+            return res.start + GROUP_CHIPS + self.timing.result + BINS * cfg.sfd_timeout
+
+        def searching_at_stop():
+            self._log_groups(results, stop)
+            self._late = self._late_hits(start, len(results), stop, cfg, pending)
+            return None
+
+        self._late = []
         pending = [r for r in results if r.hit]
         ref = None
         detector = None
         timeout = None
+        timeout_group = None
         m = None
         while True:
             activation = None
@@ -746,12 +777,13 @@
                 activation = pending[0].start + GROUP_CHIPS + self.timing.arm
             if ref is None:
                 if activation is None or activation >= stop:
-                    self._log_groups(results, stop)
-                    return None
+                    return searching_at_stop()
                 res = pending.pop(0)
+                self.detections.append(StateChange(activation, res.start + GROUP_CHIPS))
                 ref = make_reference(res, cfg)
                 detector = SfdDetector()
-                timeout = res.start + GROUP_CHIPS + self.timing.result + BINS * cfg.sfd_timeout
+                timeout = expiry(res)
+                timeout_group = res.start + GROUP_CHIPS
                 m = ref.first_boundary_from(activation)
                 sym_start = ref.boundary(m)
                 continue
@@ -762,17 +794,27 @@
             switched = False
             if activation is not None and activation < sym_stop and activation < stop:
                 res = pending.pop(0)
-                timeout = res.start + GROUP_CHIPS + self.timing.result + BINS * cfg.sfd_timeout
+                timeout = expiry(res)
+                timeout_group = res.start + GROUP_CHIPS
                 next_ref = make_reference(res, cfg)
                 next_m = next_ref.first_boundary_from(sym_start + 248)
                 sym_stop = next_ref.boundary(next_m)
                 switched = True
+
+            # A result before the timeout restarts it even while its profile
+            # is still being written. One in the timeout's own chip does not.
+            for res in pending:
+                if res.start + GROUP_CHIPS + self.timing.result >= timeout:
+                    break
+                timeout = expiry(res)
+                timeout_group = res.start + GROUP_CHIPS
+            if sym_start >= timeout and timeout < stop:
+                self.sfd_timeouts.append(StateChange(timeout, timeout_group, cfg.sfd_timeout))
+                ref = None
+                continue
             if sym_stop > stop:
                 self._log_groups(results, stop)
                 return None
-            if sym_start >= timeout:
-                ref = None
-                continue
             sig, noise = symbol_energies(self.energy, sym_start, sym_stop, ref.weights, taps)
             if detector.symbol(sig, noise):
                 match_chip = sym_stop - 1
@@ -784,6 +826,17 @@
             m = next_m
             sym_start = sym_stop
 
+    def _late_hits(self, start, evaluated, stop, cfg, waiting):
+        """Ends of the detecting groups that would leave SEARCH only after
+        stop, because their result or profile is not ready by then."""
+        ends = [r.start + GROUP_CHIPS for r in waiting]
+        g = evaluated
+        while start + (g + 1) * GROUP_CHIPS <= stop:
+            if detect_group(segment_profiles(self.energy, start + g * GROUP_CHIPS), cfg).hit:
+                ends.append(start + (g + 1) * GROUP_CHIPS)
+            g += 1
+        return ends
+
     def _log_groups(self, results, until):
         for r in results:
             if r.start + GROUP_CHIPS <= until:
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -4,6 +4,7 @@
 # ============================================================================
 
 import argparse
+import bisect
 import filecmp
 import os
 import sys
@@ -31,6 +32,9 @@
 OP_APB_RESET = 5
 OP_END = 6
 OP_READ_ERROR = 7
+OP_WRITE_ERROR = 8
+OP_READ_AFTER_RESET = 9
+OP_READ_AT_END = 10
 
 # 3 words in 5 cycles
 RATE_PATTERN = (1, 0, 1, 0, 1)
@@ -41,6 +45,15 @@
 LATENCIES = ((300, 100, 16), (500, 175, 300), (1000, 200, 1500))
 CHIPS_PER_CYCLE = 4.8
 
+# A SEARCH_STATS read must find the counters settled at every corner: no
+# change in the cycles before it that the crossing needs (16 pclk cycles),
+# nor in those it may wait behind earlier commands. Core-side reads are
+# refused until the core reports ready after a reset.
+STATS_BEFORE = 60
+STATS_AFTER = 200
+READY_CYCLES = 200
+WORDS_PER_SYMBOL = 62
+
 # Test configuration: the reset set, which includes a zero step
 DRIFT_TEST = (-16, -8, 0, 8, 16, 24, -24)
 TAPS = ((0, 12.0), (1, 5.0), (2, 2.0))
@@ -62,6 +75,7 @@
     energy: np.ndarray
     word_cycle: list = field(default_factory=list)
     sessions: list = field(default_factory=list)
+    dense: bool = False
 
 
 class Case:
@@ -78,6 +92,7 @@
         self.expected = []
         self.truths = []
         self.reads = []
+        self.stats_reads = []
         self.timestamps = []
         self.intent = []
 
@@ -88,9 +103,9 @@
         self.segment = None
         return self.air
 
-    def render(self):
+    def render(self, dense=False):
         energy = self.air.render(self.rng, self.dof)
-        self.segment = Segment(energy)
+        self.segment = Segment(energy, dense=dense)
         self.segments.append(self.segment)
         self.word = 0
         return self.segment
@@ -113,7 +128,7 @@
         energy = self.segment.energy
         stop = min(self.word + words, len(energy) // 8)
         while self.word < stop:
-            if dense or self.dense or RATE_PATTERN[self.phase % 5]:
+            if dense or self.dense or self.segment.dense or RATE_PATTERN[self.phase % 5]:
                 chips = energy[8 * self.word:8 * self.word + 8]
                 value = 1 << 40
                 for k, e in enumerate(chips):
@@ -153,6 +168,15 @@
 
     def end(self, cycle):
         self.cmd(OP_END, cycle)
+        self.end_cycle = cycle
+
+    def write_refused(self, cycle, addr, data):
+        self.cmd(OP_WRITE_ERROR, cycle, addr, data)
+
+    def read_after_reset(self, cycle, addr):
+        """A core-side read in the first cycle after a core reset, which
+        reads zero whether or not the core is ready."""
+        self.cmd(OP_READ_AFTER_RESET, cycle, addr, 0)
 
     # ---------------------------------------------------------------- model
     def session(self, start_chip, cfg, stop_chip=None, stop_kind="end"):
@@ -174,10 +198,10 @@
 
     def simulate(self, latencies):
         arm, result, restart = latencies
-        rate = 8.0 if self.dense else CHIPS_PER_CYCLE
-        timing = rx.Timing(arm=int(arm * rate), result=int(result * rate))
         runs = []
         for seg in self.segments:
+            rate = 8.0 if self.dense or seg.dense else CHIPS_PER_CYCLE
+            timing = rx.Timing(arm=int(arm * rate), result=int(result * rate))
             receiver = rx.Receiver(seg.energy, timing)
             sent = 8 * len(seg.word_cycle)
             for start, stop, cfg, kind in seg.sessions:
@@ -228,6 +252,78 @@
         self.read(cycle, rx.REG_DET_SUM, total)
         return info, total
 
+    # ---------------------------------------------------------------- search statistics
+    def segment_at(self, cycle):
+        """Index of the segment whose core reset last ended before cycle."""
+        index = 0
+        for op, at, _, data in self.cmds:
+            if op == OP_CORE_RESET and cycle - READY_CYCLES - data <= at <= cycle + STATS_AFTER:
+                raise RuntimeError(f"{self.name}: SEARCH_STATS read at cycle {cycle} too close to a core reset")
+            if op == OP_CORE_RESET and at < cycle:
+                index += 1
+        return index
+
+    def change_cycles(self, segment, change, detection, latencies):
+        """Cycles at which a counted change can happen: where the model puts
+        its chip, and where the design's cycle latencies put it when the
+        input pauses between the group's last word and the change."""
+        arm, result, _ = latencies
+        cycles = segment.word_cycle
+        last_word = cycles[(change.group_end - 1) // 8]
+        found = [cycles[change.chip // 8]]
+        if detection:
+            found.append(last_word + arm)
+        else:
+            word = bisect.bisect_right(cycles, last_word + result) + WORDS_PER_SYMBOL * change.symbols - 1
+            found.append(cycles[word] if word < len(cycles) else float("inf"))
+        return found
+
+    def stats_at(self, cycle):
+        """SEARCH_STATS at cycle, which must be the same at every corner and
+        settled around the read. None stands for after the end of the run."""
+        index = len(self.segments) - 1 if cycle is None else self.segment_at(cycle)
+        seg = self.segments[index]
+        values = set()
+        for latencies, runs in zip(LATENCIES, self.corners):
+            receiver = runs[index]
+            for end in receiver.late_hits:
+                entry = seg.word_cycle[(end - 1) // 8] + latencies[0]
+                if cycle is None or entry < cycle + STATS_AFTER:
+                    raise RuntimeError(f"{self.name}: a group ending at chip {end} may leave SEARCH "
+                                       f"after the last word")
+            counts = []
+            for changes, detection in ((receiver.sfd_timeouts, False), (receiver.detections, True)):
+                before = set()
+                for estimate in (0, 1):
+                    number = 0
+                    for change in changes:
+                        at = self.change_cycles(seg, change, detection, latencies)[estimate]
+                        if cycle is None or at < cycle - STATS_BEFORE:
+                            number += 1
+                        elif at <= cycle + STATS_AFTER:
+                            raise RuntimeError(f"{self.name}: SEARCH_STATS changes near the read at "
+                                               f"cycle {cycle} (corner {latencies})")
+                    before.add(number)
+                if len(before) != 1:
+                    raise RuntimeError(f"{self.name}: SEARCH_STATS at cycle {cycle} depends on the input pauses")
+                counts.append(before.pop())
+            values.add(rx.search_stats(counts[1], counts[0]))
+        if len(values) != 1:
+            raise RuntimeError(f"{self.name}: SEARCH_STATS at cycle {cycle} depends on latency")
+        return values.pop()
+
+    def read_stats(self, cycle):
+        value = self.stats_at(cycle)
+        self.stats_reads.append((cycle, value))
+        self.read(cycle, rx.REG_SEARCH_STATS, value)
+        return value
+
+    def read_stats_at_end(self):
+        value = self.stats_at(None)
+        self.stats_reads.append((None, value))
+        self.cmd(OP_READ_AT_END, self.end_cycle, rx.REG_SEARCH_STATS, value)
+        return value
+
     def want(self, outcome):
         """Outcome of the next found frame: its bytes, "error" (rx_error
         with rx_last), "term" (termination beat) or "none" (cut by a core
@@ -337,6 +433,19 @@
     case.read(cycle, addr, value, mask)
 
 
+def stats_after(case, chip, delay=1400, segment=-1):
+    seg = case.segments[segment]
+    return case.read_stats(case.cycle_of_chip(seg, min(chip, 8 * len(seg.word_cycle) - 1)) + delay)
+
+
+def detections(case, segment=0):
+    """Changes from SEARCH to SFD of a segment, the same at every corner."""
+    counts = {len(runs[segment].detections) for runs in case.corners}
+    if len(counts) != 1:
+        raise RuntimeError(f"{case.name}: the number of detections depends on latency")
+    return counts.pop()
+
+
 class EarlyLateOnly(rx.Demodulator):
     """Demodulator whose timing follows the early/late loop alone."""
 
@@ -402,6 +511,7 @@
             or any(trace[i][3] != decoy for i in chosen)):
         raise RuntimeError("smoke: the decoys are not placed as intended")
     case.end(case.cycle + 3000)
+    case.read_stats_at_end()
     return case
 
 
@@ -492,6 +602,11 @@
     if ([t[0] for t in trace] != [t[0] for t in plain] or len(decoys) < 8
             or any(t[3] >= t[2] for t, p in zip(trace, plain) if t[2:4] != p[2:4])):
         raise RuntimeError("rates: the decoys are not placed as intended")
+    found = case.runs[0].frames
+    stats_after(case, found[1].end_chip, delay=600)
+    stats_after(case, found[3].end_chip)
+    if detections(case) != len(found):
+        raise RuntimeError("rates: a detection without its frame")
     case.end(case.cycle + 3000)
     return case
 
@@ -517,6 +632,15 @@
     finish_frame(case, end)
     case.play_all()
     case.solve()
+
+    found = case.runs[0].frames
+    entry = case.runs[0].detections[1].chip
+    refreshes = [g for g in case.runs[0].groups
+                 if g.hit and entry < g.start + rx.GROUP_CHIPS < found[1].match_chip]
+    if len(refreshes) < 4 or detections(case) != 2:
+        raise RuntimeError("preambles: the long preamble does not refresh its profile in SFD")
+    stats_after(case, found[0].end_chip)
+    stats_after(case, found[1].end_chip)
     case.end(case.cycle + 3000)
     return case
 
@@ -574,6 +698,7 @@
     edge_group = [g for g in case.runs[0].groups if g.start == edge][0]
     if edge_group.hyp != 0 or edge_group.step != -32:
         raise RuntimeError("drift: edge group not won by the -2.0 hypothesis")
+    stats_after(case, case.runs[0].frames[3].end_chip)
     case.end(case.cycle + 1000)
     return case
 
@@ -676,6 +801,7 @@
     read_after(case, frames_found[5].end_chip, rx.REG_PHR, frames_found[5].phr.register())
     case.end(case.cycle + 2000)
     case.read(case.cycle + 1500, rx.REG_FRAMES, (3 << 16) | 6)
+    case.read_stats(case.cycle + 1500)
     return case
 
 
@@ -736,10 +862,27 @@
     case.session(case.next_chip(), new)
     case.play_all()
     case.solve()
+
+    # counted before the core reset, cleared by it, kept through the APB reset
+    case.read_stats(reset - 300)
+    case.cmd(OP_READ_ERROR, reset + 30, rx.REG_SEARCH_STATS)
+    case.read_stats(reset + 400)
+    found_frames = case.runs[1].frames
+    stats_after(case, found_frames[0].end_chip)
+    if case.read_stats(after) != 2:
+        raise RuntimeError("resets: the APB reset does not fall after two detections")
+    stats_after(case, found_frames[2].end_chip)
     case.end(case.cycle + 3000)
     return case
 
 
+# Counting segment of the noise run: groups, SFD_TIMEOUT, and words after
+# the last group, too few for another group
+COUNT_GROUPS = 16
+COUNT_TIMEOUT = 20
+COUNT_TAIL = 1600
+
+
 def case_noise():
     case = Case("noise", seed=108)
     cfg = config(4, det_ratio=0x20)
@@ -769,6 +912,20 @@
     case.write(gap + 1740, rx.REG_CTRL, 1)
     case.session(case.next_chip(), other)
     case.play_all()
+
+    # After a core reset, noise at one word a cycle, in which every group
+    # detects at ratio 1.0 and times out before the next result.
+    case.idle(20)
+    reset = case.cycle
+    counting = replace(other, det_ratio=0x10, sfd_timeout=COUNT_TIMEOUT)
+    case.cmd(OP_CORE_RESET, reset, 0, 100)
+    case.write(reset + 30, rx.REG_DET_RATIO, counting.det_ratio)
+    case.write(reset + 30, rx.REG_SFD_TIMEOUT, counting.sfd_timeout)
+    case.idle(1100)
+    case.new_segment(COUNT_GROUPS * rx.GROUP_CHIPS + 8 * COUNT_TAIL)
+    case.render(dense=True)
+    case.session(0, counting)
+    case.play_all()
     case.solve()
 
     for g in (0, 4, 9):
@@ -779,9 +936,25 @@
 
     # no group has detected, so the core is still searching
     for g in (1, 6):
-        read_after(case, g * rx.GROUP_CHIPS + rx.GROUP_CHIPS // 2, rx.REG_CORE_STATE, 1, delay=0)
+        read_after(case, g * rx.GROUP_CHIPS + rx.GROUP_CHIPS // 2, rx.REG_CORE_STATE, 1, delay=0,
+                   segment=0)
     found = case.runs[0].frames[0]
-    read_after(case, found.end_chip, rx.REG_PHR, found.phr.register(), delay=600)
+    read_after(case, found.end_chip, rx.REG_PHR, found.phr.register(), delay=600, segment=0)
+    stats_after(case, 10 * rx.GROUP_CHIPS, delay=600, segment=0)
+    stats_after(case, found.end_chip, delay=600, segment=0)
+
+    counted = case.runs[1]
+    if (len(counted.detections) != COUNT_GROUPS or len(counted.sfd_timeouts) != COUNT_GROUPS
+            or counted.frames):
+        raise RuntimeError("noise: the counting groups do not each detect and time out")
+    case.cmd(OP_READ_ERROR, reset + 40, rx.REG_SEARCH_STATS)
+    case.read_after_reset(reset + 100, rx.REG_SEARCH_STATS)
+    case.read_stats(reset + 400)
+
+    # first detection before its timeout, then 15 and 16 of each
+    stats_after(case, rx.GROUP_CHIPS - 1, delay=1100)
+    for g in (COUNT_GROUPS - 2, COUNT_GROUPS - 1):
+        stats_after(case, (g + 1) * rx.GROUP_CHIPS - 1, delay=1800)
 
     # The missed frame's full group would detect at the reset ratio, so its
     # DET_INFO (peak under the new code, no hit) shows that both writes arrived.
@@ -794,6 +967,12 @@
     return case
 
 
+# Chips after the end of the enable run's last detecting group at which it
+# is disabled, later than its profile at every corner and long before its
+# timeout
+SFD_DISABLE_LEAD = 8000
+
+
 def case_enable():
     case = Case("enable", seed=109)
     first = config(1)
@@ -840,7 +1019,14 @@
     case.idle(800)
     case.write(case.cycle - 400, rx.REG_CTRL, 1)
     third = case.next_chip()
-    case.session(third, second)
+
+    # disabled in SFD, after the first group of the third search detects
+    case.play_to_chip(third + rx.GROUP_CHIPS + SFD_DISABLE_LEAD)
+    disable = case.cycle
+    case.write(disable, rx.REG_CTRL, 0)
+    case.play(8)
+    off = case.next_chip()
+    case.session(third, second, stop_chip=off, stop_kind="disable")
     case.play_all()
     case.solve()
 
@@ -848,7 +1034,15 @@
         if g.start == cut_group:
             raise RuntimeError("enable: the cut group has a result")
     case.check_group(0, third)
+    for runs in case.corners:
+        record = runs[0]
+        if len(record.detections) != 2 or record.sfd_timeouts or record.detections[1].chip >= off:
+            raise RuntimeError("enable: the disable does not fall in SFD")
+    stats_after(case, case.runs[0].frames[0].end_chip)
+    case.read_stats(disable - 300)
+    case.read_stats(disable + 300)
     case.end(case.cycle + 1000)
+    case.read_stats(case.end_cycle - 300)
     return case
 
 
@@ -923,7 +1117,16 @@
                if g.start > last.start and g.start + rx.GROUP_CHIPS < read_chip]
     if not between or any(g.hit for g in between):
         raise RuntimeError("sfd: the timeout read is not placed as intended")
-    case.read(case.cycle_of_chip(case.segments[0], read_chip), rx.REG_CORE_STATE, 1)
+    timed_out = case.cycle_of_chip(case.segments[0], read_chip)
+    case.read(timed_out, rx.REG_CORE_STATE, 1)
+
+    # one detection and one timeout, and a write to SEARCH_STATS changes nothing
+    if case.read_stats(timed_out) != 0x0001_0001:
+        raise RuntimeError("sfd: the orphan preamble does not count once each")
+    case.write_refused(timed_out + 10, rx.REG_SEARCH_STATS, 0xFFFFFFFF)
+    case.write_refused(timed_out + 10, rx.REG_SEARCH_STATS, 0)
+    case.read_stats(timed_out + 20)
+    stats_after(case, frames[1].end_chip)
     case.end(case.cycle + 3000)
     return case
 
@@ -1006,6 +1209,7 @@
     read_after(case, found[1].timestamp + 5000, rx.REG_PHR, found[0].phr.register(), delay=0)
     for frame_record in found:
         read_after(case, frame_record.end_chip, rx.REG_PHR, frame_record.phr.register(), delay=700)
+    stats_after(case, found[3].end_chip)
     case.end(case.cycle + 3000)
     return case
 
@@ -1093,6 +1297,13 @@
                    segment=segment)
         read_after(case, record.end_chip, rx.REG_PHR, record.phr.register(), delay=700,
                    segment=segment)
+
+    # The count before the core reset depends on where the disable meets the
+    # first profile, so it is not read. The reset falls in SFD and clears it.
+    case.cmd(OP_READ_ERROR, reset + 30, rx.REG_SEARCH_STATS)
+    case.read_after_reset(reset + 100, rx.REG_SEARCH_STATS)
+    case.read_stats(reset + 400)
+    stats_after(case, case.runs[1].frames[0].end_chip, segment=1)
     case.end(case.cycle + 3000)
     return case
 
@@ -1122,9 +1333,11 @@
     sfd = sum(1 for e in case.expected if e >> 60 == rx.EV_SFD)
     nbytes = sum(1 for e in case.expected if e >> 60 == rx.EV_BYTE)
     term = sum(1 for e in case.expected if e >> 60 == rx.EV_TERM)
+    stats = " ".join(f"{v:08x}" for _, v in case.stats_reads) or "-"
     return (f"{case.name:12s} cycles {case.cycle:6d}  rx_sfd {sfd}  bytes {nbytes:4d}  "
             f"term {term}  reads {len(case.reads)}  timestamps "
-            + " ".join(f"{t}/{m}" for t, m in case.timestamps))
+            + " ".join(f"{t}/{m}" for t, m in case.timestamps)
+            + f"  search stats {stats}")
 
 
 def generate(folder, names):
diff -ru a/tb/edrx_tb.sv b/tb/edrx_tb.sv
--- a/tb/edrx_tb.sv
+++ b/tb/edrx_tb.sv
@@ -27,9 +27,10 @@
   localparam logic [11:0] ADDR_TIMESTAMP     = 12'h058;
   localparam logic [11:0] ADDR_PHR           = 12'h05C;
   localparam logic [11:0] ADDR_FRAMES        = 12'h060;
+  localparam logic [11:0] ADDR_SEARCH_STATS  = 12'h064;
 
   localparam int NUM_CONFIG = 13;
-  localparam int NUM_CORE   = 8;
+  localparam int NUM_CORE   = 9;
 
   localparam logic [11:0] CONFIG_ADDR [NUM_CONFIG] = '{
     ADDR_CTRL, ADDR_CODE, ADDR_DET_RATIO, ADDR_FP_CFG, ADDR_SCR_SEED, ADDR_SFD_TIMEOUT,
@@ -50,13 +51,13 @@
 
   localparam logic [11:0] CORE_ADDR [NUM_CORE] = '{
     ADDR_CORE_STATE, ADDR_DET_INFO, ADDR_DET_SUM, ADDR_SEARCH_CYCLES,
-    ADDR_FIRST_PATH, ADDR_TIMESTAMP, ADDR_PHR, ADDR_FRAMES
+    ADDR_FIRST_PATH, ADDR_TIMESTAMP, ADDR_PHR, ADDR_FRAMES, ADDR_SEARCH_STATS
   };
 
   // used bits of the core-side registers, in CORE_ADDR order
   localparam logic [31:0] CORE_MASK [NUM_CORE] = '{
     32'h0000_0007, 32'hF1FF_3FFF, 32'h0007_FFFF, 32'h0000_FFFF, 32'h0000_01FF, 32'h00FF_FFFF,
-    32'h0307_FFFF, 32'hFFFF_FFFF
+    32'h0307_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF
   };
 
   localparam int STATE_IDLE   = 0;
@@ -78,7 +79,7 @@
   localparam int    APB_TIMEOUT    = 4000;
   localparam int    POLL_LIMIT     = 400;
   localparam int    DRAIN_CYCLES   = 1000;
-  localparam string CASE_FOLDER    = "tests/cases/";
+  localparam string CASE_FOLDER    = "build/eco/src/tests/cases/";
 
   // ==========================================================================
   // Design
@@ -697,7 +698,7 @@
                      index, command[79:76], command[75:48], command[47:32], command[31:0]);
   endfunction
 
-  // APB commands, ops 1, 2, 3 and 7
+  // APB commands, ops 1, 2, 3, 7, 8 and 9
   task automatic apb_command(int index);
     logic [79:0] command;
     logic [11:0] address;
@@ -732,12 +733,23 @@
           fail($sformatf("%s: refused read returned 0x%08h", describe_command(index), read_data));
         end
       end
+      8: begin
+        apb_transfer(1'b1, address, data, read_data, slverr);
+        if (!slverr) fail($sformatf("%s: write completed without apb_pslverr", describe_command(index)));
+      end
+      9: begin
+        apb_read(address, read_data, slverr);
+        if (slverr ? read_data !== 32'h0 : (read_data & compare_mask) !== (data & compare_mask)) begin
+          fail($sformatf("%s: read 0x%08h with apb_pslverr %0d, expected 0x%08h or a refusal",
+                         describe_command(index), read_data, slverr, data));
+        end
+      end
       default: fail($sformatf("%s: not an APB command", describe_command(index)));
     endcase
   endtask
 
   function automatic bit is_apb_op(int op);
-    return op == 1 || op == 2 || op == 3 || op == 7;
+    return op == 1 || op == 2 || op == 3 || op == 7 || op == 8 || op == 9;
   endfunction
 
   task automatic play_stimulus();
@@ -834,6 +846,10 @@
     note($sformatf("PHR 0x%08h after a clean frame of %0d bytes", data, last_frame_bytes));
   endtask
 
+  // SEARCH_STATS as the case gives it after its run
+  logic [31:0] stats_at_end       = '0;
+  bit          stats_at_end_known = 1'b0;
+
   // Status that the core reports about the frames of the case
   task automatic check_case_status();
     logic [31:0] data;
@@ -853,8 +869,20 @@
     apb_expect(ADDR_TIMESTAMP, {8'h0, last_timestamp}, 32'hFFFF_FFFF);
     apb_expect(ADDR_FRAMES, {16'(errors_since_reset), 16'(frames_since_reset)}, 32'hFFFF_FFFF);
     check_last_phr();
+
+    // SEARCH_STATS has no unused bits, and the case gives its values
     for (int index = 0; index < NUM_CORE; index++) begin
-      apb_expect(CORE_ADDR[index], 32'h0, ~CORE_MASK[index]);
+      if (CORE_ADDR[index] != ADDR_SEARCH_STATS) apb_expect(CORE_ADDR[index], 32'h0, ~CORE_MASK[index]);
+    end
+
+    // reads after the end of the run, op 10
+    foreach (commands[index]) begin
+      if (command_op(commands[index]) != 10) continue;
+      apb_expect(commands[index][43:32], commands[index][31:0], 32'hFFFF_FFFF);
+      if (commands[index][43:32] == ADDR_SEARCH_STATS) begin
+        stats_at_end       = commands[index][31:0];
+        stats_at_end_known = 1'b1;
+      end
     end
   endtask
 
@@ -984,7 +1012,7 @@
     end
     run_length = end_line >= 0 ? end_line : stimulus.size() + DRAIN_CYCLES;
     foreach (commands[index]) begin
-      if (command_cycle(commands[index]) >= run_length && command_op(commands[index]) != 6) begin
+      if (command_cycle(commands[index]) >= run_length && !(command_op(commands[index]) inside {6, 10})) begin
         fail($sformatf("%s: after the end of the run at line %0d", describe_command(index), run_length));
       end
     end
@@ -1075,7 +1103,7 @@
   endtask
 
   task automatic check_refused();
-    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h03C, 12'h064, 12'h068, 12'h0FC,
+    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h03C, 12'h068, 12'h06C, 12'h0FC,
                                    12'h100, 12'h400, 12'h800, 12'hFFC};
     logic [31:0] values [NUM_CONFIG];
 
@@ -1156,6 +1184,19 @@
     end
   endtask
 
+  // presetn alone for ten pclk cycles, so that the next transfer has its
+  // setup phase at the second rising edge after the release
+  task automatic apb_reset_before_first_access();
+    @(negedge pclk);
+    #1;
+    presetn = 1'b0;
+    repeat (10) @(negedge pclk);
+    #1;
+    presetn = 1'b1;
+    @(negedge pclk);
+    if (apb_release_edges != 1) fail("first-cycle APB access is not placed right");
+  endtask
+
   // APB reset alone while searching
   task automatic check_apb_reset_alone();
     logic [31:0] data;
@@ -1185,24 +1226,44 @@
     apb_poll(ADDR_CORE_STATE, STATE_IDLE, 32'h7, "IDLE after the APB reset");
     apb_poll(ADDR_STATUS, CORE_READY, 32'h7, "status after the APB reset");
 
-    // setup phase at the second rising edge after release
-    @(negedge pclk);
-    #1;
-    presetn = 1'b0;
-    repeat (10) @(negedge pclk);
-    #1;
-    presetn = 1'b1;
-    @(negedge pclk);
-    if (apb_release_edges != 1) fail("first-cycle APB access is not placed right");
+    apb_reset_before_first_access();
     apb_expect(ADDR_SFD_TIMEOUT, CONFIG_RESET[5], 32'hFFFF_FFFF);
     apb_poll(ADDR_STATUS, CORE_READY, 32'h7, "status after the second APB reset");
   endtask
 
+  // A core-side read that starts in the first pclk cycle after a core reset
+  // may still be refused, but it reads zero either way.
+  task automatic apb_expect_zero_after_reset(input logic [11:0] address);
+    logic [31:0] data;
+    logic        slverr;
+
+    apb_read(address, data, slverr);
+    if (data !== 32'h0) begin
+      fail($sformatf("read of 0x%03h just after a core reset gave 0x%08h, pslverr %0d", address, data, slverr));
+    end
+    note($sformatf("read of 0x%03h just after a core reset: zero, pslverr %0d", address, slverr));
+  endtask
+
+  // SEARCH_STATS after the case, through a refused write and an APB reset
+  task automatic check_stats_kept();
+    start_phase("SEARCH_STATS through an APB reset", 20000);
+    if (!stats_at_end_known) fail("the case gives no SEARCH_STATS value after its run");
+    if (stats_at_end == 32'h0) fail("the case ends with SEARCH_STATS zero, so keeping it shows nothing");
+    apb_write_refused(ADDR_SEARCH_STATS, ~stats_at_end);
+    apb_write_refused(ADDR_SEARCH_STATS, 32'h0);
+    apb_expect(ADDR_SEARCH_STATS, stats_at_end, 32'hFFFF_FFFF);
+
+    apb_reset_before_first_access();
+    apb_expect(ADDR_SEARCH_STATS, stats_at_end, 32'hFFFF_FFFF);
+    apb_poll(ADDR_STATUS, CORE_READY, 32'h7, "status after the APB reset with counts");
+  endtask
+
   // Status after reports and a core reset
   task automatic check_status_after_core_reset();
     start_phase("status after a core reset", 20000);
     @(negedge clk);
     core_reset_low(40);
+    apb_expect_zero_after_reset(ADDR_SEARCH_STATS);
     apb_poll(ADDR_STATUS, CORE_READY, CORE_READY | CFG_PENDING, "core ready after the last reset");
     for (int index = 1; index < NUM_CORE; index++) begin
       apb_expect(CORE_ADDR[index], 32'h0, 32'hFFFF_FFFF);
@@ -1273,6 +1334,7 @@
     if (test_name == "regs") begin
       check_registers();
       if (!failed) play_case(case_list, 1'b1);
+      if (!failed) check_stats_kept();
       if (!failed) check_status_after_core_reset();
     end else begin
       play_case(test_name);
