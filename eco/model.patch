diff --git a/model/gen_cases.py b/model/gen_cases.py
index 8803ed8..472fc6c 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -156,10 +156,19 @@ class Driver:
         self.results = []
         self.marks = {}
         self.model = None
+        self.cut_left = None
+        self.cuts = []
 
     def idle_line(self, reg_rst_n=1):
         return (reg_rst_n, 0, self.rng.getrandbits(1), self.rng.getrandbits(8), self.rng.getrandbits(32))
 
+    # assert reg_rst_n for three lines from this one, which drops the request
+    def cut(self, line):
+        self.cut_left = None
+        self.state = "reset"
+        self.reset_left = 2
+        return (0,) + line[1:]
+
     def insert(self, ops):
         self.ops[self.pos:self.pos] = list(ops)
 
@@ -177,6 +186,10 @@ class Driver:
                 return self.idle_line()
             self.state = "idle"
         if self.state == "wait_ack":
+            if self.cut_left is not None:
+                self.cut_left -= 1
+                if self.cut_left == 0:
+                    return self.cut(self.idle_line())
             if not ack:
                 return self.request
             op = self.current
@@ -209,6 +222,14 @@ class Driver:
                 self.state = "reset"
                 self.reset_left = op[1] - 1
                 return self.idle_line(0)
+            elif kind == "cut":
+                self.pos += 1
+                self.cuts.append((op[2], clk_edge))
+                request = self.raise_request(op[2], m)
+                if op[1] == 0:
+                    return self.cut(request)
+                self.cut_left = op[1]
+                return request
             elif kind == "aim":
                 target = access_edge_for(m)
                 if target < op[1]:
@@ -226,6 +247,8 @@ class Driver:
         self.current = op
         if op[0] == "w":
             self.request = (1, 1, 1, op[1], op[2] & 0xFFFFFFFF)
+        elif op[0] == "r" and len(op) > 3:
+            self.request = (1, 1, 0, op[1], op[3] & 0xFFFFFFFF)
         else:
             self.request = (1, 1, 0, op[1], self.rng.getrandbits(32))
         self.state = "wait_ack"
@@ -805,6 +828,107 @@ def build_cordic(feedback):
     return stim, ops
 
 
