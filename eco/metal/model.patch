diff --git a/model/gen_cases.py b/model/gen_cases.py
index 1920bfb..7718765 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,6 +9,7 @@ import os
 import random
 import sys
 import time
+from collections import namedtuple
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
@@ -75,6 +76,7 @@ class Stimulus:
         self.tag = 0
         self.window = (0, 0)
         self.steal = None
+        self.aims = None
 
     def reset(self, start, stop):
         for e in range(start, stop):
@@ -860,9 +862,8 @@ def build_cordic(feedback):
 
 # lock-loss flag: falls by the detector and by an applied set, clearing writes,
 # both resets and BIST
-ID_1_1 = 0x584302
 LOCK_LOW = Settings(0, 6, 14, 8, 64, 0x0020, 0x0040)
-LOCK_FADES = [(7100, 7200), (9400, 9500), (10300, 10400), (10900, 11000), (12500, 12600)]
+LOCK_FADES = [(7101, 7201), (9400, 9500), (10300, 10400), (10900, 11000), (12500, 12600)]
 LOCK_RESET = (9800, 9805)
 
 # bist_en is high on the lines of a window, so BIST is active at edges
@@ -871,6 +872,11 @@ LOCK_RESET = (9800, 9805)
 LOCK_BIST = (11600, 12000)
 LOCK_BIST_FALL = (12667, 12967)
 
+# The bench takes twelve runs at most, so the cases of the mask follow those
+# of the flag in the same run, from a main reset at edge 13400.
+MASK_START = 13400
+MASK_LENGTH = 9400
+
 
 def bist_active_edges(window):
     return window[0] + 1, window[1] + 2
@@ -885,13 +891,26 @@ SET_FALL = xm.PIPE_DEPTH - 5
 READ_ONES = ("r", REG_STATUS, None, 0xFFFFFFFF)
 
 
+# With three clk periods to one reg_clk period an access reaches one edge in
+# three, so an APPLY edge and its fall 155 edges later are both reached only
+# in the 155 edges before the rising edges of the two clocks meet. Where no
+# such pair lies within 12 edges of the start, the slot that the set marks is
+# left empty, and the fall comes with the next valid slot, one edge later,
+# which is reached with the APPLY edge.
 def set_fall_edge(start):
+    for edge in range(start, start + 12):
+        if reachable(edge) and reachable(edge + SET_FALL):
+            return edge
     edge = start
-    while not (reachable(edge) and reachable(edge + SET_FALL)):
+    while not (reachable(edge) and reachable(edge + SET_FALL + 1)):
         edge += 1
     return edge
 
 
+def set_fall_delay(edge):
+    return SET_FALL if reachable(edge + SET_FALL) else SET_FALL + 1
+
+
 def fade(stim, start, stop, gain=0.5):
     for n in range(start, stop):
         if stim.main[n]:
@@ -900,12 +919,43 @@ def fade(stim, start, stop, gain=0.5):
 
 
 # apply the low thresholds with an access aimed at the edge of the fall, then restore them
-def set_fall_ops(start, at_fall):
+def set_fall_ops(start, at_fall, low=LOCK_LOW, restore=BASE, stim=None):
     edge = set_fall_edge(start + 200)
