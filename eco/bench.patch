Release 1.3.1 testbench and reference model: SFD_TIMEOUT = 0 disables the
SFD timeout. The model holds the SFD timer's symbol count, which wraps at
256 when the timeout is disabled, and lists every stay in SFD. The
generator adds the cases with SFD_TIMEOUT = 0 and 1 to the sfd, enable,
resets and config runs. The testbench reads the vectors from
build/eco/src/tests/cases and takes command 11, a read in the first pclk
cycle after a reset. Apply with patch -p1 in the copy that holds tb/ and
model/.

--- a/model/README.rst
+++ b/model/README.rst
@@ -61,6 +61,15 @@
 chips, so a result and a timeout on one chip stand for one cycle.
 ``search_stats(detections, timeouts)`` gives the register value.
 
+SFD_TIMEOUT = 0 disables the timeout. ``sfd_symbol_count`` gives the
+timer's symbol count, which holds at a nonzero SFD_TIMEOUT and wraps from
+255 to 0 when it is 0, and ``timeout_symbols`` finds the symbol at which
+the timeout ends, or none within one wrap. A timeout of 1 to 3 symbols ends
+before the first path is ready, so the model places it on the chip of the
+entry into SFD. Every stay in SFD is listed in ``sfd_stays``, with its
+entry, its exit and how it ended, and with one ``TimerSpan`` from every
+detection result that restarted the count.
+
 2. Frame generator
 ==================
 
@@ -100,3 +109,11 @@
 next group's result at every latency corner. The generator checks that
 each of the six groups detects and that each timeout meets the next result
 on one chip, which gives 6/5 (DETECTIONS/SFD_TIMEOUTS).
+
+The cases with SFD_TIMEOUT = 0 follow a core reset, inside which the value
+is written, so that the core takes it with the whole set. Where a case
+needs the count to wrap, the generator checks at every latency corner that
+one stay in SFD counts at least 264 symbols without a restart, and it
+places a CORE_STATE read of SFD only where every corner is in SFD at least
+4,000 chips from the entry and the exit. Command 11 reads a register in
+the first ``pclk`` cycle after the reset listed before it ends.
--- a/model/edrx_model.py
+++ b/model/edrx_model.py
@@ -27,6 +27,7 @@
 CHIP_MOD = 1 << 24
 
 CORR_MAX = (1 << 14) - 1
+SFD_COUNT_MOD = 256
 FF_LIMIT = 63488
 PHR_SYMBOLS = 19
 SFD_MAGNITUDE = (0, 1, 0, 1, 1, 0, 0, 1)
@@ -712,6 +713,62 @@
     return ((timeouts & 0xFFFF) << 16) | (detections & 0xFFFF)
 
 
+# ---------------------------------------------------------------- SFD timer
+def sfd_symbol_count(symbols, sfd_timeout):
+    """Symbol count of the SFD timer after the given number of symbols since
+    the last detection result. It holds at a nonzero SFD_TIMEOUT and wraps at
+    256 when SFD_TIMEOUT is 0."""
+    if sfd_timeout == 0:
+        return symbols % SFD_COUNT_MOD
+    return min(symbols, sfd_timeout)
+
+
+def sfd_timed_out(symbols, sfd_timeout):
+    """SFD_TIMEOUT = 0 disables the timeout."""
+    return sfd_timeout != 0 and sfd_symbol_count(symbols, sfd_timeout) >= sfd_timeout
+
+
+def timeout_symbols(sfd_timeout):
+    """Symbols from a detection result to the timeout, or None when the
+    count only wraps. One whole wrap of the count is tried."""
+    for symbols in range(SFD_COUNT_MOD + 1):
+        if sfd_timed_out(symbols, sfd_timeout):
+            return symbols
+    return None
+
+
+@dataclass
+class TimerSpan:
+    """Chips that the SFD timer counts in the SFD state without a restart,
+    from a detection result (start) to the next result or the end of the
+    state (stop)."""
+    start: int
+    stop: int
+    sfd_timeout: int
+
+    @property
+    def symbols(self):
+        return (self.stop - self.start) // BINS
+
+    @property
+    def count(self):
+        return sfd_symbol_count(self.symbols, self.sfd_timeout)
+
+    @property
+    def wraps(self):
+        return self.symbols // SFD_COUNT_MOD if self.sfd_timeout == 0 else 0
+
+
+@dataclass
+class SfdStay:
+    """One stay in the SFD state: its entry and exit chips, how it ended
+    (match, timeout or stop) and the timer spans inside it."""
+    entry: int
+    exit: int
+    end: str
+    spans: list
+
+
 class Receiver:
     def __init__(self, energy, timing=None):
         self.energy = np.asarray(energy, dtype=np.int64)
