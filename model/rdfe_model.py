#!/usr/bin/env python3
import argparse
import os
import sys

FINGERS_LEGAL = range(6, 11)
SLOTS = 5
TAPS = 16
DA_MIN = 4 << 15
DA_MAX = (501 << 15) - 1

SAMPLE = 0x01
AXI_WRITE = 0x02
AXI_READ = 0x03
CORE_RESET = 0x04
AXI_RESET = 0x05
END = 0xFF

OKAY = 0
SLVERR = 2

ID_VALUE = 0x52444645


# ARITHMETIC HELPERS

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp_da(value):
    return DA_MIN if value < DA_MIN else DA_MAX if value > DA_MAX else value


def llr6(value):
    return sat(value >> 7, 6) & 0x3F


def demap(u_i, u_q, qam16):
    if qam16:
        fields = [llr6(u_i), llr6(2048 - abs(u_i)), llr6(u_q), llr6(2048 - abs(u_q))]
    else:
        fields = [llr6(u_i), llr6(u_q), 0, 0]
    return fields[0] | fields[1] << 6 | fields[2] << 12 | fields[3] << 18


def slice_part(value, qam16):
    if not qam16:
        return 1 if value >= 0 else -1
    if value >= 2048:
        return 3
    if value >= 0:
        return 1
    if value >= -2048:
        return -1
    return -3


# CONFIGURATION COPY

class Config:
    def __init__(self, regs=None):
        if regs is None:
            self.qam16 = 0
            self.dfe_en = 0
            self.finger_en = 0
            self.wshift = 0
            self.dshift = 0
            self.bshift = 0
            self.holdoff = 0
            self.lock_level = 0
            self.finger_level = 0
            return
        self.qam16 = regs.ctrl & 1
        self.dfe_en = regs.ctrl >> 1 & 1
        self.finger_en = regs.finger_en
        self.wshift = regs.gain & 0x1F
        self.dshift = regs.gain >> 8 & 0xF
        self.bshift = regs.gain >> 16 & 0x1F
        self.holdoff = regs.holdoff & 0xFFFF
        self.lock_level = regs.lock_level & 0xFFFF
        self.finger_level = regs.lock_level >> 16 & 0xFFFF


# REGISTER FILE

class Registers:
    def __init__(self, fingers):
        self.fingers = fingers
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.finger_en = 0
        self.gain = 0x000A040C
        self.holdoff = 0x100
        self.lock_level = 0x01000300
        self.irq_enable = 0
        self.delay = [0x40] * self.fingers
        self.weight = [0x800] * self.fingers
        self.load_req = [0] * self.fingers
        self.clr_req = [0, 0]
        self.irq = 0

    def decode(self, address):
        address &= 0xFFC
        names = {0x000: "ID", 0x004: "CTRL", 0x008: "FINGER_EN", 0x00C: "GAIN",
                 0x010: "DFE_HOLDOFF", 0x014: "LOCK_LEVEL", 0x018: "LOAD", 0x01C: "STATUS",
                 0x020: "IRQ_STATUS", 0x024: "IRQ_ENABLE", 0x028: "FINGER_LOCK",
                 0x02C: "OVERRUN_COUNT"}
        if address in names:
            return names[address], 0
        if 0x100 <= address < 0x100 + 8 * self.fingers:
            finger = (address - 0x100) >> 3
            return ("DELAY" if address & 4 == 0 else "WEIGHT"), finger
        if 0x200 <= address < 0x200 + 4 * self.fingers:
            return "TRACK", (address - 0x200) >> 2
        return None, 0

    def read(self, address, core, core_reset_in_force):
        name, finger = self.decode(address)
        finger_mask = (1 << self.fingers) - 1
        if name is None:
            return 0, SLVERR
        values = {
            "ID": ID_VALUE,
            "CTRL": self.ctrl,
            "FINGER_EN": self.finger_en,
            "GAIN": self.gain,
            "DFE_HOLDOFF": self.holdoff,
            "LOCK_LEVEL": self.lock_level,
            "LOAD": sum((req | ack) << f for f, (req, ack) in enumerate(zip(self.load_req, core.load_ack))),
            "STATUS": core.locked | (1 if core_reset_in_force else 0) << 1,
            "IRQ_STATUS": core.sticky[0] | core.sticky[1] << 1,
            "IRQ_ENABLE": self.irq_enable,
            "FINGER_LOCK": core.finger_lock() & finger_mask,
            "OVERRUN_COUNT": core.overrun_count,
        }
        if name == "DELAY":
            return self.delay[finger], OKAY
        if name == "WEIGHT":
            return self.weight[finger], OKAY
        if name == "TRACK":
            return core.da[finger] >> 11, OKAY
        return values[name], OKAY

    def write(self, address, data, strobe, load_pending):
        name, finger = self.decode(address)
        if name is None:
            return SLVERR
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << 8 * byte

        def merge(old, field_mask):
            return (old & ~mask | data & mask) & field_mask

        finger_mask = (1 << self.fingers) - 1
        if name == "CTRL":
            self.ctrl = merge(self.ctrl, 0x3)
        elif name == "FINGER_EN":
            self.finger_en = merge(self.finger_en, finger_mask)
        elif name == "GAIN":
            self.gain = merge(self.gain, 0x001F0F1F)
        elif name == "DFE_HOLDOFF":
            self.holdoff = merge(self.holdoff, 0xFFFF)
        elif name == "LOCK_LEVEL":
            self.lock_level = merge(self.lock_level, 0xFFFFFFFF)
        elif name == "IRQ_ENABLE":
            self.irq_enable = merge(self.irq_enable, 0x3)
        elif name == "DELAY":
            self.delay[finger] = merge(self.delay[finger], 0x1FFF)
        elif name == "WEIGHT":
            self.weight[finger] = merge(self.weight[finger], 0xFFFFFFFF)
        elif name == "LOAD":
            bits = data & mask & finger_mask
            for f in range(self.fingers):
                if bits >> f & 1 and not load_pending[f]:
                    self.load_req[f] = 1
        elif name == "IRQ_STATUS":
            bits = data & mask & 0x3
            for i in range(2):
                if bits >> i & 1:
                    self.clr_req[i] = 1
        return OKAY