-    ops = [("wait", start)] + settings_ops(LOCK_LOW, apply=False)
-    ops += [("wait", edge - 60), ("aim", edge, ("w", REG_APPLY, 1)), ("aim", edge + SET_FALL, at_fall),
+    delay = set_fall_delay(edge)
+    if delay != SET_FALL:
+        stim.main[edge - 5] = None
+    ops = [("wait", start)] + settings_ops(low, apply=False)
+    ops += [("wait", edge - 60), ("aim", edge, ("w", REG_APPLY, 1)), ("aim", edge + delay, at_fall),
             ("r", REG_STATUS), ("poll", REG_APPLY, 1, 0)]
-    return ops + settings_ops(BASE)
+    return ops + settings_ops(restore)
+
+
+# The edge where a fade takes the lock down comes from the previous pass of the
+# model, so the first pass has no access aimed at it.
+def fade_fall(feedback, fade_slots):
+    if feedback is None:
+        return None
+    start, stop = fade_slots
+    edge = next((t for t in feedback.falls if start + xm.PIPE_DEPTH < t <= stop + xm.PIPE_DEPTH), None)
+    check(edge is not None, "no fall during the fade at slot %d" % start)
+    check(reachable(edge), "the fall of the fade at slot %d comes at edge %d, which no access reaches" % (start, edge))
+    return edge
+
+
+# A fade drops the lock about 168 edges after it begins. Move it by up to two
+# slots, so that the fall comes at an edge that an access reaches.
+FADE_FALL = 168
+
+
+def reached_fade(start, stop):
+    shift = 0
+    while not reachable(start + FADE_FALL + shift):
+        shift += 1
+    return start + shift, stop + shift
+
+
+def aimed_at_fall(edge, op):
+    return [] if edge is None else [("aim", edge, op)]
 
 
 def lock_bist(stim, window):
@@ -914,25 +964,31 @@ def lock_bist(stim, window):
 
 
 def build_lock_lost(feedback):
-    length = 13400
-    stim, ops = prologue(length, offset=3 + 2, ctrl=0)
+    stim, ops = prologue(MASK_START + MASK_LENGTH, offset=3 + 2, ctrl=0)
     channel = Channel(21, qam=0, phase=0.1, phase_noise=0.0002, noise=0.006)
-    place(stim, channel, full_pattern(TRAFFIC, length - 40), early=2)
-    for start, stop in LOCK_FADES:
+    place(stim, channel, full_pattern(TRAFFIC, MASK_START - 40), early=2)
+    fades = [reached_fade(*slots) for slots in LOCK_FADES[:2]] + LOCK_FADES[2:]
+    for start, stop in fades:
         fade(stim, start, stop)
-    ops += [("wait", 7000), ("r", REG_ID, ID_1_1 << 8 | TAPS), READ_ONES]
+    read_fall = fade_fall(feedback, fades[0])
+    clear_fall = fade_fall(feedback, fades[1])
+    ops += [("wait", 7000), ("r", REG_ID, xm.ID_CODE << 8 | TAPS), READ_ONES]
 
-    # take the lock down by a fade, then read and write without clearing
+    # read at the edge where a fade takes the lock down, then read and write without clearing
+    ops += aimed_at_fall(read_fall, READ_ONES)
     ops += [("wait", 7300), READ_ONES, READ_ONES, ("w", REG_STATUS, 0), ("w", REG_STATUS, 0xFFFFFFEF), READ_ONES]
     ops += [("w", 0x0F, 0xFFFFFFFF), ("w", 0x17, 0xFFFFFFFF), ("w", 0x27, 0xFFFFFFFF), ("w", 0x47, 0xFFFFFFFF),
             ("w", 0x87, 0xFFFFFFFF), ("w", REG_APPLY, xm.LOCK_LOST), READ_ONES]
     ops += [("wait", 7600), ("w", REG_STATUS, xm.LOCK_LOST), READ_ONES, READ_ONES]
 
-    # apply a lower lock_off, with a read and then a clearing write at the edge of the fall
-    ops += set_fall_ops(7700, READ_ONES)
-    ops += set_fall_ops(8500, ("w", REG_STATUS, xm.LOCK_LOST))
+    # apply a lower lock_off, with a read and then a clearing write at the edge of its masked fall
+    ops += set_fall_ops(7700, READ_ONES, stim=stim)
+    ops += set_fall_ops(8500, ("w", REG_STATUS, xm.LOCK_LOST), stim=stim)
     ops += [READ_ONES, ("w", REG_STATUS, xm.LOCK_LOST), READ_ONES]
 
+    # clear the flag at the edge where a fade takes the lock down
+    ops += aimed_at_fall(clear_fall, ("w", REG_STATUS, xm.LOCK_LOST)) + [READ_ONES]
+
     # reset the main domain in traffic with the flag set, and read right after
     stim.reset(*LOCK_RESET)
     ops += [("wait", 9700), READ_ONES, ("wait", LOCK_RESET[1] + 2), READ_ONES, ("w", REG_OFFSET, 3 + 2),
@@ -955,8 +1011,136 @@ def build_lock_lost(feedback):
     # start BIST at the edge where the lock would fall
     lock_bist(stim, LOCK_BIST_FALL)
     ops += [("wait", LOCK_BIST_FALL[0] + 40), READ_ONES, ("wait", bist_active_edges(LOCK_BIST_FALL)[1] + 4),
-            READ_ONES, ("wait", length - 200), READ_ONES]
-    return stim, ops
+            READ_ONES, ("wait", MASK_START - 200), READ_ONES]
+
+    # reset the main domain, then the cases of the mask
+    mask_ops, near = mask_cases(stim, feedback, MASK_START)
+    stim.aims = (read_fall, clear_fall) + near
+    return stim, ops + mask_ops
+
+
+# lock-loss mask of revision 1.2. The loop gains of 2^-31 hold the NCO at phase
+# 0, as in the cordic run, so the mask's cases use only table word 0.
+MASK_BASE = Settings(0, 31, 31, 8, 64, 0x0800, 0x1000)
+MASK_LOW = MASK_BASE._replace(lock_on=0x0020, lock_off=0x0040)
+MASK_STEP = MASK_BASE._replace(lock_on=0x0100, lock_off=0x01C0)
+
+# With lock_on above lock_off every valid slot turns the lock over, so one set
+# gives a masked fall, a relock and an unmasked fall in three valid slots.
+MASK_TOGGLE = MASK_BASE._replace(lock_on=0x1000, lock_off=0x0040)
+
+
+def aim_edge(start):
+    edge = start
+    while not reachable(edge):
+        edge += 1
+    return edge
+
+
+def apply_at(edge):
+    return [("aim", edge, ("w", REG_APPLY, 1)), ("poll", REG_APPLY, 1, 0)]
+
+
+# Pick an APPLY edge whose marked slot lowers the lock average, from the
+# previous pass, and a lock_off one below the average before that slot. The
+# average does not depend on the thresholds, so the choice settles at once.
+def near_lock_off(feedback, start, stop):
+    if feedback is None:
+        return aim_edge(start), MASK_BASE.lock_off
+    for edge in range(start, stop):
+        before, after = feedback.avg[edge + SET_FALL - 1], feedback.avg[edge + SET_FALL]
+        if reachable(edge) and after < before - 1:
+            return edge, before - 1
+    raise RuntimeError("no marked slot in %d..%d lowers the lock average" % (start, stop))
+
+
+# lone valid slots on an idle stream, 40 slots apart, the third of them faded
+def lone_slots(stim, channel, first):
+    slots = [first + 40 * k for k in range(4)]
+    place(stim, channel, slots, early=2)
+    fade(stim, slots[2], slots[2] + 1)
+    return slots
+
+
+# The mask's cases run from a main reset at edge start to the end of the run.
+# The reset restores the registers, and the table keeps its words. Start at a
+# multiple of eight edges (three reg_clk periods), so that both clocks stand
+# as they do at edge 0 and every aimed access finds the same edge.
+def mask_cases(stim, feedback, start):
+    check(start % 8 == 0, "the mask's cases start at edge %d, not a multiple of 8" % start)
+    stim.reset(start, start + 8)
+    ops = [("wait", start + 16), ("w", REG_TABLE_DATA, table_word(0))] + settings_ops(MASK_BASE)
+    ops += [("w", REG_OFFSET, 3 + 2), ("w", REG_CTRL, 1)]
+    channel = Channel(22, qam=0, noise=0.006, frame_period=64)
+    place(stim, channel, full_pattern(start + 400, start + 5100), early=2)
+    ops += [("wait", start + 600), ("r", REG_ID, xm.ID_CODE << 8 | TAPS), READ_ONES]
+
+    # canceller on: the set attaches at a frame marker, and its fall leaves the flag clear
+    ops += [("wait", start + 900)] + settings_ops(MASK_LOW) + [READ_ONES] + settings_ops(MASK_BASE)
+
+    # a fade sets the flag, and a clearing write at the edge of a masked fall clears it
+    fade(stim, start + 1700, start + 1800)
+    ops += [("wait", start + 1950), READ_ONES, ("w", REG_CTRL, 0)]
+    ops += set_fall_ops(start + 2000, ("w", REG_STATUS, xm.LOCK_LOST), MASK_LOW, MASK_BASE, stim) + [READ_ONES]
+
+    # canceller off: the set attaches to the first of three bubbles, and the mark waits for the valid slot after them
+    bubble_apply = aim_edge(start + 2950)
+    for n in range(bubble_apply - 5, bubble_apply - 2):
+        stim.main[n] = None
+    ops += [("wait", start + 2800)] + settings_ops(MASK_LOW, apply=False) + apply_at(bubble_apply)
+    ops += [("wait", bubble_apply + SET_FALL + 10), READ_ONES] + settings_ops(MASK_BASE)
+
+    # a zero symbol right after the marked slot drops the lock, and that fall sets the flag
+    step_apply = aim_edge(start + 3600)
+    stim.main[step_apply - 4] = (1, 0, 0)
+    ops += [("wait", start + 3450)] + settings_ops(MASK_STEP, apply=False) + apply_at(step_apply)
+    ops += [("wait", step_apply + SET_FALL + 10), READ_ONES, ("w", REG_STATUS, xm.LOCK_LOST)] + settings_ops(MASK_BASE)
+
+    # a lock_off just below the average keeps the lock at the marked slot, and a later fall sets the flag
+    near_apply, near_off = near_lock_off(feedback, start + 4250, start + 4400)
+    fade(stim, start + 4500, start + 4600)
+    near = MASK_BASE._replace(lock_on=near_off // 2, lock_off=near_off)
+    ops += [("wait", start + 4100)] + settings_ops(near, apply=False) + apply_at(near_apply)
+    ops += [("wait", start + 4780), READ_ONES, ("w", REG_STATUS, xm.LOCK_LOST)] + settings_ops(MASK_BASE)
+
+    # on an idle stream with the canceller off the mark sets, and a lone valid slot clears it
+    idle_apply = aim_edge(start + 5450)
+    lone = lone_slots(stim, channel, idle_apply + 40)
+    ops += [("wait", start + 5300), ("w", REG_STATUS, xm.LOCK_LOST)] + settings_ops(MASK_TOGGLE, apply=False)
+    ops += apply_at(idle_apply)
+    ops += [("wait", lone[1] + xm.PIPE_DEPTH + 5), READ_ONES, ("wait", lone[2] + xm.PIPE_DEPTH + 5), READ_ONES]
+
+    # Apply a second set while the first travels on the idle stream. It
+    # attaches 155 slots after the first, and only its first valid slot is masked.
+    first_apply = aim_edge(lone[3] + xm.PIPE_DEPTH + 140)
+    second = lone_slots(stim, channel, first_apply - 5 + SET_FALL + 20)
+    ops += [("wait", lone[3] + xm.PIPE_DEPTH + 5), ("w", REG_STATUS, xm.LOCK_LOST)]
+    ops += settings_ops(MASK_BASE, apply=False) + [("aim", first_apply, ("w", REG_APPLY, 1))]
+    ops += settings_ops(MASK_TOGGLE)
+    ops += [("wait", second[1] + xm.PIPE_DEPTH + 5), READ_ONES, ("wait", second[2] + xm.PIPE_DEPTH + 5), READ_ONES]
+    ops += [("wait", second[3] + xm.PIPE_DEPTH + 5), ("w", REG_STATUS, xm.LOCK_LOST)] + settings_ops(MASK_BASE)
+
+    # BIST from before the load of a set until after it: the mark waits for the first valid slot after BIST
+    resume = second[3] + 400
+    bist_apply = aim_edge(resume + 500)
+    window = (bist_apply + 20, bist_apply + 200)
+    lock_bist(stim, window)
+    place(stim, channel, full_pattern(resume, bist_apply + 700), early=2)
+    ops += [("wait", bist_apply - 200)] + settings_ops(MASK_LOW, apply=False) + apply_at(bist_apply)
+    ops += [("wait", bist_active_edges(window)[1] + xm.PIPE_DEPTH + 10), READ_ONES] + settings_ops(MASK_BASE)
+
+    # main reset with a mask pending on an idle stream, then traffic, a fade and its flag
+    reset_apply = aim_edge(bist_apply + 950)
+    reset = reset_apply + 200
+    while not (clear_of_reg_edges(reset) and clear_of_reg_edges(reset + 6)):
+        reset += 1
+    stim.reset(reset, reset + 6)
+    ops += [("wait", reset_apply - 200)] + settings_ops(MASK_LOW, apply=False) + apply_at(reset_apply)
+    ops += [("wait", reset + 10)] + settings_ops(MASK_BASE) + [("w", REG_OFFSET, 3 + 2)]
+    place(stim, channel, full_pattern(reset + 300, stim.length - 40), early=2)
+    fade(stim, reset + 700, reset + 800)
+    ops += [("wait", reset + 1000), READ_ONES]
+    return ops, (near_apply, near_off)
 
 
 def check(condition, text):
@@ -1129,16 +1313,55 @@ def check_cordic(stim, driver, result):
         ", ".join("%d%+dj at slot %d" % (v[0], v[1], c) for c, v, _ in stim.cordic), len(differ))
 
 
-def check_lock_lost(stim, driver, result):
-    model = result[0]
-    flag = model.flag_trace
-    falls = dict(model.falls)
+# STATUS reads as (edge, data bus, value) and writes as (edge, data), each read checked against the flag
+def status_accesses(model, driver):
     accesses = [a for a in model.accesses if a[2] == REG_STATUS]
     values = [rdata for op, rdata, _ in driver.results if op[1] == REG_STATUS and op[0] != "w"]
     status = [(a[0], a[3], value) for a, value in zip([a for a in accesses if not a[1]], values)]
     writes = [(a[0], a[3]) for a in accesses if a[1]]
     check(len(status) == len([a for a in accesses if not a[1]]), "STATUS reads and results differ in number")
-    check(all(bool(value & xm.LOCK_LOST) == flag[t - 1] for t, _, value in status), "a read differs from the flag")
+    check(all(bool(value & xm.LOCK_LOST) == model.flag_trace[t - 1] for t, _, value in status),
+          "a read differs from the flag")
+    return accesses, status, writes
+
+
+def clearing(data):
+    return bool(data & xm.LOCK_LOST)
+
+
+# print each group of cases, and stop if any case did not happen
+def print_cases(groups):
+    missing = []
+    for title, cases in groups:
+        print("  %s" % title, flush=True)
+        for name, count in cases:
+            print("    case %-56s %d" % (name, count), flush=True)
+        missing += ["%s: %s" % (title, name) for name, count in cases if not count]
+    check(not missing, "cases that did not happen: %s" % "; ".join(missing))
+
+
+def id_reads(driver, first, last):
+    return sum(1 for op, rdata, edge in driver.results
+               if op[1] == REG_ID and rdata == xm.ID_CODE << 8 | TAPS and first <= edge < last)
+
+
+def check_lock_lost(stim, driver, result):
+    flag_cases, flag_detail = check_flag(stim, driver, result, MASK_START)
+    mask_cases, mask_detail = check_mask(stim, driver, result, MASK_START)
+    print_cases([("flag, edges 0 to %d" % (MASK_START - 1), flag_cases),
+                 ("mask, edges %d to %d" % (MASK_START, stim.length - 1), mask_cases)])
+    return "flag: %s\n  mask: %s" % (flag_detail, mask_detail)
+
+
+# cases of the flag, from the edges before the mask's reset at edge end
+def check_flag(stim, driver, result, end):
+    model = result[0]
+    flag = model.flag_trace
+    falls = dict((t, avg) for t, avg in model.falls if t < end)
+    accesses, status, writes = status_accesses(model, driver)
+    accesses = [a for a in accesses if a[0] < end]
+    status = [read for read in status if read[0] < end]
+    writes = [write for write in writes if write[0] < end]
     for window in (LOCK_BIST, LOCK_BIST_FALL):
         first, last = bist_active_edges(window)
         check(not [t for t in falls if first <= t <= last], "lock fall during BIST")
@@ -1148,10 +1371,13 @@ def check_lock_lost(stim, driver, result):
     previous = BASE
     for slot, _, settings in model.marks:
         if settings.lock_off < previous.lock_off:
-            lowered[slot + xm.PIPE_DEPTH] = previous.lock_off
+            first = next((n for n in range(slot, slot + 8) if stim.main[n]), slot)
+            lowered[first + xm.PIPE_DEPTH] = previous.lock_off
         previous = settings
     by_set = [t for t, avg in falls.items() if t in lowered and avg <= lowered[t]]
     by_detector = [t for t in falls if t not in by_set]
+    masked = [t for t in model.masked_falls if t < end]
+    check(sorted(by_set) == sorted(masked), "masked falls at %r, falls by a set at %r" % (masked, by_set))
 
     # find the fall that the second BIST window keeps out
     bare, ops = build_lock_lost(None)
@@ -1161,9 +1387,6 @@ def check_lock_lost(stim, driver, result):
     blocked = bist_active_edges(LOCK_BIST_FALL)[0]
     check(blocked in dict(unblocked.falls) and not flag[blocked - 1], "no fall at the first edge of BIST")
 
-    def clearing(data):
-        return bool(data & xm.LOCK_LOST)
-
     def first_read_after(edge):
         t, _, value = next(read for read in status if read[0] > edge)
         quiet = not [fall for fall in falls if edge < fall <= t]
@@ -1172,10 +1395,10 @@ def check_lock_lost(stim, driver, result):
     kept = [t1 for (t0, data, v0), (t1, _, v1) in zip(status, status[1:])
             if clearing(data) and v0 & v1 & xm.LOCK_LOST and not [t for t, _ in writes if t0 < t < t1]]
     others = [a[0] for a in model.accesses
-              if a[1] and a[2] != REG_STATUS and clearing(a[3]) and flag[a[0] - 1] and flag[a[0]]]
+              if a[0] < end and a[1] and a[2] != REG_STATUS and clearing(a[3]) and flag[a[0] - 1] and flag[a[0]]]
     performed = []
     dropped = []