@@ -721,6 +778,7 @@
         self.events = []
         self.detections = []
         self.sfd_timeouts = []
+        self.sfd_stays = []
         self.late_hits = []
 
     # -------------------------------------------------------------- session
@@ -756,8 +814,23 @@
             g += 1
         taps = cfg.code_taps()
 
+        symbols = timeout_symbols(cfg.sfd_timeout)
+
+        def result_chip(res):
+            return res.start + GROUP_CHIPS + self.timing.result
+
         def expiry(res):
-            return res.start + GROUP_CHIPS + self.timing.result + BINS * cfg.sfd_timeout
+            if symbols is None:
+                return float("inf")
+            return result_chip(res) + BINS * symbols
+
+        def leave(chip, end):
+            """Close the stay in SFD, with a timer span from every detection
+            result that restarted the count."""
+            restarts = [entry_result] + [result_chip(r) for r in results
+                                         if r.hit and entry_result < result_chip(r) < chip]
+            spans = [TimerSpan(a, b, cfg.sfd_timeout) for a, b in zip(restarts, restarts[1:] + [chip])]
+            self.sfd_stays.append(SfdStay(entered, chip, end, spans))
 
         def searching_at_stop():
             self._log_groups(results, stop)
@@ -780,6 +853,8 @@
                     return searching_at_stop()
                 res = pending.pop(0)
                 self.detections.append(StateChange(activation, res.start + GROUP_CHIPS))
+                entered = activation
+                entry_result = result_chip(res)
                 ref = make_reference(res, cfg)
                 detector = SfdDetector()
                 timeout = expiry(res)
@@ -808,16 +883,22 @@
                     break
                 timeout = expiry(res)
                 timeout_group = res.start + GROUP_CHIPS
+            # A timeout of 1 to 3 symbols has ended before the first path is
+            # ready, so the state stays in SFD for its entry cycle alone.
             if sym_start >= timeout and timeout < stop:
-                self.sfd_timeouts.append(StateChange(timeout, timeout_group, cfg.sfd_timeout))
+                chip = max(timeout, entered)
+                self.sfd_timeouts.append(StateChange(chip, timeout_group, cfg.sfd_timeout))
+                leave(chip, "timeout")
                 ref = None
                 continue
             if sym_stop > stop:
+                leave(stop, "stop")
                 self._log_groups(results, stop)
                 return None
             sig, noise = symbol_energies(self.energy, sym_start, sym_stop, ref.weights, taps)
             if detector.symbol(sig, noise):
                 match_chip = sym_stop - 1
+                leave(match_chip, "match")
                 self._log_groups(results, match_chip)
                 return FrameRecord(match_chip, sym_stop, next_ref, sfd_trace=detector.trace)
             if switched:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -35,6 +35,7 @@
 OP_WRITE_ERROR = 8
 OP_READ_AFTER_RESET = 9
 OP_READ_AT_END = 10
+OP_READ_FIRST = 11
 
 # 3 words in 5 cycles
 RATE_PATTERN = (1, 0, 1, 0, 1)
