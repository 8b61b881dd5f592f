#!/usr/bin/env python3
# xpic_cru model self-test

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as g
import xpic_model as xm
from xpic_model import Settings, XpicModel

LOCK_ALWAYS = Settings(0, 6, 14, 8, 64, 0xFFFF, 0xFFFF)


def simulate(stim, ops, **options):
    driver = g.Driver(ops)
    model = XpicModel(trace=True, **options)
    model, rows, clk_out, reg_in, reg_out = g.simulate(stim, driver, model)
    return model, clk_out, driver


def error_db(clk_out, start, stop, qam=0):
    total = 0
    count = 0
    for out in clk_out[start:stop]:
        if out[0]:
            yr, yi = xm.sext(out[2], 12), xm.sext(out[3], 12)
            total += (yr - xm.decide(yr, qam)) ** 2 + (yi - xm.decide(yi, qam)) ** 2
            count += 1
    return 10.0 * math.log10(total / count / 1024.0 ** 2 + 1e-12)


# carrier loop pulls in a frequency offset from a zero preset
def test_carrier_lock(broken):
    offset = 2e-4
    settings = Settings(0, 31, 31, 8, 64, 0x0800, 0x1000) if broken else g.BASE
    length = 14000
    stim, ops = g.prologue(length, settings=settings, freq=0, ctrl=0)
    channel = g.Channel(31, freq=offset, phase=0.4, phase_noise=0.0003, noise=0.01)
    g.place(stim, channel, g.full_pattern(g.TRAFFIC, length - 40))
    ops += [("wait", length - 300), ("r", xm.REG_FREQ)]
    model, clk_out, driver = simulate(stim, ops)
    freq = xm.sext(driver.results[-1][1], 24) / float(1 << 24)
    error = error_db(clk_out, length - 2000, length)
    locked = sum(out[1] for out in clk_out[length - 2000:]) / 2000.0
    ok = abs(freq - offset) < 0.05 * offset and error < -25.0 and locked > 0.95
    return ok, "offset %.3g cycles/symbol, FREQ %.3g, output error %.1f dB, locked %.0f%%" % (
        offset, freq, error, 100 * locked)


# canceller removes two-tap leakage: error power with the canceller off and on
def test_canceller(broken):
    length = 13000
    results = []
    for ctrl in (0, 3):
        stim, ops = g.prologue(length, offset=3 + 4, freq=g.freq_word(1e-4), ctrl=ctrl)
        channel = g.Channel(32, freq=1e-4, phase=0.2, phase_noise=0.0002, noise=0.003, leak=g.LEAK2)
        g.place(stim, channel, g.full_pattern(g.TRAFFIC, length - 40), early=4)
        model, clk_out, driver = simulate(stim, ops, lms_sign=1 if broken else -1)
        results.append(error_db(clk_out, length - 3000, length))
    suppression = results[0] - results[1]
    return suppression >= 15.0, "leakage %.1f dB, error %.1f dB off, %.1f dB on, suppression %.1f dB" % (
        20 * math.log10(abs(g.LEAK2[0]) + abs(g.LEAK2[1])), results[0], results[1], suppression)


# a lone symbol and the first symbol after a gap leave 160 edges after capture
def test_latency(broken):
    expected = 161 if broken else 160
    length = 8200
    stim, ops = g.prologue(length, ctrl=3)
    channel = g.Channel(33, noise=0.01)
    g.place(stim, channel, [6700])
    g.place(stim, channel, g.full_pattern(7000, 7400))
    g.place(stim, channel, g.full_pattern(7700, 7800))
    model, clk_out, driver = simulate(stim, ops)
    seen = []
    for tag in (6700, 7000, 7700):
        seen.append(next(e for e in range(tag + 1, length) if clk_out[e][0]) - tag)
    return all(latency == expected for latency in seen), "latencies %r, expected %d" % (seen, expected)