# DATAPATH

class Frame:
    def __init__(self, n, start, request, fingers):
        self.n = n
        self.F = start
        self.r, self.W, self.t = request
        self.D = [0] * fingers
        self.x = [None] * fingers
        self.ready = [False] * fingers
        self.yE = [(0, 0)] * fingers
        self.yO = [(0, 0)] * fingers
        self.yL = [(0, 0)] * fingers
        self.w = [(0, 0)] * fingers
        self.zO = [(0, 0)] * fingers
        self.q = [(0, 0)] * fingers
        self.taps = None
        self.tap_update = False
        self.combined = False
        self.z = (0, 0)
        self.u = (0, 0)
        self.d = (0, 0)
        self.e = (0, 0)
        self.llr = None


class Held:
    def __init__(self):
        self.sym = -1
        self.ready = False
        self.usable = False
        self.yO = (0, 0)
        self.zO = (0, 0)
        self.q = (0, 0)


class Core:
    def __init__(self, fingers):
        self.fingers = fingers
        self.reset()

    def reset(self):
        self.mem = getattr(self, "mem", [[(0, 0)] * 512 for _ in range(4)])
        self.k = 0
        self.W = 0
        self.present = None
        self.waiting = None
        self.last_start = None
        self.frame_count = 0
        self.frames = []
        self.cfg = Config()
        self.da = [DA_MIN] * self.fingers
        self.wa = [(0, 0)] * self.fingers
        self.held = [Held() for _ in range(self.fingers)]
        self.product = [None] * self.fingers
        self.metric_a = [0] * self.fingers
        self.ba = [(0, 0)] * TAPS
        self.history = {}
        self.d_reg = (0, 0)
        self.u_reg = (0, 0)
        self.e_reg = (0, 0)
        self.e_usable = 0
        self.e_sym = -1
        self.combined_count = 0
        self.metric_m = 65535
        self.locked = 0
        self.locked_seen = 0
        self.sticky = [0, 0]
        self.overrun_count = 0
        self.load_ack = [0] * self.fingers
        self.clr_ack = [0, 0]

    def finger_lock(self, cfg=None):
        cfg = cfg or self.cfg
        value = 0
        for f in range(self.fingers):
            if cfg.finger_en >> f & 1 and self.metric_a[f] >= cfg.finger_level:
                value |= 1 << f
        return value

    def lock_state(self):
        level_met = self.metric_m < self.cfg.lock_level
        return 1 if level_met and self.finger_lock() else 0

    def tap(self, index):
        return self.ba[index][0] >> 8, self.ba[index][1] >> 8

    def decision(self, sym):
        return self.history.get(sym, (0, 0)) if sym >= 0 else (0, 0)

    def edge(self, X, sample, regs, load_req, clr_req, model):
        cfg = self.cfg
        writes = []
        events = [0, 0]
        new_cfg = None

        # FRAME START AND REQUESTS
        started = False
        if self.waiting is not None and (self.last_start is None or self.last_start <= X - 8):
            self.frames.append(Frame(self.frame_count, X, self.waiting, self.fingers))
            self.frame_count += 1
            self.last_start = X
            self.waiting = None
            started = True
        if self.present is not None:
            if self.waiting is not None and not started:
                self.overrun_count = min(65535, self.overrun_count + 1)
                events[1] = 1
            else:
                self.waiting = self.present
            self.present = None

        # FRAME STEPS
        for frame in self.frames:
            step = X - frame.F
            if step == 1:
                new_cfg = Config(regs)
            for lane in range(2):
                s = step
                f = 2 * s + lane
                if 0 <= s < SLOTS and f < self.fingers:
                    self.read_points(frame, f)
                s = step - 2
                f = 2 * s + lane
                if 0 <= s < SLOTS and f < self.fingers:
                    frame.ready[f] = bool(cfg.finger_en >> f & 1) and frame.W >= (frame.D[f] >> 4) + 3
                s = step - 5
                f = 2 * s + lane
                if 0 <= s < SLOTS and f < self.fingers:
                    self.interpolate(frame, f)
                s = step - 6
                f = 2 * s + lane
                if 0 <= s < SLOTS and f < self.fingers:
                    self.weigh(frame, f)
                s = step - 7
                f = 2 * s + lane
                if 0 <= s < SLOTS and f < self.fingers:
                    self.finger_pass(frame, f, X, regs, load_req, cfg, writes)
                s = step - 8
                f = 2 * s + lane
                if 0 <= s < SLOTS and f < self.fingers:
                    self.weight_write(f, cfg, writes)
            if step == 7:
                frame.taps = [self.tap(i) for i in range(TAPS)]
                frame.tap_update = bool(self.e_usable and cfg.dfe_en and self.finger_lock()
                                        and self.combined_count >= cfg.holdoff)
            if 7 <= step <= 14 and frame.tap_update:
                self.tap_pair(14 - step, cfg, writes)
            if step == 12:
                self.combine(frame)
            if step == 13:
                self.decide(frame, cfg, writes)
            if step == 14:
                self.error(frame, cfg, writes, model)
            if step == 15:
                level = 65535
                if frame.combined:
                    e_i, e_q = self.e_reg
                    level = min(abs(e_i) + abs(e_q), 65535)
                m = self.metric_m
                writes.append(("metric_m", m + ((level - m) >> 4)))
                model.record(frame, self)

        self.frames = [frame for frame in self.frames if X - frame.F < 15]

        # SAMPLE TAKING
        if sample is not None:
            index = self.k % 512
            for b in range(4):
                word = sample >> 24 * b & 0xFFFFFF
                self.mem[b][index] = (signed(word >> 12, 12), signed(word, 12))
            self.W = min(512, self.W + 1)
            if index & 1:
                self.present = (index, self.W, X)
            self.k += 1

        # APPLY REGISTER WRITES
        for item in writes:
            name = item[0]
            if name == "da":
                self.da[item[1]] = item[2]
            elif name == "wa":
                self.wa[item[1]] = item[2]
            elif name == "metric_a":
                self.metric_a[item[1]] = item[2]
            elif name == "held":
                self.held[item[1]] = item[2]
            elif name == "product":
                self.product[item[1]] = item[2]
            elif name == "ba":
                self.ba[item[1]] = item[2]
            elif name == "ack":
                self.load_ack[item[1]] = 1
            else:
                setattr(self, name, item[1])

        # LOAD AND CLEAR HANDSHAKES
        for f in range(self.fingers):
            if not load_req[f] and self.load_ack[f]:
                self.load_ack[f] = 0
        for i in range(2):
            if clr_req[i] and not self.clr_ack[i]:
                self.sticky[i] = 0
                self.clr_ack[i] = 1
            elif not clr_req[i] and self.clr_ack[i]:
                self.clr_ack[i] = 0

        # CONFIGURATION AND LOCK
        # The lock state has no register, so its change is seen one edge later.
        if self.locked != self.locked_seen:
            events[0] = 1
        self.locked_seen = self.locked
        if new_cfg is not None:
            self.cfg = new_cfg
        self.locked = self.lock_state()
        for i in range(2):
            if events[i]:
                self.sticky[i] = 1

    # LANES

    def read_points(self, frame, f):
        D = self.da[f] >> 11
        frame.D[f] = D
        p16 = 16 * frame.r - D
        m = (p16 >> 4) % 512
        mu = p16 % 16
        bank = self.mem[f % 4]
        frame.x[f] = (mu, [bank[(m + i) % 512] for i in (-1, 0, 1, 2)])

    def interpolate(self, frame, f):
        mu, x = frame.x[f]

        def point(a, b):
            return tuple(16 * a[p] + (b[p] - a[p]) * mu for p in range(2))

        frame.yE[f] = point(x[0], x[1])
        frame.yO[f] = point(x[1], x[2])
        frame.yL[f] = point(x[2], x[3])

    def weigh(self, frame, f):
        w_i, w_q = self.wa[f][0] >> 8, self.wa[f][1] >> 8
        frame.w[f] = (w_i, w_q)
        y_i, y_q = frame.yO[f]
        frame.zO[f] = (sat((w_i * y_i - w_q * y_q) >> 14, 18), sat((w_i * y_q + w_q * y_i) >> 14, 18))
        g_i = frame.yE[f][0] - frame.yL[f][0]
        g_q = frame.yE[f][1] - frame.yL[f][1]
        frame.q[f] = (sat((w_i * g_i - w_q * g_q) >> 14, 18), sat((w_i * g_q + w_q * g_i) >> 14, 18))

    def finger_pass(self, frame, f, X, regs, load_req, cfg, writes):
        held = self.held[f]
        new = Held()
        new.sym = frame.n
        new.ready = frame.ready[f]
        new.usable = True
        new.yO = frame.yO[f]
        new.zO = frame.zO[f]
        new.q = frame.q[f]
        requested = load_req[f] and not self.load_ack[f]
        if frame.n == 0 or requested:
            if requested:
                writes.append(("ack", f))
            writes.append(("da", f, clamp_da(regs.delay[f] << 11)))
            word = regs.weight[f]
            writes.append(("product", f, ("load", (signed(word, 16) << 8, signed(word >> 16, 16) << 8))))
            writes.append(("metric_a", f, 0))
            new.usable = False
        elif self.e_usable and held.ready and held.usable:
            d_i, d_q = self.d_reg
            e_i, e_q = self.e_reg
            q_i, q_q = held.q
            et = q_i * d_i + q_q * d_q
            writes.append(("da", f, clamp_da(self.da[f] + (et >> cfg.dshift))))
            y_i, y_q = held.yO
            writes.append(("product", f, ("update", (e_i * y_i + e_q * y_q, e_q * y_i - e_i * y_q))))
            z_i, z_q = held.zO
            a = self.metric_a[f]
            writes.append(("metric_a", f, a + ((z_i * d_i + z_q * d_q - a) >> 4)))
        else:
            writes.append(("product", f, None))
        writes.append(("held", f, new))

    def weight_write(self, f, cfg, writes):
        product = self.product[f]
        if product is None:
            return
        kind, value = product
        if kind == "load":
            writes.append(("wa", f, value))
        else:
            wa_i, wa_q = self.wa[f]
            writes.append(("wa", f, (sat(wa_i + (value[0] >> cfg.wshift), 24),
                                     sat(wa_q + (value[1] >> cfg.wshift), 24))))

    # SYMBOL SIDE

    def tap_pair(self, pair, cfg, writes):
        e_i, e_q = self.e_reg
        for index in (2 * pair, 2 * pair + 1):
            d_i, d_q = self.decision(self.e_sym - index - 1)
            c_i = e_i * d_i + e_q * d_q
            c_q = e_q * d_i - e_i * d_q
            ba_i, ba_q = self.ba[index]
            writes.append(("ba", index, (sat(ba_i - ((c_i * 256) >> cfg.bshift), 24),
                                         sat(ba_q - ((c_q * 256) >> cfg.bshift), 24))))

    def combine(self, frame):
        sum_i = sum_q = 0
        for f in range(self.fingers):
            if frame.ready[f]:
                sum_i += frame.zO[f][0]
                sum_q += frame.zO[f][1]
        frame.combined = any(frame.ready)
        frame.z = (sum_i, sum_q)

    def decide(self, frame, cfg, writes):
        z_i, z_q = frame.z
        if cfg.dfe_en:
            taps = list(frame.taps)
            taps[0] = self.tap(0)
            for k in range(1, TAPS + 1):
                d_i, d_q = self.decision(frame.n - k)
                b_i, b_q = taps[k - 1]
                z_i -= b_i * d_i - b_q * d_q
                z_q -= b_i * d_q + b_q * d_i
        u = (sat(z_i, 16), sat(z_q, 16))
        if frame.combined:
            d = (slice_part(u[0], cfg.qam16), slice_part(u[1], cfg.qam16))
        else:
            d = (0, 0)
        frame.u = u
        frame.d = d
        self.history[frame.n] = d
        self.history.pop(frame.n - 40, None)
        writes.append(("u_reg", u))
        writes.append(("d_reg", d))

    def error(self, frame, cfg, writes, model):
        u_i, u_q = self.u_reg
        d_i, d_q = self.d_reg
        e = (sat(1024 * d_i - u_i, 16), sat(1024 * d_q - u_q, 16))
        frame.e = e
        writes.append(("e_reg", e))
        writes.append(("e_usable", 1 if frame.combined else 0))
        writes.append(("e_sym", frame.n))
        if frame.combined:
            writes.append(("combined_count", min(65535, self.combined_count + 1)))
            frame.llr = demap(u_i, u_q, cfg.qam16)
            model.llr_out(frame.F + 15, frame.llr)