+# lock-loss flag: falls by the detector and by an applied set, clearing writes,
+# both resets and BIST
+ID_1_1 = 0x584302
+LOCK_LOW = Settings(0, 6, 14, 8, 64, 0x0020, 0x0040)
+LOCK_FADES = [(7100, 7200), (9400, 9500), (10300, 10400), (10900, 11000), (12500, 12600)]
+LOCK_RESET = (9800, 9805)
+
+# bist_en is high on the lines of a window, so BIST is active at edges
+# window[0] + 1 to window[1] + 2. The second window starts where the last
+# fade would take the lock down.
+LOCK_BIST = (11600, 12000)
+LOCK_BIST_FALL = (12667, 12967)
+
+
+def bist_active_edges(window):
+    return window[0] + 1, window[1] + 2
+
+
+# With the canceller off an armed set attaches to the slot at the canceller
+# input one edge after the APPLY write. That slot leaves the outputs, and a
+# lower lock_off takes the lock down, 155 edges after the write.
+SET_FALL = xm.PIPE_DEPTH - 5
+
+# Read STATUS with every data bit high, so that a read taken as a write would clear the flag
+READ_ONES = ("r", REG_STATUS, None, 0xFFFFFFFF)
+
+
+def set_fall_edge(start):
+    edge = start
+    while not (reachable(edge) and reachable(edge + SET_FALL)):
+        edge += 1
+    return edge
+
+
+def fade(stim, start, stop, gain=0.5):
+    for n in range(start, stop):
+        if stim.main[n]:
+            valid, main_i, main_q = stim.main[n]
+            stim.main[n] = (valid, int(round(main_i * gain)), int(round(main_q * gain)))
+
+
+# apply the low thresholds with an access aimed at the edge of the fall, then restore them
+def set_fall_ops(start, at_fall):
+    edge = set_fall_edge(start + 200)
+    ops = [("wait", start)] + settings_ops(LOCK_LOW, apply=False)
+    ops += [("wait", edge - 60), ("aim", edge, ("w", REG_APPLY, 1)), ("aim", edge + SET_FALL, at_fall),
+            ("r", REG_STATUS), ("poll", REG_APPLY, 1, 0)]
+    return ops + settings_ops(BASE)
+
+
+def lock_bist(stim, window):
+    for e in range(*window):
+        stim.bist[e] = (1, 7, 0, 0, 0, 0, 0)
+
+
+def build_lock_lost(feedback):
+    length = 13400
+    stim, ops = prologue(length, offset=3 + 2, ctrl=0)
+    channel = Channel(21, qam=0, phase=0.1, phase_noise=0.0002, noise=0.006)
+    place(stim, channel, full_pattern(TRAFFIC, length - 40), early=2)
+    for start, stop in LOCK_FADES:
+        fade(stim, start, stop)
+    ops += [("wait", 7000), ("r", REG_ID, ID_1_1 << 8 | TAPS), READ_ONES]
+
+    # take the lock down by a fade, then read and write without clearing
+    ops += [("wait", 7300), READ_ONES, READ_ONES, ("w", REG_STATUS, 0), ("w", REG_STATUS, 0xFFFFFFEF), READ_ONES]
+    ops += [("w", 0x0F, 0xFFFFFFFF), ("w", 0x17, 0xFFFFFFFF), ("w", 0x27, 0xFFFFFFFF), ("w", 0x47, 0xFFFFFFFF),
+            ("w", 0x87, 0xFFFFFFFF), ("w", REG_APPLY, xm.LOCK_LOST), READ_ONES]
+    ops += [("wait", 7600), ("w", REG_STATUS, xm.LOCK_LOST), READ_ONES, READ_ONES]
+
+    # apply a lower lock_off, with a read and then a clearing write at the edge of the fall
+    ops += set_fall_ops(7700, READ_ONES)
+    ops += set_fall_ops(8500, ("w", REG_STATUS, xm.LOCK_LOST))
+    ops += [READ_ONES, ("w", REG_STATUS, xm.LOCK_LOST), READ_ONES]
+
+    # reset the main domain in traffic with the flag set, and read right after
+    stim.reset(*LOCK_RESET)
+    ops += [("wait", 9700), READ_ONES, ("wait", LOCK_RESET[1] + 2), READ_ONES, ("w", REG_OFFSET, 3 + 2),
+            ("wait", 10200), READ_ONES]
+
+    # Cut a clearing write by the register reset, once in the line that raises
+    # it and once a line later. The model gives the exact outcome: with the
+    # bench's clock phases a request that the interface has taken reaches clk
+    # before the next falling edge of reg_clk, so the second write is
+    # performed and the first is not.
+    ops += [("wait", 10600), READ_ONES, ("cut", 0, ("w", REG_STATUS, xm.LOCK_LOST)), READ_ONES,
+            ("cut", 1, ("w", REG_STATUS, xm.LOCK_LOST)), READ_ONES]
+
+    # clear the flag during BIST while BIST keeps a fade out, and read it after
+    lock_bist(stim, LOCK_BIST)
+    fade(stim, LOCK_BIST[0] + 50, LOCK_BIST[1] - 100)
+    ops += [("wait", 11400), READ_ONES, ("wait", LOCK_BIST[0] + 50), READ_ONES, ("w", REG_STATUS, xm.LOCK_LOST),
+            READ_ONES, ("wait", bist_active_edges(LOCK_BIST)[1] + 4), READ_ONES, ("wait", 12400), READ_ONES]
+
+    # start BIST at the edge where the lock would fall
+    lock_bist(stim, LOCK_BIST_FALL)
+    ops += [("wait", LOCK_BIST_FALL[0] + 40), READ_ONES, ("wait", bist_active_edges(LOCK_BIST_FALL)[1] + 4),
+            READ_ONES, ("wait", length - 200), READ_ONES]
+    return stim, ops
+
+
 def check(condition, text):
     if not condition:
         raise RuntimeError(text)
@@ -969,6 +1093,90 @@ def check_cordic(stim, driver, result):
         ", ".join("%d%+dj at slot %d" % (v[0], v[1], c) for c, v, _ in stim.cordic), len(differ))
 
 