# fill counters after an offset write, a main reset, BIST and a new window
def test_fill_counters(broken):
    slack = 1 if broken else 0
    length = 12000
    window = LOCK_ALWAYS.window
    stim, ops = g.prologue(length, settings=LOCK_ALWAYS, offset=3, ctrl=3)
    channel = g.Channel(34, noise=0.005, leak=g.LEAK1)
    g.place(stim, channel, g.full_pattern(g.TRAFFIC, length - 40))
    ops += [("wait", 7000), ("w", xm.REG_OFFSET, 200)]
    stim.reset(8000, 8005)
    ops += [("wait", 8100)] + g.settings_ops(LOCK_ALWAYS) + [("w", xm.REG_OFFSET, 40), ("w", xm.REG_CTRL, 3)]
    for e in range(9000, 9040):
        stim.bist[e] = (1, 0, 0, 0, 0, 0, 0)
    ops += [("wait", 10000)] + g.settings_ops(Settings(0, 6, 14, 8, 32, 0xFFFF, 0xFFFF), apply=False)
    ops += [("w", xm.REG_APPLY, 1)]
    model, clk_out, driver = simulate(stim, ops)
    aligned = model.align_trace
    available = model.available_trace
    problems = []

    # alignment fill after the offset write
    write = [a[0] for a in model.accesses if a[1] and a[2] == xm.REG_OFFSET and a[3] == 200][0]
    first = next(n for n in range(write - 5, write + 400) if aligned.get(n))
    if first != write + 197 - slack:
        problems.append("offset 200 at %d: first aligned slot %d" % (write, first))

    # main reset released at 8005 acts from 8007 with offset 3, BIST ends at 9043 with offset 40
    for restart, offset, name in ((8007, 3, "main reset"), (9043, 40, "BIST")):
        first = next(n for n in range(restart, restart + 400) if available.get(n))
        if first != restart + window // 2 - slack:
            problems.append("%s at %d: first available slot %d" % (name, restart, first))
        first = next(n for n in range(restart - 5, restart + 400) if aligned.get(n))
        if first != restart + offset - 3 - slack:
            problems.append("%s at %d: first aligned slot %d" % (name, restart, first))
    lock = [e - 160 for e in range(9043 + 160, 9043 + 400) if clk_out[e][1]]
    if lock[0] != 9043 + window // 2 - slack:
        problems.append("out_lock after BIST first set for slot %d" % lock[0])

    # held sum bridges the window change
    mark = model.marks[-1][0]
    if model.marks[-1][2].window != 32 or not all(available.get(n) for n in range(mark - 100, mark + 300)):
        problems.append("window change at slot %d left slots unavailable" % mark)
    return not problems, "; ".join(problems) or "alignment from offset - 3 slots, window from W/2 slots, held sum bridges"


# rounding and slicer examples of the specification
def test_rounding(broken):
    cases = [((-3, 1), -2), ((-1, 1), -1), ((1, 1), 1), ((-5, 2), -1), ((5, 0), 5)]
    if broken:
        cases[0] = ((-3, 1), -1)
    wrong = [(args, xm.rnd(*args)) for args, expected in cases if xm.rnd(*args) != expected]
    outer = [xm.decide(2047, 4), xm.decide(-2048, 4), xm.decide(2047, 0), xm.decide(-1, 0)]
    if outer != [1984, -1984, 1024, -1024]:
        wrong.append(("decisions", outer))
    return not wrong, "mismatches %r" % wrong if wrong else "RND and slicer limits as specified"


# CORDIC derotation against floating point, random sums of at least 4096
def test_cordic(broken):
    import cmath
    import random
    rng = random.Random(35)
    worst = 0.0
    for _ in range(2000):
        vector = complex(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        symbol = complex(rng.randint(-1500, 1500), rng.randint(-1500, 1500))
        ux, uy = xm.cordic(int(vector.real), int(vector.imag), 4 * int(symbol.real), 4 * int(symbol.imag))
        y = complex(xm.sat(xm.rnd(ux * 19898, 17), 12), xm.sat(xm.rnd(uy * 19898, 17), 12))
        if abs(vector) < 4096:
            continue
        angle = cmath.phase(vector) * (-1 if broken else 1)
        ideal = symbol * cmath.exp(-1j * angle)
        ideal = complex(min(max(ideal.real, -2048), 2047), min(max(ideal.imag, -2048), 2047))
        worst = max(worst, abs(y - ideal))
    fallback = xm.cordic(32767, 0, 4096, 0)
    drift = abs(math.degrees(math.atan2(fallback[1], fallback[0])))
    return worst < 3.0 and drift < 0.03, "worst error %.2f LSB, fallback vector rotates %.4f degrees" % (worst, drift)


# one register write follows the handshake sequence of the interface description
def test_handshake(broken):
    stim = g.Stimulus(400)
    stim.reset(0, 8)
    model = XpicModel()
    driver = g.Driver([("wait", 40), ("w", xm.REG_CTRL, 3), ("r", xm.REG_CTRL)])
    model, rows, clk_out, reg_in, reg_out = g.simulate(stim, driver, model)
    capture = next(m for m, line in enumerate(reg_in) if line[1])
    first = g.first_clk_edge_after(g.reg_rise_time(capture))
    access = model.accesses[0][0]
    raise_edge = next(m for m, out in enumerate(reg_out) if out[0])
    f_edge = next(m for m in range(len(reg_out)) if g.reg_rise_time(m) > g.clk_rise_time(access + 2))
    expected = (first + (3 if broken else 2), f_edge + 2)
    ok = (access, raise_edge) == expected and driver.results[-1][1] == 3
    return ok, "request captured at reg edge %d, access at clk edge %d, reg_ack at reg edge %d, expected %r" % (
        capture, access, raise_edge, expected)


TESTS = [test_carrier_lock, test_canceller, test_latency, test_fill_counters, test_rounding, test_cordic,
         test_handshake]


def main():
    broken = "--broken" in sys.argv
    passed = failed = 0
    for test in TESTS:
        ok, detail = test(broken)
        print("%s %s: %s" % ("PASS" if ok else "FAIL", test.__name__, detail), flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
    if broken:
        print("%d broken inputs, %d caught" % (len(TESTS), failed))
        return 0 if failed == len(TESTS) else 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