@@ -178,6 +179,12 @@
         reads zero whether or not the core is ready."""
         self.cmd(OP_READ_AFTER_RESET, cycle, addr, 0)
 
+    def read_first(self, cycle, addr, data):
+        """A read whose setup phase falls in the first pclk cycle after the
+        reset listed before it ends. After a core reset a refusal with zero
+        data also passes."""
+        self.cmd(OP_READ_FIRST, cycle, addr, data)
+
     # ---------------------------------------------------------------- model
     def session(self, start_chip, cfg, stop_chip=None, stop_kind="end"):
         self.segment.sessions.append((start_chip, stop_chip, cfg, stop_kind))
@@ -446,6 +453,70 @@
     return counts.pop()
 
 
+# Symbols that the SFD timer must count in one stay without a restart, so
+# that its count passes 255 to 0 with some symbols to spare
+WRAP_SYMBOLS = 264
+
+# Chips kept between a CORE_STATE read and the entry into SFD or the exit
+# from it at every corner
+STATE_MARGIN = 4000
+
+
+def orphan_preamble(code):
+    return fg.Frame(code=code, preamble=64, sfd=(), data=False, taps=TAPS)
+
+
+def sfd_stays(case, segment):
+    """Stays in SFD of a segment, one list for each latency corner."""
+    return [runs[segment].sfd_stays for runs in case.corners]
+
+
+def longest_span(case, segment):
+    """The longest timer span of a segment, which must wrap the count at
+    every corner. The nominal corner's span is returned."""
+    found = []
+    for stays in sfd_stays(case, segment):
+        spans = [span for stay in stays for span in stay.spans]
+        if not spans:
+            raise RuntimeError(f"{case.name}: no stay in SFD")
+        longest = max(spans, key=lambda span: span.symbols)
+        if longest.symbols < WRAP_SYMBOLS or not longest.wraps:
+            raise RuntimeError(f"{case.name}: the SFD count stops at {longest.symbols} symbols "
+                               f"without passing 255")
+        found.append(longest)
+    return found[1]
+
+
+def read_state_in_sfd(case, segment, chip):
+    """CORE_STATE reads SFD at chip, which lies inside one stay at every corner."""
+    for stays in sfd_stays(case, segment):
+        if not any(stay.entry + STATE_MARGIN < chip < stay.exit - STATE_MARGIN for stay in stays):
+            raise RuntimeError(f"{case.name}: the CORE_STATE read at chip {chip} is not inside SFD")
+    case.read(case.cycle_of_chip(case.segments[segment], chip), rx.REG_CORE_STATE, 2)
+
+
+def counts(case, segment):
+    """Detections, SFD timeouts and frames of a segment, the same at every corner."""
+    found = {(len(runs[segment].detections), len(runs[segment].sfd_timeouts), len(runs[segment].frames))
+             for runs in case.corners}
+    if len(found) != 1:
+        raise RuntimeError(f"{case.name}: the counts of segment {segment} depend on latency")
+    return found.pop()
+
+
+def restart_with_timeout(case, sfd_timeout, enable=False):
+    """Core reset with SFD_TIMEOUT written inside it, so that the core
+    takes it with the whole set when it leaves reset."""
+    case.idle(20)
+    reset = case.cycle
+    case.cmd(OP_CORE_RESET, reset, 0, 100)
+    case.write(reset + 30, rx.REG_SFD_TIMEOUT, sfd_timeout)
+    if enable:
+        case.write(reset + 30, rx.REG_CTRL, 1)
+    case.idle(1100)
+    return reset
+
+
 class EarlyLateOnly(rx.Demodulator):
     """Demodulator whose timing follows the early/late loop alone."""
 
@@ -861,6 +932,38 @@
     case.idle(1200)
     case.session(case.next_chip(), new)
     case.play_all()