+def check_lock_lost(stim, driver, result):
+    model = result[0]
+    flag = model.flag_trace
+    falls = dict(model.falls)
+    accesses = [a for a in model.accesses if a[2] == REG_STATUS]
+    values = [rdata for op, rdata, _ in driver.results if op[1] == REG_STATUS and op[0] != "w"]
+    status = [(a[0], a[3], value) for a, value in zip([a for a in accesses if not a[1]], values)]
+    writes = [(a[0], a[3]) for a in accesses if a[1]]
+    check(len(status) == len([a for a in accesses if not a[1]]), "STATUS reads and results differ in number")
+    check(all(bool(value & xm.LOCK_LOST) == flag[t - 1] for t, _, value in status), "a read differs from the flag")
+    for window in (LOCK_BIST, LOCK_BIST_FALL):
+        first, last = bist_active_edges(window)
+        check(not [t for t in falls if first <= t <= last], "lock fall during BIST")
+
+    # sort the falls into those of an applied set and those of the detector
+    lowered = {}
+    previous = BASE
+    for slot, _, settings in model.marks:
+        if settings.lock_off < previous.lock_off:
+            lowered[slot + xm.PIPE_DEPTH] = previous.lock_off
+        previous = settings
+    by_set = [t for t, avg in falls.items() if t in lowered and avg <= lowered[t]]
+    by_detector = [t for t in falls if t not in by_set]
+
+    # find the fall that the second BIST window keeps out
+    bare, ops = build_lock_lost(None)
+    for e in range(*LOCK_BIST_FALL):
+        bare.bist[e] = None
+    unblocked = simulate(bare, Driver(ops, seed_of("lock_lost")), XpicModel(trace=True))[0]
+    blocked = bist_active_edges(LOCK_BIST_FALL)[0]
+    check(blocked in dict(unblocked.falls) and not flag[blocked - 1], "no fall at the first edge of BIST")
+
+    def clearing(data):
+        return bool(data & xm.LOCK_LOST)
+
+    def first_read_after(edge):
+        t, _, value = next(read for read in status if read[0] > edge)
+        quiet = not [fall for fall in falls if edge < fall <= t]
+        return value if quiet else None
+
+    kept = [t1 for (t0, data, v0), (t1, _, v1) in zip(status, status[1:])
+            if clearing(data) and v0 & v1 & xm.LOCK_LOST and not [t for t, _ in writes if t0 < t < t1]]
+    others = [a[0] for a in model.accesses
+              if a[1] and a[2] != REG_STATUS and clearing(a[3]) and flag[a[0] - 1] and flag[a[0]]]
+    performed = []
+    dropped = []
+    for op, edge in driver.cuts:
+        taken = [t for t, data in writes if edge <= t <= edge + 20 and data == op[2]]
+        if clearing(op[2]) and flag[edge]:
+            (performed if taken else dropped).append(edge)
+    in_bist = [t for t, data in writes if clearing(data) and flag[t - 1] and not flag[t]
+               and bist_active_edges(LOCK_BIST)[0] <= t <= bist_active_edges(LOCK_BIST)[1]]
+    after_bist = first_read_after(bist_active_edges(LOCK_BIST)[1])
+    after_reset = first_read_after(LOCK_RESET[1])
+    during_blocked = first_read_after(blocked)
+    cases = [
+        ("fall by the detector", len(by_detector)),
+        ("fall by an applied lower lock_off", len(by_set)),
+        ("clearing write", sum(1 for t, data in writes if clearing(data) and flag[t - 1] and not flag[t])),
+        ("write with bit 4 at 0, flag kept", sum(1 for t, data in writes
+                                                   if not clearing(data) and flag[t - 1] and flag[t] and t not in falls)),
+        ("write with bit 4 to another address, flag kept", len(others)),
+        ("fall at the access edge of a clearing write", sum(1 for t, data in writes if clearing(data) and t in falls and flag[t])),
+        ("read at the edge of a fall, flag as before it", sum(1 for t, _, value in status
+                                                              if t in falls and not value & xm.LOCK_LOST)),
+        ("read with bit 4 on the data bus that does not clear", len(kept)),
+        ("main reset with the flag set, read after it", int(flag[LOCK_RESET[0] - 1] and after_reset is not None
+                                                            and not after_reset & xm.LOCK_LOST)),
+        ("register reset, clearing write performed", len(performed)),
+        ("register reset, clearing write not performed", len(dropped)),
+        ("clearing write during BIST, read after BIST", len(in_bist) * int(after_bist is not None
+                                                                          and not after_bist & (xm.LOCK_LOST | 8))),
+        ("fall kept out at the first edge of BIST", int(during_blocked is not None and during_blocked & 8
+                                                        and not during_blocked & xm.LOCK_LOST)),
+        ("ID read of revision 1.1", sum(1 for op, rdata, _ in driver.results if op[1] == REG_ID and rdata == ID_1_1 << 8 | TAPS)),
+    ]
+    for name, count in cases:
+        print("  case %-52s %d" % (name, count), flush=True)
+    missing = [name for name, count in cases if not count]
+    check(not missing, "cases that did not happen: %s" % ", ".join(missing))
+    return "%d falls at edges %s; %d register accesses to STATUS" % (
+        len(falls), ", ".join(str(t) for t in sorted(falls)), len(accesses))
+
+
 CASES = [
     ("workload", build_workload, check_workload, "sustained traffic, every unit active; throughput and latency figures"),
     ("qam_window", build_qam_window, check_qam_window, "QAM orders 4 to 1024 and windows 16, 100, 256 switched at frame markers"),
@@ -981,6 +1189,7 @@ CASES = [
     ("fullscale", build_fullscale, check_fullscale, "full-scale inputs in every quadrant, saturating taps (DR-9)"),
     ("staged", build_staged, check_staged, "staged change over several writes, APPLY while a set travels (DR-7)"),
     ("cordic", build_cordic, check_cordic, "window sums at the edge of the CORDIC's late direction decisions"),
+    ("lock_lost", build_lock_lost, check_lock_lost, "lock-loss flag: falls, clearing writes, both resets and BIST (ER-4)"),
 ]
 
 
@@ -1025,7 +1234,8 @@ def write_case(folder, name, summary, stim, driver, result):
     if n_clk > CLK_LINES_MAX or n_reg > REG_LINES_MAX:
         raise RuntimeError("%s: too many lines" % name)
     os.makedirs(folder, exist_ok=True)
-    header = "// Generated by %s from the xpic_cru reference model (model/xpic_model.py). Do not edit.\n" % GENERATOR
+    header = ("// Generated by %s from the xpic_cru reference model of revision 1.1 (model/xpic_model.py"
+              " with eco/model.patch, make eco-cases). Do not edit.\n" % GENERATOR)
     header += "// Run %s: %s\n" % (name, summary)
     with open(os.path.join(folder, "clk.hex"), "w") as f:
         f.write(header)
diff --git a/model/test_model.py b/model/test_model.py
index 11b25d3..2261efa 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -178,8 +178,32 @@ def test_handshake(broken):
         capture, access, raise_edge, expected)
 
 