# TOP LEVEL

class Model:
    def __init__(self, events, fingers, trace=False):
        assert fingers in FINGERS_LEGAL, "%d fingers is outside the legal 6 to 10" % fingers
        self.fingers = fingers
        self.events = sorted(events, key=lambda event: event[0])
        self.trace_enabled = trace
        self.trace = []
        self.llrs = []
        self.reads = {}
        self.core = Core(fingers)
        self.regs = Registers(fingers)
        self.irq_trace = []

    def llr_out(self, edge, value):
        self.llrs.append((edge, value))

    def record(self, frame, core):
        if not self.trace_enabled:
            return
        self.trace.append({
            "n": frame.n, "F": frame.F, "t": frame.t, "r": frame.r, "W": frame.W,
            "combined": frame.combined, "z": frame.z, "u": frame.u, "d": frame.d, "e": frame.e,
            "llr": frame.llr, "ready": list(frame.ready), "D": list(frame.D), "w": list(frame.w),
            "zO": list(frame.zO), "q": list(frame.q), "taps": list(frame.taps or []),
            "M": core.metric_m, "A": list(core.metric_a), "locked": core.locked,
        })

    def run(self):
        samples = {}
        writes = {}
        reads = {}
        core_pin = {}
        axi_pin = {}
        end = None
        for position, (N, kind, arg, data) in enumerate(self.events):
            if kind == SAMPLE:
                assert N not in samples, "two samples at edge %d" % N
                samples[N] = data & ((1 << 96) - 1)
            elif kind == AXI_WRITE:
                assert N % 2 == 0
                writes[N + 2] = (position, arg & 0xFFF, data & 0xFFFFFFFF, data >> 32 & 0xF)
            elif kind == AXI_READ:
                assert N % 2 == 0
                reads[N + 2] = (position, arg & 0xFFF)
            elif kind == CORE_RESET:
                core_pin[N] = data & 1
            elif kind == AXI_RESET:
                assert N % 2 == 0
                axi_pin[N] = data & 1
            elif kind == END:
                end = N
        assert end is not None, "no END event"

        core_level = [0] * (end + 2)
        axi_level = [0] * (end + 2)
        level_c = level_a = 0
        for X in range(end + 2):
            level_c = core_pin.get(X, level_c)
            level_a = axi_pin.get(X, level_a)
            core_level[X] = level_c
            axi_level[X] = level_a

        def core_pin_at(X):
            return core_level[X] if X >= 0 else 0

        def axi_pin_at(X):
            return axi_level[X] if X >= 0 else 0

        def axi_active(X):
            return axi_pin_at(X - 4) and axi_pin_at(X - 2)

        for N in list(writes) + list(reads):
            for X in (N - 4, N - 2, N):
                assert axi_active(X), "AXI transfer at %d while the slave is in reset" % (N - 2)

        core = self.core
        regs = self.regs
        for X in range(end + 1):
            load_req = list(regs.load_req)
            clr_req = list(regs.clr_req)
            load_ack = list(core.load_ack)
            clr_ack = list(core.clr_ack)
            sticky = list(core.sticky)

            # register read data
            if X in reads:
                position, address = reads[X]
                self.reads[position] = regs.read(address, core, not core_pin_at(X - 2))

            # core domain
            if core_pin_at(X - 2) and core_pin_at(X - 1):
                core.edge(X, samples.get(X), regs, load_req, clr_req, self)
            else:
                core.reset()

            # AXI domain
            if X % 2 == 0:
                if axi_active(X):
                    if X in writes:
                        position, address, data, strobe = writes[X]
                        load_pending = [req | ack for req, ack in zip(load_req, load_ack)]
                        self.reads[position] = (None, regs.write(address, data, strobe, load_pending))

                    # A write to a pending event clear has no effect, so the handshake
                    # below wins over a write at the same edge.
                    for f in range(self.fingers):
                        if load_req[f]:
                            regs.load_req[f] = 0 if load_ack[f] else 1
                    for i in range(2):
                        if clr_req[i]:
                            regs.clr_req[i] = 0 if clr_ack[i] else 1
                    regs.irq = 1 if (sticky[0] | sticky[1] << 1) & regs.irq_enable else 0
                else:
                    regs.reset()
                self.irq_trace.append((X, regs.irq))
        return self.llrs, self.reads