+    case.idle(3000)
+
+    # SFD_TIMEOUT = 0: a core reset alone, then an APB reset alone, each
+    # over 120 symbols after the last detection of a preamble without SFD
+    endless = replace(new, sfd_timeout=0)
+    restart_with_timeout(case, 0)
+    held = 3 * rx.BINS + 100
+    stay_stop = 6 * rx.GROUP_CHIPS
+    case.new_segment(stay_stop + 4000)
+    case.place(orphan_preamble(7), held)
+    case.render()
+    case.session(0, endless, stop_chip=stay_stop, stop_kind="reset")
+    case.play_to_chip(stay_stop)
+    case.idle(20)
+    core_reset = case.cycle
+    case.cmd(OP_CORE_RESET, core_reset, 0, 100)
+    case.read_first(core_reset, rx.REG_SEARCH_STATS, 0)
+    case.read(core_reset + 100, rx.REG_SFD_TIMEOUT, 0)
+    case.idle(1100)
+
+    case.new_segment(stay_stop + 6000)
+    case.place(orphan_preamble(7), held)
+    case.render()
+    case.session(0, endless, stop_chip=stay_stop, stop_kind="disable")
+    case.play_to_chip(stay_stop)
+    apb_reset = case.cycle
+    case.cmd(OP_APB_RESET, apb_reset, 0, 8)
+    case.read_first(apb_reset, rx.REG_SEARCH_STATS, 1)
+    case.read(apb_reset + 100, rx.REG_SFD_TIMEOUT, 0x50)
+    case.read(apb_reset + 100, rx.REG_CTRL, 0)
+    case.read(apb_reset + 300, rx.REG_CORE_STATE, 0)
+    case.play_all()
     case.solve()
 
     # counted before the core reset, cleared by it, kept through the APB reset
@@ -868,11 +971,25 @@
     case.cmd(OP_READ_ERROR, reset + 30, rx.REG_SEARCH_STATS)
     case.read_stats(reset + 400)
     found_frames = case.runs[1].frames
-    stats_after(case, found_frames[0].end_chip)
+    stats_after(case, found_frames[0].end_chip, segment=1)
     if case.read_stats(after) != 2:
         raise RuntimeError("resets: the APB reset does not fall after two detections")
-    stats_after(case, found_frames[2].end_chip)
-    case.end(case.cycle + 3000)
+    stats_after(case, found_frames[2].end_chip, segment=1)
+
+    # both resets fall in SFD, long after 80 symbols without a restart
+    for segment, stop_cycle in ((2, core_reset), (3, apb_reset)):
+        if counts(case, segment) != (1, 0, 0):
+            raise RuntimeError("resets: the preamble without SFD does not enter SFD once")
+        for stays in sfd_stays(case, segment):
+            span = stays[-1].spans[-1]
+            if stays[-1].end != "stop" or span.symbols < 90:
+                raise RuntimeError("resets: a reset does not fall in SFD after 90 symbols")
+        read_state_in_sfd(case, segment, stay_stop - 12 * rx.BINS)
+        if case.read_stats(stop_cycle - 300) != 1:
+            raise RuntimeError("resets: the count before a reset in SFD is not 1/0")
+    case.read_stats(core_reset + 400)
+    case.read_stats(apb_reset + 400)
+    case.end(case.cycle + 1000)
     return case
 
 
@@ -972,6 +1089,11 @@
 # timeout
 SFD_DISABLE_LEAD = 8000
 
+# Symbol of the enable run's last segment at which a receiver that has
+# stayed in SFD with SFD_TIMEOUT = 0 since its last detection (about symbol
+# 98) is disabled, after its symbol count has wrapped
+ENDLESS_DISABLE = 376
+
 
 def case_enable():
     case = Case("enable", seed=109)
@@ -1028,6 +1150,34 @@
     off = case.next_chip()
     case.session(third, second, stop_chip=off, stop_kind="disable")
     case.play_all()
+    case.idle(1000)
+    last_read = case.cycle - 300
+
+    # SFD_TIMEOUT = 0 after a core reset: a preamble without SFD, silence
+    # past the wrap of the symbol count, a write of SFD_TIMEOUT in SFD that
+    # waits for IDLE, and a disable
+    endless = replace(second, sfd_timeout=0)
+    restart_with_timeout(case, 0, enable=True)
+    held = 3 * rx.BINS + 100
+    silent = held + 64 * rx.BINS
+    case.new_segment(ENDLESS_DISABLE * rx.BINS + 6000)
+    case.air.set_noise(silent, ENDLESS_DISABLE * rx.BINS + 6000, 0.0)
+    case.place(orphan_preamble(2), held)
+    case.render()
+    case.play_to_chip((ENDLESS_DISABLE - 12) * rx.BINS)
+    rewrite = case.cycle
+    case.write(rewrite, rx.REG_SFD_TIMEOUT, 1)
+    case.read(rewrite + 200, rx.REG_STATUS, 0x2, mask=0x2)
+    case.read(rewrite + 200, rx.REG_SFD_TIMEOUT, 1)
+    case.play_to_chip(ENDLESS_DISABLE * rx.BINS)
+    endless_disable = case.cycle
+    case.write(endless_disable, rx.REG_CTRL, 0)
+    case.play(8)
+    endless_off = case.next_chip()
+    case.session(0, endless, stop_chip=endless_off, stop_kind="disable")
+    case.read(endless_disable + 300, rx.REG_CORE_STATE, 0)
+    case.read(endless_disable + 300, rx.REG_STATUS, 0x0, mask=0x2)
+    case.play_all()
     case.solve()
 
     for g in case.runs[0].groups:
@@ -1038,11 +1188,25 @@
         record = runs[0]
         if len(record.detections) != 2 or record.sfd_timeouts or record.detections[1].chip >= off:
             raise RuntimeError("enable: the disable does not fall in SFD")
-    stats_after(case, case.runs[0].frames[0].end_chip)
+    stats_after(case, case.runs[0].frames[0].end_chip, segment=0)
     case.read_stats(disable - 300)
     case.read_stats(disable + 300)
+    case.read_stats(last_read)
+
+    # one detection and no timeout, however long the silence, and the
+    # disable changes neither count
+    if counts(case, 1) != (1, 0, 0):
+        raise RuntimeError("enable: the preamble without SFD does not enter SFD once")
+    span = longest_span(case, 1)
+    for stays in sfd_stays(case, 1):
+        if stays[-1].end != "stop" or stays[-1].spans[-1].symbols < WRAP_SYMBOLS:
+            raise RuntimeError("enable: the disable does not fall after the wrap")
+    if case.cycle_of_chip(case.segments[1], span.start + rx.SFD_COUNT_MOD * rx.BINS) + 300 > rewrite:
+        raise RuntimeError("enable: SFD_TIMEOUT is written before the count wraps")
+    read_state_in_sfd(case, 1, (ENDLESS_DISABLE - 10) * rx.BINS)
+    if case.read_stats(endless_disable - 300) != 1 or case.read_stats(endless_disable + 300) != 1:
+        raise RuntimeError("enable: the disable after the silence changes a count")
     case.end(case.cycle + 1000)
-    case.read_stats(case.end_cycle - 300)
     return case
 
 
@@ -1058,6 +1222,14 @@
     raise RuntimeError("no seed")
 
 
+# The sfd run's fresh preamble after the silence: its first symbol and its
+# length. Its first group ends nine groups after the one that holds the end
+# of the preamble without SFD, and its last full group ends well before
+# its SFD.
+FRESH_SYMBOL = 352
+FRESH_PREAMBLE = 80
+
+
 def case_sfd():
     case = Case("sfd", seed=110, dof=16)
     seed = hop_zero_seed(8)
@@ -1095,6 +1267,25 @@
     case.play_to_chip(phr - 24)
     case.play(5, dense=True)
     case.play_all()
+    case.idle(3000)
+
+    # SFD_TIMEOUT = 0 after a core reset: a preamble without SFD, silence
+    # past the wrap of the symbol count, then a fresh preamble and a frame
+    endless = replace(cfg, sfd_timeout=0)
+    reset = restart_with_timeout(case, 0)
+    held = 3 * rx.BINS + 100
+    silent = held + 64 * rx.BINS
+    fresh = frame(8, 6, rx.RATE_6M8, preamble=FRESH_PREAMBLE, salt=62, seed=seed)
+    p3 = FRESH_SYMBOL * rx.BINS + 248
+    end3 = p3 + frame_chips(fresh)
+    case.new_segment(end3 + 2000)
+    case.air.set_noise(silent, p3, 0.0)
+    case.place(orphan_preamble(8), held)
+    case.place(fresh, p3)
+    case.want(fresh.payload)
+    case.render()
+    case.session(0, endless)
+    case.play_all()
     case.solve()
 
     frames = case.runs[0].frames