-    for op, edge in driver.cuts:
+    for op, edge in [cut for cut in driver.cuts if cut[1] < end]:
         taken = [t for t, data in writes if edge <= t <= edge + 20 and data == op[2]]
         if clearing(op[2]) and flag[edge]:
             (performed if taken else dropped).append(edge)
@@ -1186,14 +1409,21 @@ def check_lock_lost(stim, driver, result):
     during_blocked = first_read_after(blocked)
     cases = [
         ("fall by the detector", len(by_detector)),
-        ("fall by an applied lower lock_off", len(by_set)),
+        ("fall by an applied lower lock_off, masked", sum(1 for t in by_set if not flag[t - 1] and not flag[t])),
         ("clearing write", sum(1 for t, data in writes if clearing(data) and flag[t - 1] and not flag[t])),
         ("write with bit 4 at 0, flag kept", sum(1 for t, data in writes
                                                    if not clearing(data) and flag[t - 1] and flag[t] and t not in falls)),
         ("write with bit 4 to another address, flag kept", len(others)),
-        ("fall at the access edge of a clearing write", sum(1 for t, data in writes if clearing(data) and t in falls and flag[t])),
-        ("read at the edge of a fall, flag as before it", sum(1 for t, _, value in status
-                                                              if t in falls and not value & xm.LOCK_LOST)),
+        ("fade's fall at the access edge of a clearing write", sum(1 for t, data in writes
+                                                                    if clearing(data) and t in by_detector and flag[t])),
+        ("clearing write at the edge of a masked fall", sum(1 for t, data in writes
+                                                             if clearing(data) and t in by_set and not flag[t])),
+        ("read at the edge of a fade's fall, flag as before it", sum(1 for t, _, value in status
+                                                                     if t in by_detector and flag[t]
+                                                                     and not value & xm.LOCK_LOST)),
+        ("read at the edge of a masked fall, flag clear", sum(1 for t, _, value in status
+                                                               if t in by_set and not flag[t]
+                                                               and not value & xm.LOCK_LOST)),
         ("read with bit 4 on the data bus that does not clear", len(kept)),
         ("main reset with the flag set, read after it", int(flag[LOCK_RESET[0] - 1] and after_reset is not None
                                                             and not after_reset & xm.LOCK_LOST)),
@@ -1203,16 +1433,105 @@ def check_lock_lost(stim, driver, result):
                                                                           and not after_bist & (xm.LOCK_LOST | 8))),
         ("fall kept out at the first edge of BIST", int(during_blocked is not None and during_blocked & 8
                                                         and not during_blocked & xm.LOCK_LOST)),