# CASE FILES

def read_events(path):
    events = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            value = int(line, 16)
            events.append((value >> 128, value >> 120 & 0xFF, value >> 96 & 0xFFFFFF, value & ((1 << 96) - 1)))
    return events


def read_llrs(path):
    result = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line:
                value = int(line, 16)
                result.append((value >> 24, value & 0xFFFFFF))
    return result


def format_pair(value):
    return "%d%+dj" % value


def write_trace(model, path):
    with open(path, "w") as handle:
        handle.write("# n F t r W combined z u d e llr M locked\n")
        handle.write("#   per finger f: ready D DA-read weight zO q A\n")
        handle.write("#   taps b1..b16 used for u(n)\n")
        for item in model.trace:
            llr = "-" if item["llr"] is None else "%06x" % item["llr"]
            handle.write("%d %d %d %d %d %d %s %s %s %s %s %d %d\n" % (
                item["n"], item["F"], item["t"], item["r"], item["W"], item["combined"],
                format_pair(item["z"]), format_pair(item["u"]), format_pair(item["d"]),
                format_pair(item["e"]), llr, item["M"], item["locked"]))
            for f in range(model.fingers):
                handle.write("  f%d %d %d %s %s %s %d\n" % (
                    f, item["ready"][f], item["D"][f], format_pair(item["w"][f]),
                    format_pair(item["zO"][f]), format_pair(item["q"][f]), item["A"][f]))
            handle.write("  taps %s\n" % " ".join(format_pair(tap) for tap in item["taps"]))