@@ -1105,7 +1296,8 @@
     if not (seg.word_cycle[word + 1] == seg.word_cycle[word] + 1
             and seg.word_cycle[word + 2] == seg.word_cycle[word] + 2):
         raise RuntimeError("sfd: words after the SFD are not back to back")
-    read_after(case, frames[1].timestamp + 19 * 512, rx.REG_PHR, frames[1].phr.register(), delay=300)
+    read_after(case, frames[1].timestamp + 19 * 512, rx.REG_PHR, frames[1].phr.register(), delay=300,
+               segment=0)
 
     # Four symbols after the orphan preamble's timeout the core must be
     # searching again. The group after the last detecting one must not detect,
@@ -1126,7 +1318,26 @@
     case.write_refused(timed_out + 10, rx.REG_SEARCH_STATS, 0xFFFFFFFF)
     case.write_refused(timed_out + 10, rx.REG_SEARCH_STATS, 0)
     case.read_stats(timed_out + 20)
-    stats_after(case, frames[1].end_chip)
+    stats_after(case, frames[1].end_chip, segment=0)
+
+    # one detection and no timeout, the count wrapped in the silence, and
+    # the fresh preamble refreshes the profile in SFD
+    if counts(case, 1) != (1, 0, 1):
+        raise RuntimeError("sfd: the frame after the silence is not found in one stay")
+    span = longest_span(case, 1)
+    wrapped = span.start + (rx.SFD_COUNT_MOD + 4) * rx.BINS
+    if span.stop - wrapped < STATE_MARGIN or span.stop > p3 + FRESH_PREAMBLE * rx.BINS:
+        raise RuntimeError("sfd: the count does not wrap before the fresh preamble restarts it")
+    record = case.runs[1].frames[0]
+    if record.reference.result.start < p3 - rx.GROUP_CHIPS:
+        raise RuntimeError("sfd: the frame is not found with a profile of the fresh preamble")
+    case.read_stats(reset + 400)
+    read_state_in_sfd(case, 1, wrapped)
+    case.read_stats(case.cycle_of_chip(case.segments[1], wrapped))
+    read_after(case, record.end_chip, rx.REG_TIMESTAMP, record.timestamp, delay=600, segment=1)
+    read_after(case, record.end_chip, rx.REG_PHR, record.phr.register(), delay=700, segment=1)
+    if stats_after(case, record.end_chip, segment=1) != 1:
+        raise RuntimeError("sfd: the frame after the silence does not leave 1/0")
     case.end(case.cycle + 3000)
     return case
 
@@ -1371,6 +1582,20 @@
         case.play(MEETING_PAUSE - 1)
         case.idle(1)
     case.play_all()
+    case.idle(1000)
+
+    # SFD_TIMEOUT = 1 after a core reset: every detection ends in a timeout
+    # before the first path, so the frame is never found
+    brief = replace(new, sfd_timeout=1)
+    brief_reset = restart_with_timeout(case, 1)
+    case.write(brief_reset + 30, rx.REG_DET_RATIO, brief.det_ratio)
+    unseen = frame(6, 10, rx.RATE_6M8, salt=92)
+    p3 = 3 * rx.BINS + 211
+    case.new_segment(p3 + frame_chips(unseen) + 2000)
+    case.place(unseen, p3)
+    case.render()
+    case.session(0, brief)
+    case.play_all()
     case.solve()
 
     # the registers read the new set at once, and the transfer waits
@@ -1399,6 +1624,16 @@
         if timeout.chip != later.start + rx.GROUP_CHIPS + met.timing.result:
             raise RuntimeError("config: a timeout and the next result are not on one chip")
     stats_after(case, MEETING_GROUPS * rx.GROUP_CHIPS - 1, delay=1800, segment=1)
