#!/usr/bin/env python3
# xpic_cru test case generator

import argparse
import cmath
import functools
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xpic_model as xm
from xpic_model import (REG_APPLY, REG_CTRL, REG_FREQ, REG_ID, REG_LOCK_AVG, REG_OFFSET,
                        REG_PHASE, REG_STAGE_LOCK, REG_STAGE_LOOP, REG_STAGE_WIN,
                        REG_STATUS, REG_TABLE_ADDR, REG_TABLE_DATA, REG_TAP, Settings,
                        XpicModel, stage_loop_word, table_word)

DEFAULT_CLK_PS = 7500
REG_PS = 20000
REG_RISE0 = 5000
CLK_LINES_MAX = 32768
REG_LINES_MAX = 16384
RESET_MASK_CLK = 4
RESET_MASK_REG = 2
GENERATOR = "model/gen_cases.py"


# Set the clk period that the cases are made for
# The testbench toggles clk every half period rounded to whole ps, and both
# simulators round 3,333.5 ps up. At 6,667 ps its clk therefore runs at
# 6,668 ps, so the edges are timed from the rounded half period, while each
# case stores the period that the run asks for.
def set_clock_period(period_ps):
    global CLK_PS, CLK_HALF_PS, BENCH_CLK_PS
    CLK_PS = period_ps
    CLK_HALF_PS = (period_ps + 1) // 2
    BENCH_CLK_PS = 2 * CLK_HALF_PS


set_clock_period(DEFAULT_CLK_PS)


# Set the tap count of the model that the cases are made for
# Every model of a set is built through this name, so the cases and their
# checks need no tap count of their own.
def set_taps(count):
    global TAPS, XpicModel
    TAPS = count
    XpicModel = functools.partial(xm.XpicModel, taps=count)


set_taps(xm.TAPS)


def clk_fall_time(e):
    return BENCH_CLK_PS * e


def clk_rise_time(e):
    return CLK_HALF_PS + BENCH_CLK_PS * e


def reg_rise_time(m):
    return REG_RISE0 + REG_PS * m


def first_clk_edge_after(time_ps):
    return (time_ps - CLK_HALF_PS) // BENCH_CLK_PS + 1


def access_edge_for(m):
    return first_clk_edge_after(reg_rise_time(m)) + 2


# stream and BIST inputs, one entry per clk edge
class Stimulus:
    def __init__(self, length):
        self.length = length
        self.rst_n = [1] * length
        self.main = [None] * length
        self.cross = [None] * length
        self.bist = [None] * length
        self.tag = 0
        self.window = (0, 0)
        self.steal = None

    def reset(self, start, stop):
        for e in range(start, stop):
            self.rst_n[e] = 0

    def inputs(self):
        rows = []
        for e in range(self.length):
            main = self.main[e] or (0, 0, 0)
            cross = self.cross[e] or (0, 0, 0, 0)
            bist = self.bist[e] or (0, 0, 0, 0, 0, 0, 0)
            rows.append((self.rst_n[e], main[0], main[1] & 0xFFF, main[2] & 0xFFF,
                         cross[0], cross[1], cross[2] & 0xFFF, cross[3] & 0xFFF) + bist)
        return rows


def grid_levels(qam):
    shift = 11 - qam
    return [-2048 + (1 << (shift - 1)) + j * (1 << shift) for j in range(4096 >> shift)]


def quantize(value):
    return (xm.sat(int(round(value.real * 1024.0)), 12), xm.sat(int(round(value.imag * 1024.0)), 12))


# modem channel with carrier offset, phase noise, leakage and noise
class Channel:
    def __init__(self, seed, qam=0, freq=0.0, phase=0.0, phase_noise=0.0, noise=0.0,
                 leak=(0.0,), cross_phase=0.3, frame_period=256):
        self.rng = random.Random(seed)
        self.qam = qam
        self.freq = freq
        self.theta = phase
        self.phase_noise = phase_noise
        self.noise = noise
        self.leak = leak
        self.cross_rotation = cmath.exp(1j * cross_phase)
        self.frame_period = frame_period
        self.k = 0
        self.cross_values = []
        self.sent = []

    def grid_symbol(self, qam):
        levels = grid_levels(qam)
        return complex(self.rng.choice(levels), self.rng.choice(levels)) / 1024.0

    def next(self):
        own = self.grid_symbol(self.qam)
        sibling = self.grid_symbol(self.qam)
        cross = quantize(sibling * self.cross_rotation)
        self.cross_values.append(complex(cross[0], cross[1]) / 1024.0)
        value = cmath.exp(1j * self.theta) * own
        for j, h in enumerate(self.leak):
            if self.k - j >= 0:
                value += h * self.cross_values[self.k - j]
        if self.noise:
            value += complex(self.rng.gauss(0.0, self.noise), self.rng.gauss(0.0, self.noise))
        self.theta += 2.0 * math.pi * self.freq + (self.rng.gauss(0.0, self.phase_noise) if self.phase_noise else 0.0)
        main = quantize(value)
        frame = int(self.k % self.frame_period == 0)
        self.sent.append(own)
        self.k += 1
        return main, cross, frame


def full_pattern(start, stop):
    return list(range(start, stop))


def vvvb_pattern(start, stop):
    return [n for n in range(start, stop) if (n - start) % 4 != 3]


# place symbols, the cross stream `early` slots ahead of main
def place(stim, channel, slots, early=0, cross_on=None, qam_at=None):
    for n in slots:
        k = channel.k
        if qam_at is not None:
            channel.qam = qam_at(n)
        main, cross, frame = channel.next()
        stim.main[n] = (1, main[0], main[1])
        c = n - early
        if 0 <= c < stim.length and (cross_on is None or cross_on(k, n)):
            stim.cross[c] = (1, frame, cross[0], cross[1])


# register port driver, one decision per reg_clk falling edge
class Driver:
    def __init__(self, ops, seed=1):
        self.ops = list(ops)
        self.pos = 0
        self.rng = random.Random(seed)
        self.state = "reset"
        self.request = None
        self.reset_left = 3
        self.hold_left = 0
        self.results = []
        self.marks = {}
        self.model = None

    def idle_line(self, reg_rst_n=1):
        return (reg_rst_n, 0, self.rng.getrandbits(1), self.rng.getrandbits(8), self.rng.getrandbits(32))

    def insert(self, ops):
        self.ops[self.pos:self.pos] = list(ops)

    def step(self, m, ack, rdata):
        clk_edge = self.model.t
        if self.state == "reset":
            if self.reset_left > 0:
                self.reset_left -= 1
                return self.idle_line(0)
            self.state = "hold"
            self.hold_left = 2
        if self.state == "hold":
            if self.hold_left > 0:
                self.hold_left -= 1
                return self.idle_line()
            self.state = "idle"
        if self.state == "wait_ack":
            if not ack:
                return self.request
            op = self.current
            self.results.append((op, rdata, clk_edge))
            if op[0] == "poll" and (rdata & op[2]) != op[3]:
                self.insert([op])
            elif op[0] == "r" and len(op) > 2 and op[2] is not None and rdata != op[2]:
                raise RuntimeError("read of 0x%02x gave 0x%08x, expected 0x%08x" % (op[1], rdata, op[2]))
            self.state = "wait_low"
            return self.idle_line()
        if self.state == "wait_low":
            if ack:
                return self.idle_line()
            self.state = "idle"
        while self.pos < len(self.ops):
            op = self.ops[self.pos]
            kind = op[0]
            if kind == "wait":
                if clk_edge < op[1]:
                    return self.idle_line()
                self.pos += 1
            elif kind == "mark":
                self.marks[op[1]] = clk_edge
                self.pos += 1
            elif kind == "call":
                self.pos += 1
                op[1](self)
            elif kind == "reset":
                self.pos += 1
                self.state = "reset"
                self.reset_left = op[1] - 1
                return self.idle_line(0)
            elif kind == "aim":
                target = access_edge_for(m)
                if target < op[1]:
                    return self.idle_line()
                if target > op[1]:
                    raise RuntimeError("access edge %d missed, next possible %d" % (op[1], target))
                self.pos += 1
                return self.raise_request(op[2], m)
            else:
                self.pos += 1
                return self.raise_request(op, m)
        return self.idle_line()

    def raise_request(self, op, m):
        self.current = op
        if op[0] == "w":
            self.request = (1, 1, 1, op[1], op[2] & 0xFFFFFFFF)
        else:
            self.request = (1, 1, 0, op[1], self.rng.getrandbits(32))
        self.state = "wait_ack"
        return self.request


