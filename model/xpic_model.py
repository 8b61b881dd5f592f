# xpic_cru reference model

import math
from collections import namedtuple

Settings = namedtuple("Settings", "qam kp ki mu window lock_on lock_off")
RESET_SETTINGS = Settings(0, 6, 14, 8, 64, 0x0800, 0x1000)

ID_CODE = 0x584301

# taps of the built design, the RTL's default
TAPS = 2

REG_ID = 0x00
REG_CTRL = 0x01
REG_OFFSET = 0x02
REG_STAGE_LOOP = 0x03
REG_STAGE_WIN = 0x04
REG_STAGE_LOCK = 0x05
REG_APPLY = 0x06
REG_STATUS = 0x07
REG_TABLE_ADDR = 0x08
REG_TABLE_DATA = 0x09
REG_FREQ = 0x0A
REG_PHASE = 0x0B
REG_LOCK_AVG = 0x0C
REG_TAP = 0x10

PIPE_DEPTH = 160
SUM_EDGE = 149
MASK24 = (1 << 24) - 1

BIST_MEMORY = ("align", "align", "table", "history", "history", "symbol", "symbol", None)


def rnd(x, shift):
    if shift <= 0:
        return x
    return (x + (1 << (shift - 1)) - (x < 0)) >> shift


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    if x > top:
        return top
    if x < -top - 1:
        return -top - 1
    return x