+
+    # every detection of the frame counts once in each field
+    entries, timeouts, found_brief = counts(case, 2)
+    if entries < 1 or timeouts != entries or found_brief:
+        raise RuntimeError("config: SFD_TIMEOUT = 1 does not end every detection in a timeout")
+    for stays in sfd_stays(case, 2):
+        if any(stay.end != "timeout" or stay.exit != stay.entry for stay in stays):
+            raise RuntimeError("config: a stay in SFD with SFD_TIMEOUT = 1 lasts more than its entry")
+    case.read_stats(brief_reset + 400)
+    stats_after(case, p3 + frame_chips(unseen), segment=2)
     case.end(case.cycle + 1000)
     return case
 
--- a/tb/edrx_tb.sv
+++ b/tb/edrx_tb.sv
@@ -79,7 +79,7 @@
   localparam int    APB_TIMEOUT    = 4000;
   localparam int    POLL_LIMIT     = 400;
   localparam int    DRAIN_CYCLES   = 1000;
-  localparam string CASE_FOLDER    = "tests/cases/";
+  localparam string CASE_FOLDER    = "build/eco/src/tests/cases/";
 
   // ==========================================================================
   // Design
@@ -719,7 +719,9 @@
 
   // Resets are driven 1 ns after a falling edge of their clock, so that the
   // checkers, which sample at falling edges, never meet a reset edge.
-  int resets_started = 0;
+  int  resets_started = 0;
+  int  last_reset_op  = 0;
+  real last_reset_end = 0.0;
 
   task automatic core_reset_low(int cycles);
     #1;
@@ -728,6 +730,7 @@
     repeat (cycles) @(negedge clk);
     #1;
     rst_n = 1'b1;
+    last_reset_end = $realtime;
   endtask
 
   task automatic apb_reset_low(int cycles);
@@ -738,6 +741,7 @@
     repeat (cycles) @(negedge pclk);
     #1;
     presetn = 1'b1;
+    last_reset_end = $realtime;
   endtask
 
   task automatic reset_both();
@@ -837,13 +841,14 @@
                      index, command[79:76], command[75:48], command[47:32], command[31:0]);
   endfunction
 
-  // APB commands, ops 1, 2, 3, 7, 8 and 9
+  // APB commands, ops 1, 2, 3, 7, 8, 9 and 11
   task automatic apb_command(int index);
     logic [79:0] command;
     logic [11:0] address;
     logic [31:0] data;
     logic [31:0] read_data;
     logic        slverr;
+    string       reset_kind;
 
     command = commands[index];
     address = command[43:32];
@@ -883,12 +888,31 @@
                          describe_command(index), read_data, slverr, data));
         end
       end
+      11: begin
+        reset_kind = "APB";
+        if (last_reset_op == 4) reset_kind = "core";
+        wait (rst_n === 1'b1 && presetn === 1'b1);
+        if ($realtime - last_reset_end >= PCLK_PERIOD_NS) begin
+          fail($sformatf("%s: the reset before it ended %0.1f ns earlier, not in this pclk cycle",
+                         describe_command(index), $realtime - last_reset_end));
+        end
+        apb_read(address, read_data, slverr);
+        if (slverr && (last_reset_op != 4 || read_data !== 32'h0)) begin
+          fail($sformatf("%s: read 0x%08h with apb_pslverr after the %s reset", describe_command(index),
+                         read_data, reset_kind));
+        end else if (!slverr && (read_data & compare_mask) !== (data & compare_mask)) begin
+          fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h",
+                         describe_command(index), read_data, data, compare_mask));
+        end
+        note($sformatf("read of 0x%03h in the first pclk cycle after the %s reset: 0x%08h, pslverr %0d",
+                       address, reset_kind, read_data, slverr));
+      end
       default: fail($sformatf("%s: not an APB command", describe_command(index)));
     endcase
   endtask
 
   function automatic bit is_apb_op(int op);
-    return op == 1 || op == 2 || op == 3 || op == 7 || op == 8 || op == 9;
+    return op == 1 || op == 2 || op == 3 || op == 7 || op == 8 || op == 9 || op == 11;
   endfunction
 
   task automatic play_stimulus();
@@ -944,6 +968,7 @@
       while (stim_line < command_cycle(commands[index])) begin
         @(line_applied);
       end
+      last_reset_op = op;
       if (op == 4) begin
         core_reset_low(int'(commands[index][31:0]));
       end else begin