+# lock-loss flag: set by a fall, kept by reads, the register reset and a clear at the fall, cleared by the main reset
+def test_lock_lost(broken):
+    length = 9400
+    stim, ops = g.prologue(length, ctrl=0)
+    channel = g.Channel(36, phase=0.1, noise=0.006)
+    g.place(stim, channel, g.full_pattern(g.TRAFFIC, length - 40))
+    stim.reset(8900, 8905)
+    falls = []
+    for start, at_fall in ((7000, ("r", xm.REG_STATUS)), (7800, ("w", xm.REG_STATUS, xm.LOCK_LOST))):
+        falls.append(g.set_fall_edge(start + 200) + g.SET_FALL)
+        ops += g.set_fall_ops(start, at_fall)
+    ops += [("r", xm.REG_ID), ("reset", 3), ("r", xm.REG_STATUS), ("wait", 8907), ("r", xm.REG_STATUS)]
+    model, clk_out, driver = simulate(stim, ops)
+    status = [bool(rdata & xm.LOCK_LOST) for op, rdata, _ in driver.results if op[:2] == ("r", xm.REG_STATUS)]
+    ident = [rdata for op, rdata, _ in driver.results if op[:2] == ("r", xm.REG_ID)]
+
+    # read at the first fall, after it, after the clear at the second fall, after each reset
+    expected = [False, True, not broken, True, False]
+    ok = ([t for t, _ in model.falls] == falls and status == expected
+          and ident == [0x584302 << 8 | xm.TAPS])
+    return ok, "falls at %r, expected %r; STATUS[4] reads %r, expected %r; ID 0x%08x" % (
+        [t for t, _ in model.falls], falls, [int(v) for v in status], [int(v) for v in expected], ident[0])
+
+
 TESTS = [test_carrier_lock, test_canceller, test_latency, test_fill_counters, test_rounding, test_cordic,
-         test_handshake]
+         test_handshake, test_lock_lost]
 
 
 def main():