def reachable(access_edge):
    m = (clk_rise_time(access_edge - 3) - REG_RISE0) // REG_PS + 1
    return access_edge_for(m) == access_edge


# run the model edge by edge in time order
def simulate(stim, driver, model=None):
    model = model or XpicModel()
    driver.model = model
    rows = stim.inputs()
    n_clk = stim.length
    end_ps = clk_fall_time(n_clk)
    n_reg = 0
    while REG_RISE0 + REG_PS * n_reg + REG_PS // 2 < end_ps:
        n_reg += 1
    events = []
    for e in range(n_clk):
        events.append((clk_fall_time(e), 1, e))
        events.append((clk_rise_time(e), 3, e))
    for m in range(n_reg):
        events.append((max(0, reg_rise_time(m) - REG_PS // 2), 2, m))
        events.append((reg_rise_time(m), 0, m))
    events.sort()
    clk_out = [None] * n_clk
    reg_in = [None] * n_reg
    reg_out = [None] * n_reg
    last_reg = (0, 0)
    reg_rise_times = set(reg_rise_time(m) for m in range(n_reg))
    reg_edge_times = reg_rise_times | set(reg_rise_time(m) - REG_PS // 2 for m in range(n_reg))
    for time_ps, kind, index in events:
        if kind == 1:
            if index and rows[index][0] != rows[index - 1][0] and time_ps in reg_rise_times:
                raise RuntimeError("rst_n changes at clk edge %d, together with a reg_clk edge" % index)
            model.clk_fall(rows[index][0])
        elif kind == 3:
            # The model takes a reg_clk edge ahead of a clk edge at the same
            # time, where the synchronizers of the RTL would take the old
            # level, so no such pair is allowed.
            if time_ps in reg_edge_times:
                raise RuntimeError("clk edge %d rises together with a reg_clk edge" % index)
            clk_out[index] = model.clk_rise(rows[index])
        elif kind == 2:
            line = driver.step(index, last_reg[0], last_reg[1])
            reg_in[index] = line
            model.reg_fall(line[0])
        else:
            last_reg = model.reg_rise(reg_in[index])
            reg_out[index] = last_reg
    return model, rows, clk_out, reg_in, reg_out


def table_load_ops():
    ops = [("w", REG_TABLE_ADDR, 0)]
    ops += [("w", REG_TABLE_DATA, table_word(i)) for i in range(256)]
    return ops


def settings_ops(settings, apply=True):
    ops = [("w", REG_STAGE_LOOP, stage_loop_word(settings)),
           ("w", REG_STAGE_WIN, settings.window),
           ("w", REG_STAGE_LOCK, settings.lock_on | settings.lock_off << 16)]
    if apply:
        ops += [("w", REG_APPLY, 1), ("poll", REG_APPLY, 1, 0)]
    return ops


def freq_word(cycles_per_symbol):
    return int(round(cycles_per_symbol * (1 << 24))) & 0xFFFFFF


BASE = Settings(0, 6, 14, 8, 64, 0x0800, 0x1000)
TRAFFIC = 6600
LEAK1 = (0.09 + 0.05j,)
LEAK2 = (0.08 + 0.05j, -0.03 + 0.02j)


def prologue(length, settings=BASE, offset=3, freq=0, ctrl=3):
    stim = Stimulus(length)
    stim.reset(0, 8)
    ops = [("wait", 16)] + table_load_ops()
    ops += settings_ops(settings)
    ops += [("w", REG_OFFSET, offset), ("w", REG_FREQ, freq), ("w", REG_CTRL, ctrl), ("mark", "ready")]
    return stim, ops


def monitor_ops(start, stop, step, taps=True):
    ops = []
    for edge in range(start, stop, step):
        ops += [("wait", edge), ("r", REG_FREQ), ("r", REG_PHASE), ("r", REG_STATUS), ("r", REG_LOCK_AVG)]
        if taps:
            ops += [("r", REG_TAP + k) for k in range(3)]
    return ops


def mark_slot(feedback, index):
    if feedback is None or len(feedback.marks) <= index:
        return None
    return feedback.marks[index][0]


def switch_plan(feedback, orders, first_mark=1):
    slots = [mark_slot(feedback, first_mark + i) for i in range(len(orders) - 1)]

    def qam_at(n):
        order = orders[0]
        for slot, nxt in zip(slots, orders[1:]):
            if slot is not None and n >= slot:
                order = nxt
        return order
    return qam_at


# sustained traffic with every unit active, and the locked figures
def build_workload(feedback):
    length = 15800
    freq = 1.5e-4
    stim, ops = prologue(length, offset=3 + 5, freq=freq_word(0.9 * freq))
    channel = Channel(11, qam=0, freq=freq, phase=0.2, phase_noise=0.0003, noise=0.008, leak=LEAK2)
    qam_at = switch_plan(feedback, [0, 1])
    gap = 11000
    tag = gap + 200
    place(stim, channel, full_pattern(TRAFFIC, gap), early=5, qam_at=qam_at)
    place(stim, channel, full_pattern(tag, length - 40), early=5, qam_at=qam_at)
    ops += monitor_ops(7000, 8600, 400)
    ops += [("wait", 8600)] + settings_ops(Settings(1, 6, 14, 8, 128, 0x0800, 0x1000))
    ops += monitor_ops(9200, 15600, 600)
    stim.tag = tag
    stim.window = (tag + 360, 4096)
    return stim, ops


# every QAM order and three window lengths, switched at frame markers
def build_qam_window(feedback):
    length = 13400
    freq = 3e-5
    stim, ops = prologue(length, offset=3 + 2, freq=freq_word(freq))
    plan = [(7600, Settings(0, 6, 14, 8, 16, 0x0900, 0x1200)),
            (8700, Settings(1, 7, 15, 9, 256, 0x0800, 0x1000)),
            (9800, Settings(2, 6, 14, 8, 100, 0x0400, 0x0800)),
            (10900, Settings(3, 5, 13, 9, 16, 0x0300, 0x0600)),
            (12000, Settings(4, 6, 15, 10, 256, 0x0200, 0x0400))]
    orders = [0] + [settings.qam for _, settings in plan]
    channel = Channel(12, qam=0, freq=freq, phase=0.02, phase_noise=0.00003, noise=0.0015, leak=LEAK1)
    place(stim, channel, full_pattern(TRAFFIC, length - 40), early=2, qam_at=switch_plan(feedback, orders))
    for edge, settings in plan:
        ops += [("wait", edge)] + settings_ops(settings)
        ops += [("r", REG_STATUS), ("r", REG_LOCK_AVG), ("r", REG_FREQ)]
    return stim, ops


# main reset and register reset in traffic, each followed by an access
MAIN_RESET = (8500, 8506)


def clear_of_reg_edges(edge):
    return (clk_fall_time(edge) - REG_RISE0) % REG_PS != 0


def in_flight_edge(start=12000):
    edge = start
    while not (reachable(edge) and clear_of_reg_edges(edge - 1) and clear_of_reg_edges(edge + 5)):
        edge += 1
    return edge


def build_resets(feedback):
    length = 14600
    freq = 1e-4
    stim, ops = prologue(length, offset=3 + 4, freq=freq_word(freq))
    channel = Channel(13, qam=0, freq=freq, phase=0.1, phase_noise=0.0002, noise=0.006, leak=LEAK1)
    place(stim, channel, full_pattern(TRAFFIC, length - 40), early=4)
    ops += monitor_ops(7000, 8400, 400)

    # main reset, then a read in the first cycle after it ends
    stim.reset(*MAIN_RESET)
    ops += [("wait", MAIN_RESET[1] + 2), ("r", REG_CTRL, 0), ("r", REG_TAP, 0), ("r", REG_LOCK_AVG, 32768),
            ("r", REG_STATUS), ("r", REG_OFFSET, 3), ("r", REG_STAGE_WIN, 64)]
    ops += settings_ops(Settings(0, 6, 14, 8, 32, 0x0800, 0x1000))
    ops += [("w", REG_OFFSET, 3 + 4), ("w", REG_FREQ, freq_word(freq)), ("w", REG_CTRL, 3)]
    ops += monitor_ops(9200, 10400, 400)

    # register reset with the port idle, then a read in the first accepted cycle
    ops += [("wait", 10500), ("reset", 4), ("r", REG_ID, xm.ID_CODE << 8 | TAPS), ("r", REG_CTRL, 3),
            ("r", REG_OFFSET, 7)]
    ops += monitor_ops(11000, 11800, 400)

    # main reset while a write is in flight; the write is performed after the reset
    in_flight = in_flight_edge()
    stim.reset(in_flight - 1, in_flight + 5)
    ops += [("wait", 11900), ("aim", in_flight, ("w", REG_CTRL, 3)), ("r", REG_CTRL, 3), ("r", REG_OFFSET, 3)]
    ops += [("w", REG_OFFSET, 3 + 4), ("w", REG_FREQ, freq_word(freq))]
    ops += monitor_ops(12400, 14400, 500)
    return stim, ops


# periodic bubbles V V V B with two-tap leakage
def build_bubbles(feedback):
    length = 12600
    freq = 1e-4
    stim, ops = prologue(length, offset=3 + 6, freq=freq_word(freq))
    channel = Channel(14, qam=0, freq=freq, phase=-0.15, phase_noise=0.0002, noise=0.006, leak=LEAK2)
    place(stim, channel, vvvb_pattern(TRAFFIC, length - 40), early=8)
    ops += monitor_ops(7000, 12400, 600)
    return stim, ops


# Go on after a main reset with full QPSK traffic and a leakage over three
# symbols, whose last term only a third tap cancels. This is a second part of
# the bubbles run, because the sign-off takes at most twelve runs. The table
# keeps its words through the reset, so it is not loaded again.
# The third tap starts from a preset of 0.5 + 0.5j, far from its term, with a
# step size other than the reset value. Its first steps then reach the top
# bits of the step's shifter, where a copy of the step size that kept its
# reset value shows, as no smaller error does.
LEAK3 = (0.07 + 0.04j, -0.04 + 0.03j, 0.05 - 0.03j)
LEAK3_SETTINGS = Settings(0, 6, 14, 7, 64, 0x0800, 0x1000)
LEAK3_PRESET = 0x20002000
LEAK3_RESET = (12600, 12605)
LEAK3_TRAFFIC = 12800
LEAK3_TOLERANCE = 0.02
LEAK3_TAIL = 3000
LEAK3_SUMMARY = "; after a main reset, leakage over three symbols with every tap settled on its term"


def extend(stim, length):
    extra = length - stim.length
    stim.rst_n += [1] * extra
    stim.main += [None] * extra
    stim.cross += [None] * extra
    stim.bist += [None] * extra
    stim.length = length


def build_bubbles_leak3(feedback):
    length = 17400
    freq = 1e-4
    stim, ops = build_bubbles(feedback)
    extend(stim, length)
    stim.reset(*LEAK3_RESET)
    channel = Channel(41, qam=0, freq=freq, phase=0.15, phase_noise=0.0002, noise=0.006, leak=LEAK3)
    place(stim, channel, full_pattern(LEAK3_TRAFFIC, length - 40), early=5)
    ops += [("wait", LEAK3_RESET[1] + 10)] + settings_ops(LEAK3_SETTINGS)
    ops += [("w", REG_OFFSET, 3 + 5), ("w", REG_FREQ, freq_word(freq)), ("w", REG_TAP + 2, LEAK3_PRESET),
            ("w", REG_CTRL, 3)]
    ops += monitor_ops(LEAK3_TRAFFIC + 400, length - 200, 400)
    return stim, ops


# register fields, tap and table access, and a stolen table read at a quadrant change
STEAL_WINDOW = (10400, 12200)


def steal_target(feedback):
    if feedback is None:
        return None
    trace = feedback.nco
    main = feedback.main_valid
    for t in range(STEAL_WINDOW[0] + 200, STEAL_WINDOW[1] - 200):
        now, before = trace[t], trace[t - 1]
        if now is None or before is None:
            continue
        if now[0] >> 8 == before[0] >> 8 or (now[0] - before[0]) & 1023 > 8:
            continue
        if main[t - 9] and main[t - 10] and reachable(t - 1):
            return t
    raise RuntimeError("no reachable quadrant change in the steal window")


def build_registers(feedback):
    length = 13800
    freq = 1e-3
    stim = Stimulus(length)
    stim.reset(0, 8)
    ops = [("wait", 16)] + table_load_ops()

    # reset values and field rules
    reset_values = {REG_ID: xm.ID_CODE << 8 | TAPS, REG_CTRL: 0, REG_OFFSET: 3,
                    REG_STAGE_LOOP: stage_loop_word(BASE), REG_STAGE_WIN: 64,
                    REG_STAGE_LOCK: 0x0800 | 0x1000 << 16, REG_APPLY: 0, REG_STATUS: 0,
                    REG_TABLE_ADDR: 0, REG_FREQ: 0, REG_PHASE: 0, REG_LOCK_AVG: 32768}
    reset_values[REG_STATUS] = None
    reset_values[REG_TABLE_DATA] = table_word(0)
    for addr in list(range(0x20)) + [0x7F, 0xFF]:
        ops.append(("r", addr, reset_values.get(addr, 0)))
    writes = [(REG_CTRL, 0xFFFFFFFF, 3), (REG_OFFSET, 0x1FF, 0xFF), (REG_STAGE_LOOP, 0xFFFFFFFF, 0x0F1F1F04),
              (REG_STAGE_LOOP, 0x05030E02, 0x05030E02), (REG_STAGE_WIN, 0x1FF, 256), (REG_STAGE_WIN, 0x0F, 16),
              (REG_STAGE_WIN, 0x65, 100), (REG_STAGE_WIN, 0xFFFFFE02, 16), (REG_STAGE_LOCK, 0x12345678, 0x12345678),
              (REG_APPLY, 0, 0), (REG_TABLE_ADDR, 0x1FF, 0xFF), (REG_FREQ, 0xFFFFFFFF, 0xFFFFFF),
              (REG_FREQ, 0x00800000, 0x800000), (REG_ID, 0, xm.ID_CODE << 8 | TAPS), (REG_STATUS, 0xF, None),
              (REG_PHASE, 0x123456, 0), (REG_LOCK_AVG, 5, 32768), (0x0D, 0xFFFFFFFF, 0), (0x13, 0xFFFFFFFF, 0),
              (0xFF, 0xFFFFFFFF, 0), (REG_TAP, 0x7FFF8000, 0x7FFF8000), (REG_TAP + 1, 0x00010001, 0x00010001),
              (REG_TAP + 2, 0xFFFF1234, 0xFFFF1234 if TAPS > 2 else 0)]
    for addr, data, expect in writes:
        ops += [("w", addr, data), ("r", addr, expect)]
    ops += [("r", REG_STAGE_LOOP, 0x05030E02), ("r", REG_APPLY, 0)]

    # table read back across the wrap of the index
    ops += [("w", REG_TABLE_ADDR, 253)] + [("r", REG_TABLE_DATA, table_word(i & 255)) for i in range(253, 259)]
    ops += [("r", REG_TABLE_ADDR, 3)]
    for k in range(3):
        ops.append(("w", REG_TAP + k, 0))
    ops += [("w", REG_CTRL, 0)]

    # operating settings
    ops += settings_ops(BASE)
    ops += [("w", REG_OFFSET, 3 + 3), ("w", REG_FREQ, freq_word(freq)), ("w", REG_CTRL, 3), ("mark", "ready")]
    start = 8400
    channel = Channel(15, qam=0, freq=freq, phase=0.3, phase_noise=0.0002, noise=0.006, leak=LEAK1)
    place(stim, channel, full_pattern(start, length - 40), early=3)

    # access in traffic: table words rewritten and read, taps, frequency
    ops += [("wait", start + 800), ("w", REG_TABLE_ADDR, 60)]
    ops += [("w", REG_TABLE_DATA, table_word(i)) for i in range(60, 76)]
    ops += [("w", REG_TABLE_ADDR, 200)] + [("r", REG_TABLE_DATA, table_word(i)) for i in range(200, 206)]
    ops += [("r", REG_TAP + 1), ("w", REG_TAP + 1, 0x00200040), ("r", REG_TAP + 1), ("r", REG_PHASE),
            ("w", REG_FREQ, freq_word(1.1 * freq)), ("r", REG_FREQ), ("r", REG_PHASE), ("r", REG_STATUS)]
    ops += monitor_ops(start + 1700, STEAL_WINDOW[0] - 100, 500)

    # stolen table read at the edge of a quadrant change
    target = steal_target(feedback)
    ops += [("wait", STEAL_WINDOW[0]), ("w", REG_TABLE_ADDR, 7)]
    if target is not None:
        ops += [("aim", target - 1, ("w", REG_TABLE_DATA, table_word(7)))]
    ops += [("wait", STEAL_WINDOW[1])] + monitor_ops(STEAL_WINDOW[1], length - 200, 500)
    stim.steal = target
    return stim, ops


# the cross stream at the latest and at the earliest accepted skew
def build_skew(feedback):
    length = 12400
    stim, ops = prologue(length, offset=0, freq=freq_word(8e-5))
    channel = Channel(16, qam=0, freq=8e-5, phase=0.1, phase_noise=0.0002, noise=0.006, leak=LEAK2)
    place(stim, channel, full_pattern(TRAFFIC, 9300), early=-3)
    place(stim, channel, full_pattern(9600, length - 40), early=251)
    ops += monitor_ops(7000, 9200, 500)
    ops += [("wait", 9304), ("w", REG_OFFSET, 254), ("r", REG_OFFSET, 254)]
    ops += monitor_ops(9700, 12200, 500)
    return stim, ops


# offset changes in traffic, and the cross stream stopping
def build_offset_stop(feedback):
    length = 13000
    freq = 1e-4
    stim, ops = prologue(length, offset=10, freq=freq_word(freq))
    channel = Channel(17, qam=0, freq=freq, phase=0.25, phase_noise=0.0002, noise=0.006, leak=LEAK1,
                      frame_period=128)
    stop = (10200, 10800)
    place(stim, channel, full_pattern(TRAFFIC, length - 40), early=7,
          cross_on=lambda k, n: not stop[0] <= n - 7 < stop[1])
    ops += monitor_ops(7000, 8500, 500)
    ops += [("wait", 8600), ("w", REG_OFFSET, 200)] + monitor_ops(8700, 9400, 300)
    ops += [("wait", 9400), ("w", REG_OFFSET, 10)] + monitor_ops(9500, 10200, 300)
    ops += [("wait", 10300)] + settings_ops(Settings(0, 6, 14, 8, 48, 0x0800, 0x1000), apply=False)
    ops += [("w", REG_APPLY, 1), ("r", REG_APPLY, 1), ("wait", 10700), ("r", REG_APPLY, 1),
            ("poll", REG_APPLY, 1, 0)]
    ops += [("wait", 11200), ("w", REG_OFFSET, 10)] + monitor_ops(11400, 12800, 400)
    return stim, ops


# BIST entry in traffic, every memory port, exit and table reload
# bist_en is high on the lines of the window, so BIST is active at edges
# window[0] + 1 to window[1] + 2. Both ends are placed where a register access
# can be made, at the edge before BIST and at the last active edge. At 7,500
# ps that is lines 8600 to 8997, and at other periods the window moves by a
# few lines.
def bist_window(start=8600, length=398):
    while not reachable(start):
        start += 1
    stop = start + length
    while not reachable(stop + 2):
        stop += 1
    return start, stop


def bist_program(window):
    lines = {}
    e = window[0] + 10

    def access(sel, write, addr, data=0, men=1):
        nonlocal e
        lines[e] = (1, sel, men, int(write), int(not write), addr, data)
        e += 1
    patterns = [0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, 0x01234567, 0x89ABCDEF, 0x80000001, 0x7FFFFFFE]
    for port_a in (0, 3, 5):
        for i in range(4):
            access(port_a, True, i, patterns[i])
        for i in range(4):
            access(port_a + 1, False, i)
        for i in range(4):
            access(port_a + 1, True, 252 + i, patterns[4 + i])
        e += 2
        for i in range(4):
            access(port_a, False, 252 + i)
        e += 3
    for i in range(4):
        access(2, True, 16 + i, patterns[(i + 2) & 7] ^ (0x11111111 * i))
    for i in range(4):
        access(2, False, 16 + i)
    access(2, False, 100)
    e += 4

    # one word per port at shared addresses, then read back from every memory,
    # so that an access reaching a port it was not meant for shows
    shared = [(0, 40), (1, 41), (2, 40), (2, 41), (3, 40), (4, 41), (5, 40), (6, 41)]
    for k, (sel, addr) in enumerate(shared):
        access(sel, True, addr, 0x3C000000 + 0x01010101 * (k + 1))
    e += 2
    for sel in (1, 2, 4, 6):
        access(sel, False, 40)
        access(sel, False, 41)
    e += 4

    # the same in the reverse order of ports, so that a port written last in
    # the first round is overwritten by a stray access in this one
    for k, (sel, addr) in enumerate(reversed(shared)):
        access(sel, True, addr + 2, 0x69000000 + 0x01020304 * (k + 1))
    e += 2
    for sel in (1, 2, 4, 6):
        access(sel, False, 42)
        access(sel, False, 43)
    e += 4
    access(4, False, 77)
    e += 5
    access(5, False, 1)
    access(1, False, 2, men=0)
    access(7, False, 3)
    access(7, True, 3, 0xDEADBEEF)
    access(6, False, 0)
    e += 6
    return lines


def build_bist(feedback):
    length = 17800
    freq = 1e-4
    stim, ops = prologue(length, offset=3 + 3, freq=freq_word(freq))
    channel = Channel(18, qam=0, freq=freq, phase=0.1, phase_noise=0.0002, noise=0.006, leak=LEAK2)
    place(stim, channel, full_pattern(TRAFFIC, 8800), early=3)
    resume = 15500
    place(stim, channel, full_pattern(resume, length - 40), early=3)

    # port activity outside BIST must not reach a memory
    window = bist_window()
    first, last = window[0] + 1, window[1] + 2
    for e in range(window[0] - 12, window[0]):
        stim.bist[e] = (0, 2, 1, 1, 0, 5, 0x0BAD0BAD)
    for e in range(window[0], window[1]):
        stim.bist[e] = (1, 2, int(e < window[0] + 2), 1, 0, 6, 0x0BAD0BAD)
    for e, line in bist_program(window).items():
        stim.bist[e] = line
    for e in range(window[1], window[1] + 6):
        stim.bist[e] = (0, 2, 1, 1, 0, 7, 0x0BAD0BAD)
    ops += monitor_ops(7000, 8500, 500)

    # read a table word before BIST, then one whose access edge comes just
    # before BIST while the table is taken at the first active edge
    ops += [("wait", 8400), ("w", REG_TABLE_ADDR, 30), ("r", REG_TABLE_DATA, table_word(30)),
            ("aim", first - 1, ("r", REG_TABLE_DATA, 0)), ("r", REG_TABLE_ADDR, 32)]

    # table reads and writes during BIST, the first of them a read
    ops += [("wait", window[0] + 40), ("r", REG_STATUS), ("w", REG_TABLE_ADDR, 20),
            ("r", REG_TABLE_DATA, 0), ("w", REG_TABLE_DATA, 0x12345678), ("r", REG_TABLE_DATA, 0),
            ("w", REG_TABLE_DATA, 0x0BADF00D), ("r", REG_TABLE_ADDR, 24), ("r", REG_STATUS)]

    # read whose access edge is the last active one, so the table is taken after BIST
    ops += [("aim", last, ("r", REG_TABLE_DATA, table_word(24)))]

    # read back after BIST, before the reload, the words written during it
    ops += [("wait", window[1] + 10), ("r", REG_STATUS), ("w", REG_TABLE_ADDR, 20)]
    ops += [("r", REG_TABLE_DATA, table_word(i)) for i in range(20, 25)] + table_load_ops()
    ops += [("r", REG_STATUS), ("mark", "reloaded")] + monitor_ops(resume + 200, length - 200, 500)
    return stim, ops


# full-scale inputs in every quadrant
def build_fullscale(feedback):
    length = 10400
    rng = random.Random(19)
    stim, ops = prologue(length, settings=Settings(0, 31, 31, 8, 16, 0x0800, 0x1000),
                         freq=freq_word(1 / 48.0), ctrl=0)
    corners = [(-2048, -2048), (-2048, 2047), (2047, -2048), (2047, 2047), (-2048, 0), (0, -2048),
               (2047, 0), (0, 2047)]
    extremes = [-2048, -2047, 2047, 2046, 0, -1]
    frame = 0
    for n in range(TRAFFIC, length - 40):
        if n < 7400:
            main = corners[(n // 3) % 8]
        else:
            main = (rng.choice(extremes), rng.choice(extremes))
        stim.main[n] = (1, main[0], main[1])
        stim.cross[n] = (1, int(frame % 64 == 0), rng.choice((-2048, 2047)), rng.choice((-2048, 2047)))
        frame += 1
    ops += [("wait", 7900), ("w", REG_TAP, 0x80007FFF), ("w", REG_TAP + 1, 0x7FFF8000),
            ("w", REG_TAP + 2, 0x80008000), ("w", REG_CTRL, 1)] + monitor_ops(8200, 8900, 350)
    ops += [("wait", 9000)] + settings_ops(Settings(2, 31, 31, 0, 256, 0x0800, 0x1000), apply=False)
    ops += [("w", REG_APPLY, 1), ("w", REG_CTRL, 3)] + monitor_ops(9200, 10200, 250)
    return stim, ops


# staged change over several writes, and APPLY while a set travels
def build_staged(feedback):
    length = 12600
    freq = 1e-4
    stim, ops = prologue(length, offset=3 + 2, freq=freq_word(freq))
    channel = Channel(20, qam=0, freq=freq, phase=-0.2, phase_noise=0.0002, noise=0.006, leak=LEAK1,
                      frame_period=64)
    place(stim, channel, full_pattern(TRAFFIC, length - 40), early=2)
    first = Settings(0, 5, 13, 7, 32, 0x0600, 0x0C00)
    second = Settings(0, 6, 14, 8, 32, 0x0000, 0x0000)
    ops += monitor_ops(7000, 7600, 300)
    ops += [("wait", 7600), ("mark", "staging"), ("w", REG_STAGE_LOOP, stage_loop_word(first)), ("r", REG_APPLY, 0),
            ("wait", 7700), ("w", REG_STAGE_WIN, first.window), ("r", REG_STATUS),
            ("wait", 7800), ("w", REG_STAGE_LOCK, first.lock_on | first.lock_off << 16),
            ("r", REG_STAGE_LOOP, stage_loop_word(first)), ("r", REG_STAGE_WIN, 32), ("r", REG_APPLY, 0),
            ("wait", 7900), ("mark", "apply"), ("w", REG_APPLY, 1), ("poll", REG_STATUS, 4, 4),
            ("w", REG_STAGE_LOCK, 0), ("w", REG_STAGE_LOOP, stage_loop_word(second)), ("w", REG_APPLY, 1),
            ("r", REG_APPLY, 1), ("r", REG_STAGE_LOCK, 0), ("poll", REG_APPLY, 1, 0), ("r", REG_STATUS)]
    ops += monitor_ops(8600, 9400, 400)
    ops += [("wait", 9400)] + settings_ops(BASE) + monitor_ops(9800, 10800, 500)
    ops += [("wait", 10900), ("w", REG_CTRL, 2)] + settings_ops(Settings(0, 6, 14, 8, 64, 0x0700, 0x0E00))
    ops += [("w", REG_CTRL, 3)] + monitor_ops(11400, 12400, 500)
    return stim, ops


# window sums that meet the late direction decisions of the CORDIC
CORDIC_WINDOW = 256
CORDIC_TARGETS = 4
CORDIC_START = 600
CORDIC_LOOP_OFF = Settings(0, 31, 31, 8, CORDIC_WINDOW, 0x0800, 0x1000)
CORDIC_SYMBOLS = [(2016, 2016), (2016, -2016), (-2016, 2016), (-2016, -2016), (2047, 0), (0, 2047), (-2048, 0),
                  (0, -2048)]


def phasor(r, qam=0):
    rr, ri = r
    dr, di = xm.decide(rr, qam), xm.decide(ri, qam)
    return (xm.sat(xm.rnd(rr * dr + ri * di, 16), 8), xm.sat(xm.rnd(ri * dr - rr * di, 16), 8))


# CORDIC of the model, with the Vx update of one iteration always subtracting
def cordic_forced(vx, vy, ux, uy, forced):
    if vx < 0:
        vx, vy, ux, uy = -vx, -vy, -ux, -uy
    for i in range(12):
        if vy >= 0:
            vx_next = vx - xm.rnd(vy, i) if i == forced else vx + xm.rnd(vy, i)
            vx, vy = vx_next, vy - xm.rnd(vx, i)
            ux, uy = ux + xm.rnd(uy, i), uy - xm.rnd(ux, i)
        else:
            vx, vy = vx - xm.rnd(vy, i), vy + xm.rnd(vx, i)
            ux, uy = ux - xm.rnd(uy, i), uy + xm.rnd(ux, i)
    return ux, uy


def derotated(cordic, vector, r):
    ux, uy = cordic(vector[0], vector[1], 4 * r[0], 4 * r[1])
    return xm.sat(xm.rnd(ux * 19898, 17), 12), xm.sat(xm.rnd(uy * 19898, 17), 12)


# Split a phasor sum over QPSK symbols, each (32 (I - Q), 32 (I + Q)) with |Q| <= I and I + |Q| <= 63
def split_sum(total, count):
    magnitude = abs(total[1])
    sign = 1 if total[1] >= 0 else -1
    symbols = []
    for k in range(count):
        i = total[0] // count + (1 if k < total[0] % count else 0)
        q = sign * (magnitude // count + (1 if k < magnitude % count else 0))
        if abs(q) > i or i + abs(q) > 63:
            return None
        symbols.append((32 * (i - q), 32 * (i + q)))
    return symbols


# Find window sums and centre symbols whose output depends on the Vx update of iteration 7
@functools.lru_cache(maxsize=None)
def cordic_targets(count, seed=7):
    rng = random.Random(seed)
    width = CORDIC_WINDOW
    top = 63 * (width - 1)
    found = []
    while len(found) < count:
        total = rng.randint(6000, top - 200)
        vector = (total, rng.randint(-min(total, top - total), min(total, top - total)))
        for r in CORDIC_SYMBOLS:
            reference = derotated(xm.cordic, vector, r)
            check(reference == derotated(lambda *v: cordic_forced(*v, None), vector, r), "CORDIC copy differs")
            if reference == derotated(lambda *v: cordic_forced(*v, 7), vector, r):
                continue
            centre = phasor(r)
            rest = split_sum((vector[0] - centre[0], vector[1] - centre[1]), width - 1)
            if rest is None:
                continue
            check(tuple(map(sum, zip(centre, *map(phasor, rest)))) == vector, "split of %r" % (vector,))
            found.append((vector, r, rest))
            break
    return found


# The loop gains of 2^-31 hold the NCO at phase 0 with the canceller off, so r equals the main
# input and only table word 0 is read. Each target window is full of designed symbols, the rest is zero.
def build_cordic(feedback):
    width = CORDIC_WINDOW
    targets = cordic_targets(CORDIC_TARGETS)
    spacing = width + 16
    length = CORDIC_START + spacing * len(targets) + 200
    stim = Stimulus(length)
    stim.reset(0, 8)
    ops = [("wait", 16), ("w", REG_TABLE_DATA, table_word(0))] + settings_ops(CORDIC_LOOP_OFF)
    ops += [("r", REG_CTRL, 0), ("mark", "ready")]
    for n in range(CORDIC_START, CORDIC_START + spacing * len(targets) + 16):
        stim.main[n] = (1, 0, 0)
    stim.cordic = []
    for j, (vector, r, rest) in enumerate(targets):
        centre = CORDIC_START + width // 2 + 8 + spacing * j
        others = [n for n in range(centre - width // 2, centre + width // 2) if n != centre]
        for n, symbol in zip(others, rest):
            stim.main[n] = (1, symbol[0], symbol[1])
        stim.main[centre] = (1, r[0], r[1])
        stim.cordic.append((centre, vector, r))

    # read back that the loop stayed at phase 0
    ops += [("wait", length - 100), ("r", REG_PHASE, 0), ("r", REG_FREQ, 0)]
    return stim, ops


def check(condition, text):
    if not condition:
        raise RuntimeError(text)


def access_edges(model, write, addr, data=None):
    return [a[0] for a in model.accesses if a[1] == write and a[2] == addr and (data is None or a[3] == data)]


def reads(driver, addr):
    return [(rdata, edge) for op, rdata, edge in driver.results if op[0] in ("r", "poll") and op[1] == addr]


def check_workload(stim, driver, result):
    model, rows, clk_out, reg_in, reg_out = result
    check(len(model.marks) == 2 and model.marks[1][2].qam == 1, "16-QAM set not applied")
    first = next(e for e in range(stim.tag + 1, stim.length) if clk_out[e][0])
    check(first == stim.tag + 160, "tagged symbol leaves at %d" % first)
    start, length = stim.window
    check(all(clk_out[e][0] for e in range(start, start + length)), "gap in the throughput window")
    locked = sum(clk_out[e][1] for e in range(start, start + length))
    check(locked > 0.9 * length, "lock held for %d of %d outputs" % (locked, length))
    return "tag %d, window %d+%d, locked %d" % (stim.tag, start, length, locked)


def check_qam_window(stim, driver, result):
    model = result[0]
    orders = [mark[2].qam for mark in model.marks]
    windows = sorted(set(mark[2].window for mark in model.marks))
    check(orders == [0, 0, 1, 2, 3, 4], "orders applied %r" % orders)
    check({16, 100, 256} <= set(windows), "windows applied %r" % windows)
    check(all(stim.main[slot] for slot, _, _ in model.marks[1:]), "a marked slot is a bubble")
    return "orders %r at slots %r" % (orders, [mark[0] for mark in model.marks])


def check_resets(stim, driver, result):
    model = result[0]
    after = [a[0] for a in model.accesses if a[0] > MAIN_RESET[1]]
    check(MAIN_RESET[1] + 4 <= after[0] <= MAIN_RESET[1] + 7, "first access after reset at %d" % after[0])
    quiet = [a[0] for a in model.accesses if MAIN_RESET[0] - 60 <= a[0] <= MAIN_RESET[1]]
    check(not quiet, "register access near the main reset at %r" % quiet)
    reg_reset = [m for m, line in enumerate(result[3]) if not line[0] and m > 100][0]
    edge = first_clk_edge_after(reg_rise_time(reg_reset))
    quiet = [a[0] for a in model.accesses if edge - 60 <= a[0] <= edge]
    check(not quiet, "register access near the register reset at %r" % quiet)
    flight = access_edges(model, 1, REG_CTRL, 3)
    in_flight = in_flight_edge()
    check(in_flight + 9 in flight and in_flight not in [a[0] for a in model.accesses],
          "write in flight not performed at %d" % (in_flight + 9))
    return "access %d after main reset released at %d; write in flight performed at %d" % (
        after[0], MAIN_RESET[1], in_flight + 9)


def tap_value(word):
    return xm.sext(word, 16) / 16384.0 + 1j * xm.sext(word >> 16, 16) / 16384.0


def last_tap(driver, k, start=0, stop=None):
    words = [r for r, e in reads(driver, REG_TAP + k) if e >= start and (stop is None or e < stop)]
    return tap_value(words[-1])


def check_bubbles(stim, driver, result, stop=None):
    taps = [last_tap(driver, k, stop=stop) for k in range(2)]
    check(abs(taps[0] + LEAK2[0]) < 0.02 and abs(taps[1] + LEAK2[1]) < 0.02, "taps %r" % taps)
    return "taps %.3f%+.3fj %.3f%+.3fj" % (taps[0].real, taps[0].imag, taps[1].real, taps[1].imag)


# decision error power of the last QPSK outputs, in dB against the symbol power (2.0)
def error_power(outputs):
    total = 0
    for o in outputs:
        yr, yi = xm.sext(o[2], 12), xm.sext(o[3], 12)
        total += (yr - xm.decide(yr, 0)) ** 2 + (yi - xm.decide(yi, 0)) ** 2
    return 10 * math.log10(total / len(outputs) / 1024.0 ** 2 / 2.0)


# Each tap that the model has must settle within the tolerance of its leakage
# term. The third term stands well clear of the tolerance, so a third tap left
# near zero fails, and with three taps the error must lie 10 dB below it.
def check_leak3(driver, clk_out):
    taps = [last_tap(driver, k, start=LEAK3_TRAFFIC) for k in range(min(TAPS, len(LEAK3)))]
    text = " ".join("%.3f%+.3fj" % (tap.real, tap.imag) for tap in taps)
    off = [k for k, tap in enumerate(taps) if abs(tap + LEAK3[k]) >= LEAK3_TOLERANCE]
    check(not off, "taps %s miss the leakage %r at %r" % (text, LEAK3, off))
    check(abs(LEAK3[-1]) > 2 * LEAK3_TOLERANCE, "third leakage term within twice the tolerance of zero")
    edges = [e for e in range(LEAK3_TRAFFIC, len(clk_out)) if clk_out[e][0]][-LEAK3_TAIL:]
    check(len(edges) == LEAK3_TAIL and edges[0] > LEAK3_TRAFFIC + 1000, "too few outputs after convergence")
    power = error_power([clk_out[e] for e in edges])
    third = 10 * math.log10(abs(LEAK3[2]) ** 2)
    check(TAPS < len(LEAK3) or power < third - 10, "error power %.1f dB, third term %.1f dB" % (power, third))
    text += "; error power %.1f dB over edges %d to %d" % (power, edges[0], edges[-1])
    uncancelled = sum(abs(h) ** 2 for h in LEAK3[TAPS:])
    if uncancelled:
        text += ", leakage without a tap %.1f dB" % (10 * math.log10(uncancelled))
    return "taps " + text


def check_bubbles_leak3(stim, driver, result):
    first = check_bubbles(stim, driver, result, stop=LEAK3_RESET[0])
    return first + "; after the reset " + check_leak3(driver, result[2])


def check_registers(stim, driver, result):
    model = result[0]
    t = stim.steal
    check(t is not None and model.nco_trace[t][1], "no stolen table read at a quadrant change")
    before, now = model.nco_trace[t - 1][0], model.nco_trace[t][0]
    check(before >> 8 != now >> 8 and stim.main[t - 9], "steal at %d is not at a quadrant change" % t)
    return "table read stolen at edge %d, address %d to %d" % (t, before, now)


def check_skew(stim, driver, result):
    model = result[0]
    # the cross stream runs 251 symbols ahead and stops that much earlier, so
    # the last main symbols count as missing their cross symbol
    for lo, hi in ((6700, 9300), (9600, stim.length - 40 - 251)):
        slots = [n for n in range(lo, hi) if stim.main[n]]
        valid = sum(model.align_trace.get(n, False) for n in slots)
        check(valid >= len(slots) - 10, "only %d of %d aligned in %d..%d" % (valid, len(slots), lo, hi))
    return "aligned at offset 0 and 254"


def check_offset_stop(stim, driver, result):
    model = result[0]
    edge = access_edges(model, 1, REG_OFFSET, 200)[0]
    trace = model.align_trace
    check(not any(trace.get(n) for n in range(edge - 5, edge + 197)), "cross valid during the fill")
    check(trace.get(edge + 197) and trace.get(edge - 6), "fill does not end at offset - 3")
    check(model.marks[1][0] > 10800, "armed set attached during the stop")
    stale = sum(bool(trace.get(n)) for n in range(10208, 10807))
    check(stale == 0, "%d main symbols paired while the cross stream stopped" % stale)
    check(trace.get(10807) and trace.get(10200), "pairing does not resume around the stop: %r" % [(n, trace.get(n)) for n in list(range(10195, 10210)) + list(range(10798, 10815))])
    return "offset 200 written at %d, first aligned slot %d; set attached at slot %d" % (
        edge, edge + 197, model.marks[1][0])


def check_bist(stim, driver, result):
    model, rows, clk_out, reg_in, reg_out = result
    ports = set((sel, bool(wen)) for _, sel, wen, ren, _ in model.bist_log if sel < 7)
    check(ports == set((sel, write) for sel in range(7) for write in (False, True)), "ports %r" % sorted(ports))
    masked = sum(1 for o in clk_out if not o[5])
    window = bist_window()
    first, last = window[0] + 1, window[1] + 2
    status = [r for r, e in reads(driver, REG_STATUS) if window[0] < e < window[1]]
    check(status and all(r & 8 for r in status), "BIST not seen in STATUS")
    edges = access_edges(model, 0, REG_TABLE_DATA)
    check(first - 1 in edges and last in edges, "table reads at the BIST edges missing")
    during = [e for e in edges if first <= e + 1 <= last]
    return "%d accesses on all seven ports, %d cycles of bist_dout masked; %d table reads taken during BIST (edges %s)" % (
        len(model.bist_log), masked, len(during), ", ".join(str(e + 1) for e in during))


def check_fullscale(stim, driver, result):
    model = result[0]
    seen = set()
    for n in range(TRAFFIC, 7800):
        entry = model.nco_trace[n + 9]
        if entry and not entry[1] and stim.main[n]:
            quadrant = entry[0] >> 8
            seen.add((quadrant, stim.main[n][1], stim.main[n][2]))
    corners = [(q, -2048, -2048) in seen for q in range(4)]
    check(all(corners), "corner -2-2j seen in quadrants %r" % corners)
    # Count a saturated half of any tap in its last three reads. Which read
    # meets a saturated value moves with the clk period.
    saturated = [r for k in range(TAPS) for r, _ in reads(driver, REG_TAP + k)[-3:]
                 if {r & 0xFFFF, r >> 16} & {0x7FFF, 0x8000}]
    check(saturated, "tap accumulators did not saturate")
    return "-2-2j rotated in all four quadrants, taps saturated"


def check_staged(stim, driver, result):
    model = result[0]
    staging, apply = driver.marks["staging"], driver.marks["apply"]
    check(all(not staging <= mark[1] <= apply for mark in model.marks), "set applied before APPLY")
    markers = [c + 2 + 6 for c in range(stim.length) if stim.cross[c] and stim.cross[c][1]]
    between = [e for e in markers if staging < e < apply]
    check(len(between) >= 3, "only %d frame markers between the staged writes" % len(between))
    first, second = model.marks[1], model.marks[2]
    check(second[1] > first[0] + 160 and second[2].lock_on == 0, "second set did not wait for the first")
    return "%d markers between staged writes; sets at slots %d and %d" % (len(between), first[0], second[0])


# Run the case again with another CORDIC in the model, and record what the CORDIC is given
def rerun_with_cordic(stim, ops, cordic):
    model = XpicModel()
    given = {}

    def recorded(vx, vy, ux, uy):
        given[model.t - 1 - 150] = ((vx, vy), (ux // 4, uy // 4))
        return cordic(vx, vy, ux, uy)
    original = xm.cordic
    xm.cordic = recorded
    try:
        result = simulate(stim, Driver(ops, seed_of("cordic")), model)
    finally:
        xm.cordic = original
    return result[2], given


def check_cordic(stim, driver, result):
    clk_out = result[2]
    same, given = rerun_with_cordic(stim, driver.ops, xm.cordic)
    check(same == clk_out, "the model is not repeatable")
    forced, _ = rerun_with_cordic(stim, driver.ops, lambda *v: cordic_forced(*v, 7))
    for centre, vector, r in stim.cordic:
        check(given.get(centre) == (vector, r), "slot %d gets %r, not %r" % (centre, given.get(centre), (vector, r)))
        check(clk_out[centre + 160] != forced[centre + 160], "slot %d leaves alike with the forced update" % centre)
    differ = [e for e in range(len(clk_out)) if clk_out[e][:4] != forced[e][:4]]
    return "window sums %s; %d outputs differ with the Vx update of iteration 7 forced to subtract" % (
        ", ".join("%d%+dj at slot %d" % (v[0], v[1], c) for c, v, _ in stim.cordic), len(differ))


CASES = [
    ("workload", build_workload, check_workload, "sustained traffic, every unit active; throughput and latency figures"),
    ("qam_window", build_qam_window, check_qam_window, "QAM orders 4 to 1024 and windows 16, 100, 256 switched at frame markers"),
    ("resets", build_resets, check_resets, "main and register resets in traffic, accesses right after, a write in flight"),
    ("bubbles", build_bubbles, check_bubbles, "V V V B bubble pattern with two-tap leakage (DR-2)"),
    ("registers", build_registers, check_registers, "register fields, tap and table access, stolen read at a quadrant change (DR-6)"),
    ("skew", build_skew, check_skew, "cross stream 3 slots late at offset 0, then 251 early at offset 254 (DR-1)"),
    ("offset_stop", build_offset_stop, check_offset_stop, "offset changes in traffic (DR-4) and the cross stream stopping"),
    ("bist", build_bist, check_bist, "BIST entry in traffic, every memory port, table access around and during BIST, exit and reload (DR-8)"),
    ("fullscale", build_fullscale, check_fullscale, "full-scale inputs in every quadrant, saturating taps (DR-9)"),
    ("staged", build_staged, check_staged, "staged change over several writes, APPLY while a set travels (DR-7)"),
    ("cordic", build_cordic, check_cordic, "window sums at the edge of the CORDIC's late direction decisions"),
]


# Runs that take a second part at three taps and more
EXTENDED = {"bubbles": (build_bubbles_leak3, check_bubbles_leak3, LEAK3_SUMMARY)}


class Feedback:
    def __init__(self, model, stim, driver):
        self.marks = list(model.marks)
        self.nco = model.nco_trace
        self.main_valid = [bool(m and m[0]) for m in stim.main]
        self.driver_marks = dict(driver.marks)


def seed_of(name):
    return sum(ord(c) * (i + 1) for i, c in enumerate(name))


# run a case until its stimulus no longer depends on a previous pass
def generate(name, build):
    feedback = None
    previous = None
    for attempt in range(4):
        stim, ops = build(feedback)
        driver = Driver(ops, seed_of(name))
        model = XpicModel(trace=True)
        result = simulate(stim, driver, model)
        if driver.pos < len(driver.ops) or driver.state != "idle":
            raise RuntimeError("%s: register script stopped at %r" % (name, driver.ops[min(driver.pos, len(driver.ops) - 1)]))
        new = Feedback(model, stim, driver)
        if previous is not None and new.marks == feedback.marks and stim.steal == previous.steal:
            return stim, driver, result
        previous = stim
        feedback = new
    raise RuntimeError("%s: stimulus did not settle" % name)


def hexline(fields):
    return "_".join("%0*x" % (width, value & ((1 << (4 * width)) - 1)) for width, value in fields)


def write_case(folder, name, summary, stim, driver, result):
    model, rows, clk_out, reg_in, reg_out = result
    n_clk, n_reg = len(rows), len(reg_in)
    period = "" if CLK_PS == DEFAULT_CLK_PS else "// Period of clk %d ps (--clk-ps %d)\n" % (CLK_PS, CLK_PS)
    if TAPS != xm.TAPS:
        period += "// Model with %d taps (--taps %d)\n" % (TAPS, TAPS)
    if n_clk > CLK_LINES_MAX or n_reg > REG_LINES_MAX:
        raise RuntimeError("%s: too many lines" % name)
    os.makedirs(folder, exist_ok=True)
    header = "// Generated by %s from the xpic_cru reference model (model/xpic_model.py). Do not edit.\n" % GENERATOR
    header += "// Run %s: %s\n" % (name, summary)
    with open(os.path.join(folder, "clk.hex"), "w") as f:
        f.write(header)
        f.write(period)
        f.write("// rst_n main_valid main_i main_q cross_valid cross_frame cross_i cross_q bist_en bist_sel"
                " men.wen.ren bist_addr bist_din | out_valid out_lock out_i out_q bist_dout mask\n")
        for e in range(n_clk):
            r = rows[e]
            o = clk_out[e]
            mask = 0
            if e < RESET_MASK_CLK:
                mask = 3
            elif not o[5]:
                mask = 2
            f.write(hexline([(1, r[0]), (1, r[1]), (3, r[2]), (3, r[3]), (1, r[4]), (1, r[5]), (3, r[6]),
                             (3, r[7]), (1, r[8]), (1, r[9]), (1, r[10] << 2 | r[11] << 1 | r[12]),
                             (2, r[13]), (8, r[14]), (1, o[0]), (1, o[1]), (3, o[2]), (3, o[3]),
                             (8, o[4]), (1, mask)]) + "\n")
    with open(os.path.join(folder, "reg.hex"), "w") as f:
        f.write(header)
        f.write(period)
        f.write("// reg_rst_n reg_req reg_write reg_addr reg_wdata | reg_ack reg_rdata mask\n")
        for m in range(n_reg):
            r = reg_in[m]
            o = reg_out[m]
            mask = 1 if m < RESET_MASK_REG else 0
            f.write(hexline([(1, r[0]), (1, r[1]), (1, r[2]), (2, r[3]), (8, r[4]), (1, o[0]), (8, o[1]),
                             (1, mask)]) + "\n")
    with open(os.path.join(folder, "info.hex"), "w") as f:
        f.write(header)
        f.write(period)
        f.write("// clk lines, reg lines, clk period ps, tagged edge, throughput window start, length\n")
        for value in (n_clk, n_reg, CLK_PS, stim.tag, stim.window[0], stim.window[1]):
            f.write("%08x\n" % value)


def describe(name, stim, driver, result):
    model, rows, clk_out, reg_in, reg_out = result
    valid = sum(o[0] for o in clk_out)
    locked = sum(o[1] for o in clk_out)
    accesses = len(model.accesses)
    tail = [o for o in clk_out[-3000:] if o[0]]
    power = None
    if tail:
        total = 0
        for o in tail:
            yr, yi = xm.sext(o[2], 12), xm.sext(o[3], 12)
            qam = model.current.qam
            total += (yr - xm.decide(yr, qam)) ** 2 + (yi - xm.decide(yi, qam)) ** 2
        power = 10 * math.log10(total / len(tail) / 1024.0 ** 2 + 1e-12)
    text = "%-12s clk %5d reg %5d accesses %4d outputs %5d locked %5d marks %d" % (
        name, len(rows), len(reg_in), accesses, valid, locked, len(model.marks))
    if power is not None:
        text += " tail error %.1f dB" % power
    return text


def main():
    parser = argparse.ArgumentParser(description="Generate the xpic_cru testbench vectors.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--clk-ps", type=int, default=DEFAULT_CLK_PS, help="clk period of the runs in ps")
    parser.add_argument("--taps", type=int, default=xm.TAPS, help="canceller taps of the model")
    parser.add_argument("--three-symbol-leakage", action="store_true",
                        help="extend the bubbles run at fewer than three taps too")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    set_clock_period(args.clk_ps)
    set_taps(args.taps)
    for name, build, verify, summary in CASES:
        if args.names and name not in args.names:
            continue
        if name in EXTENDED and (TAPS >= 3 or args.three_symbol_leakage):
            build, verify, part = EXTENDED[name]
            summary += part
        start = time.time()
        stim, driver, result = generate(name, build)
        detail = verify(stim, driver, result)
        write_case(os.path.join(args.out, name), name, summary, stim, driver, result)
        print(describe(name, stim, driver, result) + " (%.1f s)" % (time.time() - start), flush=True)
        print("  " + detail, flush=True)


if __name__ == "__main__":
    main()