def main():
    parser = argparse.ArgumentParser(description="Run a test case through the reference model.")
    parser.add_argument("case", help="case name under tests/cases or a case folder")
    parser.add_argument("--fingers", type=int, default=6, help="finger count of the block, 6 to 10")
    parser.add_argument("--trace", action="store_true", help="write a per-symbol trace to build/model/")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = args.case if os.path.isdir(args.case) else os.path.join(root, "tests", "cases", args.case)
    name = os.path.basename(os.path.normpath(folder))
    events = read_events(os.path.join(folder, "events.hex"))
    model = Model(events, args.fingers, trace=args.trace)
    llrs, reads = model.run()

    failures = 0
    expected = read_llrs(os.path.join(folder, "llr.hex"))
    if expected != llrs:
        print("FAIL %s: %d LLRs from the model, %d in llr.hex" % (name, len(llrs), len(expected)))
        failures += 1
    for position, (N, kind, arg, data) in enumerate(events):
        if kind not in (AXI_READ, AXI_WRITE):
            continue
        value, response = reads[position]
        if response != data >> 64 & 3:
            print("FAIL %s: response %d at edge %d" % (name, response, N))
            failures += 1
        if kind == AXI_READ:
            mask = data >> 32 & 0xFFFFFFFF
            if value & mask != data & mask:
                print("FAIL %s: read 0x%03x at edge %d gives 0x%08x" % (name, arg, N, value))
                failures += 1

    if args.trace:
        out_dir = os.path.join(root, "build", "model")
        os.makedirs(out_dir, exist_ok=True)
        path = os.path.join(out_dir, name + ".trace")
        write_trace(model, path)
        print("trace written to %s" % path)
    print("%s: %d LLRs, %d register transfers, %s" % (
        name, len(llrs), sum(1 for event in events if event[1] in (AXI_READ, AXI_WRITE)),
        "PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