diff --git a/model/xpic_model.py b/model/xpic_model.py
index 390afaa..a175fa6 100644
--- a/model/xpic_model.py
+++ b/model/xpic_model.py
@@ -6,7 +6,7 @@ from collections import namedtuple
 Settings = namedtuple("Settings", "qam kp ki mu window lock_on lock_off")
 RESET_SETTINGS = Settings(0, 6, 14, 8, 64, 0x0800, 0x1000)
 
-ID_CODE = 0x584301
+ID_CODE = 0x584302
 
 # taps of the built design, the RTL's default
 TAPS = 2
@@ -26,6 +26,8 @@ REG_PHASE = 0x0B
 REG_LOCK_AVG = 0x0C
 REG_TAP = 0x10
 
+LOCK_LOST = 0x10
+
 PIPE_DEPTH = 160
 SUM_EDGE = 149
 MASK24 = (1 << 24) - 1
@@ -156,6 +158,8 @@ class XpicModel:
         self.align_trace = {}
         self.bist_log = []
         self.available_trace = {}
+        self.flag_trace = []
+        self.falls = []
 
         self.rst_prev1 = False
         self.rst_prev2 = False
@@ -205,6 +209,7 @@ class XpicModel:
         self.est_window = RESET_SETTINGS.window
         self.avg = 32768
         self.lock = False
+        self.lock_lost = False
 
         # BIST collar
         self.bist_q = (0, 0, 0)
@@ -263,7 +268,8 @@ class XpicModel:
             return int(self.armed or self.travel_end is not None)
         if addr == REG_STATUS:
             return (int(self.lock) | int(self.sum_full) << 1
-                    | int(self.held is not None) << 2 | int(bist_active) << 3)
+                    | int(self.held is not None) << 2 | int(bist_active) << 3
+                    | int(self.lock_lost) << 4)
         if addr == REG_TABLE_ADDR:
             return self.table_addr
         if addr == REG_FREQ:
@@ -302,6 +308,9 @@ class XpicModel:
             self.freq = sext(data, 24)
         elif REG_TAP <= addr < REG_TAP + self.taps:
             self.acc[addr - REG_TAP] = [sext(data, 16) * 256, sext(data >> 16, 16) * 256]
+        elif addr == REG_STATUS:
+            if data & LOCK_LOST:
+                self.lock_lost = False
 
     # main clock rising edge
     def clk_rise(self, inp):
@@ -319,6 +328,7 @@ class XpicModel:
             slots[t & 255] = Slot(RESET_SETTINGS)
             if self.trace:
                 self.nco_trace.append(None)
+                self.flag_trace.append(self.lock_lost)
             return (0, 0, 0, 0, 0, True)
         first_edge = self.in_reset
         self.in_reset = False
@@ -401,6 +411,9 @@ class XpicModel:
         if self.travel_end == t:
             self.travel_end = None
 
+        # lock state before the edge
+        locked = self.lock
+
         if bist_active:
             # every slot in flight is cleared and no state moves
             for n in range(t - PIPE_DEPTH, t):
@@ -417,6 +430,14 @@ class XpicModel:
         if access is not None and access[0] and access[1] != REG_TABLE_DATA:
             self._write(access[1], access[2])
 
+        # a lock fall sets the flag over a clearing write at the same edge
+        if locked and not self.lock:
+            self.lock_lost = True
+            if self.trace:
+                self.falls.append((t, self.avg))
+        if self.trace:
+            self.flag_trace.append(self.lock_lost)
+
         valid, lock, out_i, out_q = self.out
         return (valid, lock, out_i, out_q, self.bist_dout, self.bist_dout_known)
 