-        ("ID read of revision 1.1", sum(1 for op, rdata, _ in driver.results if op[1] == REG_ID and rdata == ID_1_1 << 8 | TAPS)),
+        ("ID read of revision 1.2", id_reads(driver, 0, end)),
     ]
-    for name, count in cases:
-        print("  case %-52s %d" % (name, count), flush=True)
-    missing = [name for name, count in cases if not count]
-    check(not missing, "cases that did not happen: %s" % ", ".join(missing))
-    return "%d falls at edges %s; %d register accesses to STATUS" % (
+    return cases, "%d falls at edges %s; %d register accesses to STATUS" % (
         len(falls), ", ".join(str(t) for t in sorted(falls)), len(accesses))
 
 
+# BIST is active at the three edges after a line with bist_en high
+def bist_active_set(stim):
+    return set(e + k for e, line in enumerate(stim.bist) if line and line[0] for k in (1, 2, 3))
+
+
+# an applied set as the lock detector meets it
+Applied = namedtuple("Applied", "index slot settings load first second later ctrl")
+
+
+# cases of the mask, from its main reset at edge start to the end of the run
+def check_mask(stim, driver, result, start):
+    model, rows, clk_out, reg_in, reg_out = result
+    flag = model.flag_trace
+    lock = [entry[0] for entry in model.detector_trace]
+    avg = [entry[1] for entry in model.detector_trace]
+    mark = [entry[2] for entry in model.detector_trace]
+    falls = [t for t, _ in model.falls if t >= start]
+    masked = set(t for t in model.masked_falls if t >= start)
+    processed = [t for t in range(start, len(clk_out)) if clk_out[t][0]]
+    resets = [e for e in range(start + 1, stim.length) if not stim.rst_n[e] and stim.rst_n[e - 1]]
+    bist = set(e for e in bist_active_set(stim) if e >= start)
+    accesses, status, writes = status_accesses(model, driver)
+    accesses = [a for a in accesses if a[0] >= start]
+    writes = [write for write in writes if write[0] >= start]
+    ctrl_writes = [(a[0], a[3] & 3) for a in model.accesses if a[0] >= start and a[1] and a[2] == REG_CTRL]
+
+    # CTRL as it stands before an edge; the main reset at start clears it, as do later ones
+    def ctrl_at(edge):
+        value, since = 0, start
+        for t, data in ctrl_writes:
+            if t < edge:
+                value, since = data, t
+        return 0 if [r for r in resets if since < r < edge] else value
+
+    def sets_flag(t):
+        return not flag[t - 1] and flag[t]
+
+    def next_fall(edge):
+        return next((t for t in falls if t > edge), None)
+
+    def lone(t):
+        return not [p for p in processed if p != t and abs(p - t) <= 20]
+
+    # Find the first two valid slots at the lock detector after each load, and
+    # the falls until the next load. A reset before the first slot cancels the set.
+    sets = []
+    loads = [slot + xm.THRESHOLD_LOAD for slot, _, _ in model.marks] + [stim.length]
+    for k, (slot, attach, settings) in enumerate(model.marks):
+        following = [p for p in processed if p > loads[k]][:2]
+        if slot < start or len(following) < 2 or [r for r in resets if attach < r <= following[0]]:
+            continue
+        later = [t for t in falls if following[0] < t <= loads[k + 1] and not [r for r in resets if following[0] < r <= t]]
+        sets.append(Applied(k, slot, settings, loads[k], following[0], following[1], later, ctrl_at(attach)))
+
+    # the masked falls are exactly the falls at the first valid slot of a set
+    firsts = set(applied.first for applied in sets)
+    check(masked == firsts & set(falls), "masked falls at %r, falls at the first slot of a set at %r" % (
+        sorted(masked), sorted(firsts & set(falls))))
+    kept_clear = [a for a in sets if a.first in masked and not flag[a.first]]
+    flagged_later = [a for a in sets if [t for t in a.later if sets_flag(t)]]
+
+    on_marker = [a for a in kept_clear if a.ctrl & 1 and a.first == a.slot + xm.PIPE_DEPTH]
+    on_bubble = [a for a in kept_clear if not a.ctrl & 1 and stim.main[a.slot] is None
+                 and a.slot + xm.PIPE_DEPTH < a.first < a.slot + xm.PIPE_DEPTH + 10]
+    idle = [a for a in kept_clear if a in flagged_later and not a.ctrl & 1 and lone(a.first)
+            and not [p for p in processed if a.load - 20 <= p <= a.load + 20]]
+    after_bist = [a for a in kept_clear if [e for e in range(a.slot + xm.PIPE_DEPTH, a.first) if e in bist]]
+    next_slot = [a for a in sets if lock[a.first] and a.second in falls and sets_flag(a.second)]
+    near = [a for a in flagged_later if lock[a.first - 1] and lock[a.first] and a.settings.lock_off < avg[a.first - 1]
+            and a.settings.lock_off >= avg[a.first - 1] - avg[a.first - 1] // 32 - 1]
+    back_to_back = [second for first, second in zip(sets, sets[1:])
+                    if second.index == first.index + 1 and second.first in masked and second in flagged_later
+                    and not [p for p in processed if first.load < p <= second.load]]
+    reset_pending = [r for r in resets if mark[r - 1] and next_fall(r) and sets_flag(next_fall(r))]
+    cases = [
+        ("masked fall, canceller on, set at a frame marker", len(on_marker)),
+        ("masked fall, canceller off, set on a bubble", len(on_bubble)),
+        ("idle stream apply, lone slot masked, later fall flagged", len(idle)),
+        ("first valid slot of a set after BIST, masked", len(after_bist)),
+        ("fall at the slot after the masked one, flagged", len(next_slot)),
+        ("new lock_off near the average, later fall flagged", len(near)),
+        ("second set applied before a valid slot, one fall masked", len(back_to_back)),
+        ("main reset with the mark set, next fall flagged", len(reset_pending)),
+        ("clearing write at the edge of a masked fall", sum(1 for t, data in writes
+                                                             if clearing(data) and t in masked and flag[t - 1]
+                                                             and not flag[t])),
+        ("ID read of revision 1.2", id_reads(driver, start, stim.length)),
+    ]
+    applied = [mark for mark in model.marks if mark[0] >= start]
+    return cases, "%d falls, %d masked at edges %s; %d sets; %d register accesses to STATUS" % (
+        len(falls), len(masked), ", ".join(str(t) for t in sorted(masked)), len(applied), len(accesses))
+
+
 CASES = [
     ("workload", build_workload, check_workload, "sustained traffic, every unit active; throughput and latency figures"),
     ("qam_window", build_qam_window, check_qam_window, "QAM orders 4 to 1024 and windows 16, 100, 256 switched at frame markers"),
@@ -1225,7 +1544,7 @@ CASES = [
     ("fullscale", build_fullscale, check_fullscale, "full-scale inputs in every quadrant, saturating taps (DR-9)"),
     ("staged", build_staged, check_staged, "staged change over several writes, APPLY while a set travels (DR-7)"),
     ("cordic", build_cordic, check_cordic, "window sums at the edge of the CORDIC's late direction decisions"),
-    ("lock_lost", build_lock_lost, check_lock_lost, "lock-loss flag: falls, clearing writes, both resets and BIST (ER-4)"),
+    ("lock_lost", build_lock_lost, check_lock_lost, "lock-loss flag: falls, clearing writes, both resets and BIST (ER-4), masked falls of a set (MR-1); from edge %d, the mask at the first valid slot of a new set (MR-2)" % MASK_START),
 ]
 
 
@@ -1235,6 +1554,8 @@ class Feedback:
         self.nco = model.nco_trace
         self.main_valid = [bool(m and m[0]) for m in stim.main]
         self.driver_marks = dict(driver.marks)
+        self.falls = [t for t, _ in model.falls]
+        self.avg = [avg for _, avg, _ in model.detector_trace]
 
 
 def seed_of(name):
@@ -1253,7 +1574,8 @@ def generate(name, build):
         if driver.pos < len(driver.ops) or driver.state != "idle":
             raise RuntimeError("%s: register script stopped at %r" % (name, driver.ops[min(driver.pos, len(driver.ops) - 1)]))
         new = Feedback(model, stim, driver)
-        if previous is not None and new.marks == feedback.marks and stim.steal == previous.steal:
+        if (previous is not None and new.marks == feedback.marks and stim.steal == previous.steal
+                and stim.aims == previous.aims):
             return stim, driver, result
         previous = stim
         feedback = new
@@ -1271,8 +1593,8 @@ def write_case(folder, name, summary, stim, driver, result):
     if n_clk > CLK_LINES_MAX or n_reg > REG_LINES_MAX:
         raise RuntimeError("%s: too many lines" % name)
     os.makedirs(folder, exist_ok=True)
-    header = ("// Generated by %s from the xpic_cru reference model of revision 1.1 (model/xpic_model.py"
-              " with eco/model.patch, make eco-cases). Do not edit.\n" % GENERATOR)
+    header = ("// Generated by %s from the xpic_cru reference model of revision 1.2 (model/xpic_model.py"
+              " with eco/model.patch and eco/metal/model.patch, make metal-cases). Do not edit.\n" % GENERATOR)
     header += "// Run %s: %s\n" % (name, summary)
     with open(os.path.join(folder, "clk.hex"), "w") as f:
         f.write(header)
diff --git a/model/test_model.py b/model/test_model.py
index 2261efa..f735120 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -178,32 +178,65 @@ def test_handshake(broken):
         capture, access, raise_edge, expected)
 
 
-# lock-loss flag: set by a fall, kept by reads, the register reset and a clear at the fall, cleared by the main reset
+# lock-loss flag: the fall of a lower lock_off is masked and a clear at it takes effect; a fade's fall
+# sets the flag, which the register reset keeps and the main reset clears
 def test_lock_lost(broken):
     length = 9400
     stim, ops = g.prologue(length, ctrl=0)
     channel = g.Channel(36, phase=0.1, noise=0.006)
     g.place(stim, channel, g.full_pattern(g.TRAFFIC, length - 40))
+    g.fade(stim, 7650, 7750)
+    g.fade(stim, 8500, 8600)
     stim.reset(8900, 8905)
-    falls = []
-    for start, at_fall in ((7000, ("r", xm.REG_STATUS)), (7800, ("w", xm.REG_STATUS, xm.LOCK_LOST))):
-        falls.append(g.set_fall_edge(start + 200) + g.SET_FALL)
-        ops += g.set_fall_ops(start, at_fall)
-    ops += [("r", xm.REG_ID), ("reset", 3), ("r", xm.REG_STATUS), ("wait", 8907), ("r", xm.REG_STATUS)]
+    masked = []
+    ops += g.set_fall_ops(7000, ("r", xm.REG_STATUS)) + [("wait", 7850), ("r", xm.REG_STATUS)]
+    ops += g.set_fall_ops(7900, ("w", xm.REG_STATUS, xm.LOCK_LOST))
+    for start in (7000, 7900):
+        masked.append(g.set_fall_edge(start + 200) + g.SET_FALL)
+    ops += [("wait", 8700), ("r", xm.REG_STATUS), ("r", xm.REG_ID), ("reset", 3), ("r", xm.REG_STATUS),
+            ("wait", 8907), ("r", xm.REG_STATUS)]
     model, clk_out, driver = simulate(stim, ops)
     status = [bool(rdata & xm.LOCK_LOST) for op, rdata, _ in driver.results if op[:2] == ("r", xm.REG_STATUS)]
     ident = [rdata for op, rdata, _ in driver.results if op[:2] == ("r", xm.REG_ID)]
 
-    # read at the first fall, after it, after the clear at the second fall, after each reset
-    expected = [False, True, not broken, True, False]
-    ok = ([t for t, _ in model.falls] == falls and status == expected
-          and ident == [0x584302 << 8 | xm.TAPS])
-    return ok, "falls at %r, expected %r; STATUS[4] reads %r, expected %r; ID 0x%08x" % (
-        [t for t, _ in model.falls], falls, [int(v) for v in status], [int(v) for v in expected], ident[0])
+    # read at the first masked fall, after it, after a fade, after the clear at the second masked fall,
+    # after another fade, after the register reset and after the main reset
+    expected = [False, False, True, broken, True, True, False]
+    falls = [t for t, _ in model.falls]
+    ok = (model.masked_falls == masked and len(falls) == 4 and status == expected
+          and ident == [0x584303 << 8 | xm.TAPS])
+    return ok, "falls at %r, masked %r, expected masked %r; STATUS[4] reads %r, expected %r; ID 0x%08x" % (
+        falls, model.masked_falls, masked, [int(v) for v in status], [int(v) for v in expected], ident[0])
+
+
+# a set applied on an idle stream with the canceller off masks the first lone valid slot alone
+def test_lock_mask(broken):
+    length = 1800
+    stim = g.Stimulus(length)
+    stim.reset(0, 8)
+    ops = [("wait", 16), ("w", xm.REG_TABLE_DATA, g.table_word(0))] + g.settings_ops(g.MASK_BASE)
+    channel = g.Channel(37, noise=0.006)
+    g.place(stim, channel, g.full_pattern(300, 900))
+    apply = g.aim_edge(1150)
+    lone = g.lone_slots(stim, channel, apply + 40)
+    ops += [("wait", 1000)] + g.settings_ops(g.MASK_TOGGLE, apply=False) + g.apply_at(apply)
+    ops += [("wait", lone[1] + xm.PIPE_DEPTH + 5), ("r", xm.REG_STATUS), ("wait", lone[2] + xm.PIPE_DEPTH + 5),
+            ("r", xm.REG_STATUS)]
+    model, clk_out, driver = simulate(stim, ops)
+    status = [bool(rdata & xm.LOCK_LOST) for op, rdata, _ in driver.results if op[:2] == ("r", xm.REG_STATUS)]
+    edges = [n + xm.PIPE_DEPTH for n in lone]
+
+    # the first lone slot falls masked, the second relocks, the third falls and sets the flag
+    expected_falls = [edges[0], edges[2]]
+    expected_masked = [edges[0], edges[2]] if broken else [edges[0]]
+    ok = ([t for t, _ in model.falls] == expected_falls and model.masked_falls == expected_masked
+          and status == [False, True])
+    return ok, "falls at %r, expected %r; masked %r, expected %r; STATUS[4] reads %r" % (
+        [t for t, _ in model.falls], expected_falls, model.masked_falls, expected_masked, [int(v) for v in status])
 
 
 TESTS = [test_carrier_lock, test_canceller, test_latency, test_fill_counters, test_rounding, test_cordic,
-         test_handshake, test_lock_lost]
+         test_handshake, test_lock_lost, test_lock_mask]
 
 
 def main():
diff --git a/model/xpic_model.py b/model/xpic_model.py
index a175fa6..9c00d05 100644
--- a/model/xpic_model.py
+++ b/model/xpic_model.py
@@ -6,7 +6,7 @@ from collections import namedtuple
 Settings = namedtuple("Settings", "qam kp ki mu window lock_on lock_off")
 RESET_SETTINGS = Settings(0, 6, 14, 8, 64, 0x0800, 0x1000)
 
-ID_CODE = 0x584302
+ID_CODE = 0x584303
 
 # taps of the built design, the RTL's default
 TAPS = 2
@@ -29,6 +29,7 @@ REG_TAP = 0x10
 LOCK_LOST = 0x10
 
 PIPE_DEPTH = 160
+THRESHOLD_LOAD = PIPE_DEPTH - 1
 SUM_EDGE = 149
 MASK24 = (1 << 24) - 1
 
@@ -159,7 +160,9 @@ class XpicModel:
         self.bist_log = []
         self.available_trace = {}
         self.flag_trace = []
+        self.detector_trace = []
         self.falls = []
+        self.masked_falls = []
 
         self.rst_prev1 = False
         self.rst_prev2 = False
@@ -210,6 +213,8 @@ class XpicModel:
         self.avg = 32768
         self.lock = False
         self.lock_lost = False
+        self.lock_mark = False
+        self.mark_load = None
 
         # BIST collar
         self.bist_q = (0, 0, 0)
@@ -329,6 +334,7 @@ class XpicModel:
             if self.trace:
                 self.nco_trace.append(None)
                 self.flag_trace.append(self.lock_lost)
+                self.detector_trace.append((self.lock, self.avg, self.lock_mark))
             return (0, 0, 0, 0, 0, True)
         first_edge = self.in_reset
         self.in_reset = False
@@ -411,8 +417,9 @@ class XpicModel:
         if self.travel_end == t:
             self.travel_end = None
 
-        # lock state before the edge
+        # lock state before the edge, and whether the lock detector takes a valid slot
         locked = self.lock
+        processed = not bist_active and slots[(t - PIPE_DEPTH) & 255].valid
 
         if bist_active:
             # every slot in flight is cleared and no state moves
@@ -430,13 +437,26 @@ class XpicModel:
         if access is not None and access[0] and access[1] != REG_TABLE_DATA:
             self._write(access[1], access[2])
 
-        # a lock fall sets the flag over a clearing write at the same edge
+        # A lock fall sets the flag over a clearing write at the same edge,
+        # unless the mark shows the first valid slot of a newly applied set.
         if locked and not self.lock:
-            self.lock_lost = True
+            if not self.lock_mark:
+                self.lock_lost = True
             if self.trace:
                 self.falls.append((t, self.avg))
+                if self.lock_mark:
+                    self.masked_falls.append(t)
+
+        # The thresholds load one edge before the marked slot reaches the lock
+        # detector, and the load wins over a valid slot that clears the mark.
+        if self.mark_load == t:
+            self.lock_mark = True
+            self.mark_load = None
+        elif processed:
+            self.lock_mark = False
         if self.trace:
             self.flag_trace.append(self.lock_lost)
+            self.detector_trace.append((self.lock, self.avg, self.lock_mark))
 
         valid, lock, out_i, out_q = self.out
         return (valid, lock, out_i, out_q, self.bist_dout, self.bist_dout_known)
@@ -613,8 +633,11 @@ class XpicModel:
         if self.armed and not travelling and (not self.ctrl & 1 or marker):
             self.current = self.staged
             self.armed = False
-            self.travel_end = t - 6 + PIPE_DEPTH
+            # The set travels until its marked slot leaves the output
+            # registers, one edge after the slot enters them.
+            self.travel_end = t - 6 + PIPE_DEPTH + 1
             self.marks.append((t - 6, t, self.current))
+            self.mark_load = t - 6 + THRESHOLD_LOAD
         slot.settings = self.current
         if slot.valid:
             x0 = slot.cross if slot.cross_valid else (0, 0)