def sext(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def decide(x, qam):
    shift = 11 - qam
    half = 1 << (shift - 1)
    d = ((x >> shift) << shift) + half
    limit = 2048 - half
    if d > limit:
        return limit
    if d < -limit:
        return -limit
    return d


def swap_quadrant(re, im, quadrant):
    if quadrant == 0:
        return re, im
    if quadrant == 1:
        return im, -re
    if quadrant == 2:
        return -re, -im
    return -im, re


def swap_error(re, im, quadrant):
    if quadrant == 0:
        return re, im
    if quadrant == 1:
        return -im, re
    if quadrant == 2:
        return -re, -im
    return im, -re


def cordic(vx, vy, ux, uy):
    if vx < 0:
        vx, vy, ux, uy = -vx, -vy, -ux, -uy
    for i in range(12):
        if vy >= 0:
            vx, vy = vx + rnd(vy, i), vy - rnd(vx, i)
            ux, uy = ux + rnd(uy, i), uy - rnd(ux, i)
        else:
            vx, vy = vx - rnd(vy, i), vy + rnd(vx, i)
            ux, uy = ux - rnd(uy, i), uy + rnd(ux, i)
    return ux, uy


def table_word(index):
    angle = 2.0 * math.pi * index / 1024.0

    def round_away(v):
        return int(math.floor(abs(v) + 0.5)) * (1 if v >= 0 else -1)
    cos = round_away(math.cos(angle) * 16384.0)
    sin = round_away(math.sin(angle) * 16384.0)
    return ((sin & 0xFFFF) << 16) | (cos & 0xFFFF)


def stage_loop_word(settings):
    return settings.qam | settings.kp << 8 | settings.ki << 16 | settings.mu << 24


class Slot:
    __slots__ = ("valid", "main", "target", "cross_valid", "cross", "frame",
                 "settings", "cancel", "taps_in", "z", "r", "error_back",
                 "error_phase", "available", "y", "metric")

    def __init__(self, settings):
        self.valid = False
        self.main = (0, 0)
        self.target = 0
        self.cross_valid = False
        self.cross = (0, 0)
        self.frame = False
        self.settings = settings
        self.cancel = False
        self.taps_in = None
        self.z = (0, 0)
        self.r = (0, 0)
        self.error_back = (0, 0)
        self.error_phase = 0
        self.available = False
        self.y = (0, 0)
        self.metric = 0


class XpicModel:
    def __init__(self, taps=TAPS, lms_sign=-1, trace=False):
        self.taps = taps
        self.lms_sign = lms_sign
        self.trace = trace
        self.t = 0

        # memories keep their contents through resets
        self.align_mem = [0] * 256
        self.table = [0] * 256
        self.table_known = [False] * 256
        self.bist_words = {"align": {}, "table": {}, "history": {}, "symbol": {}}

        # logs for the generator and the self-test
        self.accesses = []
        self.marks = []
        self.nco_trace = []
        self.align_trace = {}
        self.bist_log = []
        self.available_trace = {}

        self.rst_prev1 = False
        self.rst_prev2 = False
        self.reg_rst_prev1 = False
        self.reg_rst_prev2 = False
        self.req_level = 0
        self._reset_clk()
        self._reset_reg()
        self.reg_capture = (0, 0, 0)

    # main domain reset
    def _reset_clk(self):
        self.in_reset = True
        self.slots = [Slot(RESET_SETTINGS) for _ in range(256)]
        self.phasors = [(0, 0)] * 512

        # registers
        self.ctrl = 0
        self.offset = 3
        self.staged = RESET_SETTINGS
        self.current = RESET_SETTINGS
        self.armed = False
        self.travel_end = None
        self.table_addr = 0
        self.freq = 0
        self.prop = 0
        self.phi = 0
        self.acc = [[0, 0] for _ in range(self.taps)]
        self.line = [(0, 0)] * self.taps
        self.coef_reg = (0, 0, 0)

        # alignment
        self._pending_cross = None
        self.w = 0
        self.align_k = 0
        self.align_taken = None
        self.align_live = 256
        self._align_repeat = None
        self.align_last = 0

        # estimator
        self.hist_restart = 0
        self.sum = (0, 0)
        self.count = 0
        self.sum_full = False
        self.held = None
        self.est_window = RESET_SETTINGS.window
        self.avg = 32768
        self.lock = False

        # BIST collar
        self.bist_q = (0, 0, 0)
        self.bist_cap = (0, 0, 0, 0, 0, 0)
        self.bist_was_active = False
        self.bist_reads = []
        self.bist_dout = 0
        self.bist_dout_known = True

        # handshake, main side
        self.req_s1 = 0
        self.req_s2 = 0
        self.busy = False
        self.ack_edge = None
        self.ack_level = 0
        self.rdata_hold = 0
        self.table_op = None
        self.table_read_edge = None

        self.out = (0, 0, 0, 0)

    # register domain reset
    def _reset_reg(self):
        self.reg_in_reset = True
        self.req_level = 0
        self.ack_s1 = 0
        self.ack_s2 = 0
        self.reg_state = "idle"
        self.reg_ack = 0
        self.reg_rdata = 0

    # asynchronous reset assertion at the falling edge before an edge
    def clk_fall(self, rst_n):
        if not rst_n and not self.in_reset:
            self._reset_clk()

    def reg_fall(self, reg_rst_n):
        if not reg_rst_n and not self.reg_in_reset:
            self._reset_reg()

    # register read values before the access edge
    def _read(self, addr, bist_active):
        if addr == REG_ID:
            return ID_CODE << 8 | self.taps
        if addr == REG_CTRL:
            return self.ctrl
        if addr == REG_OFFSET:
            return self.offset
        if addr == REG_STAGE_LOOP:
            return stage_loop_word(self.staged)
        if addr == REG_STAGE_WIN:
            return self.staged.window
        if addr == REG_STAGE_LOCK:
            return self.staged.lock_on | self.staged.lock_off << 16
        if addr == REG_APPLY:
            return int(self.armed or self.travel_end is not None)
        if addr == REG_STATUS:
            return (int(self.lock) | int(self.sum_full) << 1
                    | int(self.held is not None) << 2 | int(bist_active) << 3)
        if addr == REG_TABLE_ADDR:
            return self.table_addr
        if addr == REG_FREQ:
            return self.freq & MASK24
        if addr == REG_PHASE:
            return self.phi
        if addr == REG_LOCK_AVG:
            return self.avg
        if REG_TAP <= addr < REG_TAP + self.taps:
            acc = self.acc[addr - REG_TAP]
            re = sat(rnd(acc[0], 8), 16)
            im = sat(rnd(acc[1], 8), 16)
            return (re & 0xFFFF) | (im & 0xFFFF) << 16
        return 0

    def _write(self, addr, data):
        if addr == REG_CTRL:
            self.ctrl = data & 3
        elif addr == REG_OFFSET:
            self.offset = data & 0xFF
        elif addr == REG_STAGE_LOOP:
            qam = min(data & 7, 4)
            self.staged = self.staged._replace(
                qam=qam, kp=(data >> 8) & 31, ki=(data >> 16) & 31, mu=(data >> 24) & 15)
        elif addr == REG_STAGE_WIN:
            window = min(max((data & 0x1FF) & ~1, 16), 256)
            self.staged = self.staged._replace(window=window)
        elif addr == REG_STAGE_LOCK:
            self.staged = self.staged._replace(lock_on=data & 0xFFFF, lock_off=(data >> 16) & 0xFFFF)
        elif addr == REG_APPLY:
            if data & 1:
                self.armed = True
        elif addr == REG_TABLE_ADDR:
            self.table_addr = data & 0xFF
        elif addr == REG_FREQ:
            self.freq = sext(data, 24)
        elif REG_TAP <= addr < REG_TAP + self.taps:
            self.acc[addr - REG_TAP] = [sext(data, 16) * 256, sext(data >> 16, 16) * 256]

    # main clock rising edge
    def clk_rise(self, inp):
        t = self.t
        self.t = t + 1
        (rst_n, main_valid, main_i, main_q, cross_valid, cross_frame, cross_i, cross_q,
         bist_en, bist_sel, bist_men, bist_wen, bist_ren, bist_addr, bist_din) = inp
        active = rst_n and self.rst_prev1 and self.rst_prev2
        self.rst_prev2 = self.rst_prev1
        self.rst_prev1 = rst_n
        slots = self.slots
        if not active:
            if not self.in_reset:
                self._reset_clk()
            slots[t & 255] = Slot(RESET_SETTINGS)
            if self.trace:
                self.nco_trace.append(None)
            return (0, 0, 0, 0, 0, True)
        first_edge = self.in_reset
        self.in_reset = False

        # BIST state before the edge
        q1, q2, q3 = self.bist_q
        bist_active = bool(q1 or q2 or q3)
        restart = first_edge or (self.bist_was_active and not bist_active)
        if bist_active and not self.bist_was_active:
            for words in self.bist_words.values():
                words.clear()
        self.bist_was_active = bist_active

        # register access of the handshake
        access = None
        old_s2 = self.req_s2
        self.req_s2 = self.req_s1
        self.req_s1 = self.req_level
        new_ack = self.ack_level
        if self.ack_edge == t:
            new_ack = 1
            self.ack_edge = None
        elif self.ack_level and not old_s2:
            new_ack = 0
            self.busy = False
        if old_s2 and not self.busy:
            self.busy = True
            self.ack_edge = t + 2
            write, addr, wdata = self.reg_capture
            access = (write, addr, wdata)
            if addr == REG_TABLE_DATA:
                self.table_op = (t + 1, write, self.table_addr, wdata)
                self.table_addr = (self.table_addr + 1) & 0xFF
                self.rdata_hold = 0
            else:
                self.rdata_hold = 0 if write else self._read(addr, bist_active)
            self.accesses.append((t, write, addr, wdata))
        self.ack_level = new_ack

        # table access by the register file
        steal = False
        if self.table_op is not None and self.table_op[0] == t:
            _, write, index, wdata = self.table_op
            self.table_op = None
            steal = True
            if bist_active:
                if not write:
                    self.table_read_edge = (t + 1, 0)
            elif write:
                self.table[index] = wdata & 0xFFFFFFFF
                self.table_known[index] = True
            else:
                self.table_read_edge = (t + 1, self.table[index])
        if self.table_read_edge is not None and self.table_read_edge[0] == t:
            self.rdata_hold = self.table_read_edge[1]
            self.table_read_edge = None

        # BIST access, read data pipeline and port capture
        for read in self.bist_reads:
            if read[0] == t:
                self.bist_dout = read[1]
                self.bist_dout_known = read[2]
        self.bist_reads = [read for read in self.bist_reads if read[0] > t]
        men, sel, wen, ren, baddr, bdin = self.bist_cap
        if q1 and q2 and q3 and men:
            memory = BIST_MEMORY[sel]
            if self.trace:
                self.bist_log.append((t, sel, wen, ren, baddr))
            if memory is not None:
                if wen:
                    self._bist_write(memory, baddr, bdin)
                elif ren:
                    value, known = self._bist_read(memory, baddr)
                    self.bist_reads.append((t + 2, value, known))
        self.bist_cap = (bist_men, bist_sel, bist_wen, bist_ren, bist_addr, bist_din)
        self.bist_q = (bist_en, q1, q2)

        # end of a travelling set
        travelling = self.travel_end is not None
        if self.travel_end == t:
            self.travel_end = None

        if bist_active:
            # every slot in flight is cleared and no state moves
            for n in range(t - PIPE_DEPTH, t):
                slots[n & 255].valid = False
            slots[t & 255] = Slot(self.current)
            self.out = (0, 0, 0, 0)
            self._pending_cross = None
            if self.trace:
                self.nco_trace.append(None)
        else:
            self._pipeline(t, restart, steal, access, travelling, inp)

        # register writes win over the pipeline
        if access is not None and access[0] and access[1] != REG_TABLE_DATA:
            self._write(access[1], access[2])

        valid, lock, out_i, out_q = self.out
        return (valid, lock, out_i, out_q, self.bist_dout, self.bist_dout_known)

    def _bist_write(self, memory, addr, data):
        data &= 0xFFFFFFFF
        self.bist_words[memory][addr] = data
        if memory == "align":
            self.align_mem[addr] = data
        elif memory == "table":
            self.table[addr] = data
            self.table_known[addr] = True

    def _bist_read(self, memory, addr):
        words = self.bist_words[memory]
        if addr in words:
            return words[addr], True
        if memory == "table" and self.table_known[addr]:
            return self.table[addr], True
        return 0, False

    def _pipeline(self, t, restart, steal, access, travelling, inp):
        slots = self.slots
        offset_write = access is not None and access[0] and access[1] == REG_OFFSET
        if restart:
            self.hist_restart = t
            self.held = None
        align_restart = restart or offset_write

        # output stage and lock detector, slot t-160
        slot = slots[(t - 160) & 255]
        if slot.valid:
            settings = slot.settings
            avg = self.avg + rnd(16 * slot.metric - self.avg, 5)
            if self.lock:
                lock = avg <= settings.lock_off
            else:
                lock = avg < settings.lock_on
            self.avg = avg
            self.lock = lock
            self.out = (1, int(lock and slot.available), slot.y[0], slot.y[1])
        else:
            self.out = (0, 0, 0, 0)

        # CORDIC, gain and second slicer, slot t-150
        slot = slots[(t - 150) & 255]
        if slot.valid:
            if self.sum_full:
                vector = self.sum
            elif self.held is not None:
                vector = self.held
            else:
                vector = (32767, 0)
            slot.available = self.sum_full or self.held is not None
            if self.trace:
                self.available_trace[t - 150] = slot.available
            ux, uy = cordic(vector[0], vector[1], 4 * slot.r[0], 4 * slot.r[1])
            yr = sat(rnd(ux * 19898, 17), 12)
            yi = sat(rnd(uy * 19898, 17), 12)
            qam = slot.settings.qam
            slot.y = (yr, yi)
            slot.metric = abs(yr - decide(yr, qam)) + abs(yi - decide(yi, qam))

        # window sum, slot t-149
        slot = slots[(t - SUM_EDGE) & 255]
        window = slot.settings.window
        new_window = window != self.est_window
        self.est_window = window
        if restart or new_window:
            if new_window and not restart and self.sum_full:
                self.held = self.sum
            self.sum = (0, 0)
            self.count = 0
        entering = t - (150 - window // 2)
        if entering >= self.hist_restart:
            pr, pi = self.phasors[entering & 511]
            sr, si = self.sum
            if self.count == window:
                lr, li = self.phasors[(entering - window) & 511]
                self.sum = (sr + pr - lr, si + pi - li)
            else:
                self.sum = (sr + pr, si + pi)
                self.count += 1
        self.sum_full = self.count == window

        # NCO phase and table address for the slot rotated at this edge
        slot = slots[(t - 17) & 255]
        step = (self.freq + self.prop) if slot.valid else 0
        self.phi = (self.phi + step) & MASK24
        address = ((self.phi + 8192) >> 14) & 1023

        # loop filter, slot t-16
        slot = slots[(t - 16) & 255]
        if slot.valid:
            error = slot.error_phase * 256
            self.prop = rnd(error, slot.settings.kp)
            self.freq = sat(self.freq + rnd(error, slot.settings.ki), 24)
        else:
            self.prop = 0

        # table read unless the register file holds the table
        if not steal:
            word = self.table[address & 255]
            self.coef_reg = (address >> 8, sext(word, 16), sext(word >> 16, 16))
            known = self.table_known[address & 255]
        else:
            known = True
        if self.trace:
            self.nco_trace.append((address, steal))

        # rotator, slicer, phase detector and back-rotation, slot t-9
        slot = slots[(t - 9) & 255]
        quadrant, cos, sin = self.coef_reg
        if slot.valid:
            if not known:
                raise RuntimeError("edge %d rotates with a table word never loaded" % t)
            settings = slot.settings
            zr, zi = slot.z
            ur, ui = swap_quadrant(zr, zi, quadrant)
            rr = sat(rnd(ur * cos + ui * sin, 14), 12)
            ri = sat(rnd(ui * cos - ur * sin, 14), 12)
            dr = decide(rr, settings.qam)
            di = decide(ri, settings.qam)
            er = rr - dr
            ei = ri - di
            pr = rr * dr + ri * di
            pi = ri * dr - rr * di
            slot.r = (rr, ri)
            slot.error_phase = sat(rnd(pi, 8), 16)
            self.phasors[(t - 9) & 511] = (sat(rnd(pr, 16), 8), sat(rnd(pi, 16), 8))
            sr, si = swap_error(er, ei, quadrant)
            slot.error_back = (sat(rnd(sr * cos - si * sin, 14), 12),
                               sat(rnd(sr * sin + si * cos, 14), 12))
        else:
            self.phasors[(t - 9) & 511] = (0, 0)

        # canceller products and sum, slot t-7
        slot = slots[(t - 7) & 255]
        cancel = bool(self.ctrl & 1)
        slot.cancel = cancel
        if slot.valid:
            mr, mi = slot.main
            if cancel:
                zr, zi = mr, mi
                for k in range(self.taps):
                    xr, xi = slot.taps_in[k]
                    acc = self.acc[k]
                    cr = sat(rnd(acc[0], 8), 16)
                    ci = sat(rnd(acc[1], 8), 16)
                    zr += sat(rnd(xr * cr - xi * ci, 14), 14)
                    zi += sat(rnd(xr * ci + xi * cr, 14), 14)
                slot.z = (sat(zr, 12), sat(zi, 12))
            else:
                slot.z = (mr, mi)

        # LMS update, slot t-18, after the products of slot t-7 have taken
        # the coefficients as they stood before this edge
        slot = slots[(t - 18) & 255]
        if slot.valid and slot.cross_valid and slot.cancel and self.ctrl & 2:
            ecr, eci = slot.error_back
            mu = slot.settings.mu
            sign = self.lms_sign
            for k in range(self.taps):
                xr, xi = slot.taps_in[k]
                gr = ecr * xr + eci * xi
                gi = eci * xr - ecr * xi
                acc = self.acc[k]
                acc[0] = sat(acc[0] + sign * rnd(4 * gr, mu), 24)
                acc[1] = sat(acc[1] + sign * rnd(4 * gi, mu), 24)

        # canceller input, settings token and tap delay line, slot t-6
        slot = slots[(t - 6) & 255]
        marker = slot.valid and slot.cross_valid and slot.frame
        if self.armed and not travelling and (not self.ctrl & 1 or marker):
            self.current = self.staged
            self.armed = False
            self.travel_end = t - 6 + PIPE_DEPTH
            self.marks.append((t - 6, t, self.current))
        slot.settings = self.current
        if slot.valid:
            x0 = slot.cross if slot.cross_valid else (0, 0)
            slot.taps_in = [x0] + self.line[:-1]
            self.line = slot.taps_in

        # alignment buffer read and validity, slot t-5
        slot = slots[(t - 5) & 255]
        if slot.valid:
            n = t - 5
            distance = (self.w - slot.target) & 511
            repeat = slot.target == self.align_taken and not align_restart
            if repeat:
                # entries written since this main symbol was captured stay live
                self._align_repeat = (distance - self.offset + 3) & 511
            valid = (not align_restart and self.align_last <= n
                     and 1 <= distance <= min(255, self.align_k)
                     and not repeat and distance <= self.align_live)
            slot.cross_valid = valid
            if valid:
                self.align_taken = slot.target
                word = self.align_mem[slot.target & 255]
                slot.cross = (sext(word, 12), sext(word >> 12, 12))
                slot.frame = bool(word >> 24 & 1)
            if self.trace:
                self.align_trace[n] = valid

        # alignment buffer write of the cross symbol captured at t-1
        if align_restart:
            self.align_last = t
            self.align_k = 0
            self.align_taken = None
            self.align_live = 256
        elif self._align_repeat is not None:
            self.align_live = self._align_repeat
        self._align_repeat = None
        if self._pending_cross is not None:
            ci, cq, cf = self._pending_cross
            self.align_mem[self.w & 255] = (cf << 24) | ((cq & 0xFFF) << 12) | (ci & 0xFFF)
            self.w = (self.w + 1) & 511
            if not align_restart:
                self.align_k = min(self.align_k + 1, 511)
                self.align_live = min(self.align_live + 1, 256)
        self._pending_cross = None

        # input capture, slot t
        (_, main_valid, main_i, main_q, cross_valid, cross_frame, cross_i, cross_q) = inp[:8]
        slot = Slot(self.current)
        slot.valid = bool(main_valid)
        if main_valid:
            slot.main = (sext(main_i, 12), sext(main_q, 12))
        slot.target = (self.w + 3 - self.offset_after(access)) & 511
        slots[t & 255] = slot
        if cross_valid:
            self._pending_cross = (sext(cross_i, 12), sext(cross_q, 12), int(bool(cross_frame)))

    def offset_after(self, access):
        if access is not None and access[0] and access[1] == REG_OFFSET:
            return access[2] & 0xFF
        return self.offset

    # register clock rising edge
    def reg_rise(self, inp):
        reg_rst_n, req, write, addr, wdata = inp
        active = reg_rst_n and self.reg_rst_prev1 and self.reg_rst_prev2
        self.reg_rst_prev2 = self.reg_rst_prev1
        self.reg_rst_prev1 = reg_rst_n
        if not active:
            if not self.reg_in_reset:
                self._reset_reg()
            return (0, 0)
        self.reg_in_reset = False
        old_a2 = self.ack_s2
        self.ack_s2 = self.ack_s1
        self.ack_s1 = self.ack_level
        state = self.reg_state
        if state == "idle":
            if req:
                self.reg_capture = (int(bool(write)), addr & 0xFF, wdata & 0xFFFFFFFF)
                self.req_level = 1
                self.reg_state = "wait_ack"
        elif state == "wait_ack":
            if old_a2:
                self.reg_ack = 1
                self.reg_rdata = 0 if self.reg_capture[0] else self.rdata_hold
                self.req_level = 0
                self.reg_state = "wait_low"
        elif state == "wait_low":
            if not old_a2 and not req:
                self.reg_ack = 0
                self.reg_rdata = 0
                self.reg_state = "idle"
        return (self.reg_ack, self.reg_rdata)
