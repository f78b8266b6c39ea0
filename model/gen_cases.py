#!/usr/bin/env python3
import argparse
import filecmp
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rdfe_model as rm  # noqa: E402

FINGERS = 6
ALL_FINGERS = (1 << FINGERS) - 1

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

LATENCY = 256  # symbols between transmission and decision, so every path delay is positive
ROLLOFF = 0.35
SPAN = 10

REG = {"ID": 0x000, "CTRL": 0x004, "FINGER_EN": 0x008, "GAIN": 0x00C, "DFE_HOLDOFF": 0x010,
       "LOCK_LEVEL": 0x014, "LOAD": 0x018, "STATUS": 0x01C, "IRQ_STATUS": 0x020,
       "IRQ_ENABLE": 0x024, "FINGER_LOCK": 0x028, "OVERRUN_COUNT": 0x02C}

# Bits whose change time the specification leaves open are masked when they
# change within one edge of the read.
LOOSE = {"FINGER_LOCK", "LOAD", "IRQ_STATUS"}


def delay_reg(f):
    return 0x100 + 8 * f


def weight_reg(f):
    return 0x104 + 8 * f


def track_reg(f):
    return 0x200 + 4 * f


def gain(wshift, dshift, bshift):
    return wshift | dshift << 8 | bshift << 16


# CHANNEL

class Path:
    def __init__(self, branch, delay, gain, finger=None, drift=None):
        self.branch = branch
        self.delay = delay
        self.gain = gain
        self.finger = finger
        self.drift = drift

    def delay_at(self, air):
        if self.drift is None:
            return np.full(len(air), self.delay, dtype=float)
        first, last, end_delay = self.drift
        fraction = np.clip((air - first) / float(last - first), 0.0, 1.0)
        return self.delay + fraction * (end_delay - self.delay)


def pulse(t):
    t = np.asarray(t, dtype=float)
    x = t / 2.0
    denominator = 1.0 - (2.0 * ROLLOFF * x) ** 2
    safe = np.where(np.abs(denominator) < 1e-9, 1.0, denominator)
    value = np.sinc(x) * np.cos(np.pi * ROLLOFF * x) / safe
    limit = np.pi / 4 * np.sinc(1.0 / (2 * ROLLOFF))
    return np.where(np.abs(denominator) < 1e-9, limit, value)


class Channel:
    def __init__(self, rng, qam16, paths, scale, noise, symbols):
        self.qam16 = qam16
        self.paths = paths
        self.scale = scale
        self.noise = noise
        self.offset = LATENCY + SPAN + 8
        levels = np.array([-3, -1, 1, 3]) if qam16 else np.array([-1, 1])
        count = symbols + self.offset + SPAN + 8
        self.symbols_i = rng.choice(levels, count)
        self.symbols_q = rng.choice(levels, count)
        self.rng = rng

    def symbol(self, j):
        return int(self.symbols_i[j + self.offset]), int(self.symbols_q[j + self.offset])

    def samples(self, air, silent=None):
        air = np.asarray(air, dtype=float)
        out = np.zeros((4, len(air)), dtype=complex)
        symbols = self.symbols_i + 1j * self.symbols_q
        for path in self.paths:
            position = air + path.delay_at(air) - 1 - 2 * LATENCY
            centre = np.floor(position / 2.0).astype(int)
            signal = np.zeros(len(air), dtype=complex)
            for offset in range(-SPAN, SPAN + 1):
                j = centre + offset
                signal += symbols[j + self.offset] * pulse(position - 2 * j)
            out[path.branch] += path.gain * signal
        out *= self.scale
        if silent is not None:
            out[:, silent] = 0
        noise = self.rng.standard_normal((4, len(air), 2)) * self.noise
        out += noise[:, :, 0] + 1j * noise[:, :, 1]
        real = np.clip(np.rint(out.real), -2047, 2047).astype(int)
        imag = np.clip(np.rint(out.imag), -2047, 2047).astype(int)
        words = []
        for k in range(len(air)):
            word = 0
            for b in range(4):
                word |= ((int(real[b, k]) & 0xFFF) << 12 | (int(imag[b, k]) & 0xFFF)) << 24 * b
            words.append(word)
        return words

    def finger_paths(self):
        return {path.finger: path for path in self.paths if path.finger is not None}

    def start_values(self, air=0):
        tracked = self.finger_paths()
        power = sum(abs(path.gain) ** 2 for path in tracked.values())
        values = {}
        for f, path in tracked.items():
            weight = 64.0 / (self.scale * power) * np.conj(path.gain) * 16384
            w_i = int(np.clip(np.rint(weight.real), -32768, 32767)) & 0xFFFF
            w_q = int(np.clip(np.rint(weight.imag), -32768, 32767)) & 0xFFFF
            delay = int(np.rint(16 * float(path.delay_at(np.array([air]))[0])))
            values[f] = (delay, w_i | w_q << 16)
        return values


def branch_fingers(leading=()):
    order = []
    for b in range(4):
        fingers = [f for f in range(FINGERS) if f % 4 == b]
        first = [f for f in leading if f in fingers]
        order.append(first + [f for f in fingers if f not in first])
    return order


def standard_paths(rng, leading=(), delays=None, isi=True):
    paths = []
    used = []
    for b, fingers in enumerate(branch_fingers(leading)):
        for rank, finger in enumerate(fingers):
            if delays and finger in delays:
                delay = delays[finger]
            else:
                while True:
                    delay = float(rng.uniform(20, 450))
                    if all(abs(delay - other) > 24 for other in used):
                        break
            used.append(delay)
            magnitude = rng.uniform(0.8, 1.1) if rank == 0 else rng.uniform(0.12, 0.18)
            phase = rng.uniform(-np.pi, np.pi)
            paths.append(Path(b, delay, magnitude * np.exp(1j * phase), finger))
        if isi:
            main = paths[-len(fingers)]
            phase = rng.uniform(-np.pi, np.pi)
            paths.append(Path(b, main.delay - rng.choice([2.0, 4.0]), 0.15 * np.exp(1j * phase)))
    return paths


# CASE BUILDER

class Case:
    def __init__(self, name, channel):
        self.name = name
        self.channel = channel
        self.events = []
        self.axi_next = 0
        self.sample_edges = []
        self.sample_air = []
        self.silent = []
        self.air = 0
        self.notes = []
        self.raw = []

    def axi_slot(self, N):
        N = max(N, self.axi_next)
        N += N % 2
        self.axi_next = N + 8
        return N

    def write(self, N, address, data, strobe=0xF, response=0):
        N = self.axi_slot(N)
        self.events.append([N, rm.AXI_WRITE, address, data & 0xFFFFFFFF | strobe << 32 | response << 64])
        return N

    def read(self, N, address, name=None):
        N = self.axi_slot(N)
        self.events.append([N, rm.AXI_READ, address, None, name])
        return N

    def core_reset(self, N, level):
        self.events.append([N, rm.CORE_RESET, 0, level])

    def axi_reset(self, N, level):
        assert N % 2 == 0
        self.events.append([N, rm.AXI_RESET, 0, level])
        if level:
            self.axi_next = max(self.axi_next, N + 6)

    def samples(self, N, count, spacing=4, silent=False):
        for _ in range(count):
            self.sample_edges.append(N)
            self.sample_air.append(self.air)
            self.silent.append(silent)
            self.air += 1
            N += spacing if isinstance(spacing, int) else spacing()
        return N

    def raw_samples(self, N, count, rng, spacing=4):
        for _ in range(count):
            parts = rng.integers(-2047, 2048, size=8)
            word = 0
            for part in parts:
                word = word << 12 | int(part) & 0xFFF
            self.raw.append((N, word))
            N += spacing
        return N

    def align(self):
        self.air += self.air % 2

    def setup(self, N, ctrl, gain_value, holdoff, lock_level, finger_en, starts=None, irq_enable=None):
        starts = self.channel.start_values() if starts is None else starts
        for f in sorted(starts):
            N = self.write(N, delay_reg(f), starts[f][0])
            N = self.write(N, weight_reg(f), starts[f][1])
        N = self.write(N, REG["CTRL"], ctrl)
        N = self.write(N, REG["GAIN"], gain_value)
        N = self.write(N, REG["DFE_HOLDOFF"], holdoff)
        N = self.write(N, REG["LOCK_LEVEL"], lock_level)
        if irq_enable is not None:
            N = self.write(N, REG["IRQ_ENABLE"], irq_enable)
        N = self.write(N, REG["FINGER_EN"], finger_en)
        return N + 8

    def build(self, end):
        words = self.channel.samples(np.array(self.sample_air), np.array(self.silent, dtype=bool))
        events = [[N, rm.SAMPLE, 0, word] for N, word in zip(self.sample_edges, words)]
        events += [[N, rm.SAMPLE, 0, word] for N, word in self.raw]
        events += self.events
        events.append([end, rm.END, 0, 0])
        order = sorted(range(len(events)), key=lambda i: (events[i][0], events[i][1]))
        events = [events[i] for i in order]
        self.events_final = events
        self.air_of_edge = dict(zip(self.sample_edges, self.sample_air))
        self.silent_air = {air for air, silent in zip(self.sample_air, self.silent) if silent}

        plain = [(e[0], e[1], e[2], e[3] if e[3] is not None else 0) for e in events]
        model = rm.Model(plain, FINGERS, trace=True)
        llrs, reads = model.run()
        self.model = model
        self.llrs = llrs
        self.reads = reads
        self.loose = self.loose_masks(plain, reads)
        return llrs

    def loose_masks(self, plain, reads):
        masks = {}
        wanted = [i for i, e in enumerate(self.events_final)
                  if e[1] == rm.AXI_READ and len(e) > 4 and e[4] in LOOSE]
        if not wanted:
            return masks
        probes = {}
        for delta in (-2, 2):
            # A read moved by two edges samples the registers one axi edge away.
            probe = list(plain)
            for i in wanted:
                e = plain[i]
                probe[i] = (e[0] + delta, e[1], e[2], e[3])
            model = rm.Model(probe, FINGERS)
            model.run()
            probes[delta] = model.reads
        for i in wanted:
            value = reads[i][0]
            changed = 0
            for delta in (-2, 2):
                if i in probes[delta] and probes[delta][i][0] is not None:
                    changed |= probes[delta][i][0] ^ value
            masks[i] = changed
        return masks

    def lines(self):
        event_lines = []
        for i, e in enumerate(self.events_final):
            N, kind, arg = e[0], e[1], e[2]
            if kind == rm.AXI_READ:
                value, response = self.reads[i]
                mask = 0xFFFFFFFF & ~self.loose.get(i, 0)
                data = value & mask | mask << 32 | response << 64
            elif kind == rm.AXI_WRITE:
                data = e[3]
                assert self.reads[i][1] == data >> 64 & 3
            else:
                data = e[3]
            event_lines.append("%08x%02x%06x%024x" % (N, kind, arg, data))
        llr_lines = ["%08x%06x" % (N, value) for N, value in self.llrs]
        return event_lines, llr_lines

    # SUMMARY

    def summary(self, settle):
        channel = self.channel
        trace = self.model.trace
        errors = total = 0
        for item in trace:
            if not item["combined"] or item["n"] < settle:
                continue
            air = self.air_of_edge.get(item["t"])
            if air is None or air in self.silent_air:
                continue
            j = (air - 1) // 2 - LATENCY
            if channel.symbol(j) != tuple(item["d"]):
                errors += 1
            total += 1
        final = self.model.core
        delays = []
        last_air = self.sample_air[-1]
        for f, path in sorted(channel.finger_paths().items()):
            true = float(path.delay_at(np.array([last_air]))[0])
            delays.append("f%d %.3f/%.3f" % (f, (final.da[f] >> 11) / 16.0, true))
        ser = errors / total if total else float("nan")
        lock = "locked" if final.locked else "unlocked"
        masked = sum(1 for mask in self.loose.values() if mask)
        return ("%-12s SER %.4f over %d symbols, %s, M %d, fingers locked 0x%02x, %d LLRs, "
                "%d masked reads\n    delays D/true: %s" % (
                    self.name, ser, total, lock, final.metric_m, final.finger_lock(),
                    len(self.llrs), masked, ", ".join(delays)))


def frame_phase(case, N):
    """Start edge of the first back-to-back frame at or after N for a regular sample stream."""
    for edge, air in zip(case.sample_edges, case.sample_air):
        if edge >= N - 2 and air % 2 == 1:
            return edge + 2
    raise ValueError("no odd sample after %d" % N)


def reset_start(case, N0=2):
    case.axi_reset(N0, 1)
    case.core_reset(N0, 1)
    return N0 + 6


def overdrive(case, N, seed, phases):
    """Full-scale samples, the largest start weights, no hold-off and a zero finger level, so
    that u, e and the taps run into their limits. Each phase gives a BSHIFT and a symbol count."""
    rng = np.random.default_rng(seed)
    N = case.write(N, REG["DFE_HOLDOFF"], 0)
    N = case.write(N, REG["LOCK_LEVEL"], 0x0000FFFF)
    for f in range(FINGERS):
        N = case.write(N, weight_reg(f), 0x7FFF7FFF)
    N = case.write(N, REG["LOAD"], ALL_FINGERS)
    for bshift, symbols in phases:
        N = case.write(N, REG["GAIN"], gain(31, 15, bshift))
        N = case.raw_samples(N, 2 * symbols, rng)
    return N


# CASES

def case_workload():
    rng = np.random.default_rng(1001)
    paths = standard_paths(rng)
    channel = Channel(rng, True, paths, scale=150, noise=4.0, symbols=2100)
    case = Case("workload", channel)
    N = reset_start(case)
    N = case.setup(N, ctrl=3, gain_value=gain(12, 4, 10), holdoff=256, lock_level=0x01000200,
                   finger_en=ALL_FINGERS)
    N = case.samples(N, 4000)
    for f in range(FINGERS):
        case.read(N - 2000 + 16 * f, track_reg(f))
    case.read(N - 1000, REG["STATUS"], "STATUS")
    case.read(N - 900, REG["FINGER_LOCK"], "FINGER_LOCK")
    case.read(N - 800, REG["OVERRUN_COUNT"])
    case.read(N - 700, REG["ID"])
    case.build(N + 40)
    return case, 600


def drift_case(name, seed, qam16, finger, start, stop, symbols, gain_value, scale):
    rng = np.random.default_rng(seed)
    paths = standard_paths(rng, leading=[finger], delays={finger: start})
    for path in paths:
        if path.finger == finger:
            path.drift = (600, 2 * symbols - 1000, stop)
    channel = Channel(rng, qam16, paths, scale=scale, noise=4.0, symbols=symbols + 100)
    case = Case(name, channel)
    N = reset_start(case)
    N = case.setup(N, ctrl=2 | qam16, gain_value=gain_value, holdoff=128, lock_level=0x01000200,
                   finger_en=ALL_FINGERS)
    first = N
    N = case.samples(N, 2 * symbols)
    for edge in range(first + 1600, N, 1600):
        case.read(edge, track_reg(finger))
    case.read(N - 400, REG["STATUS"], "STATUS")
    case.read(N - 300, REG["FINGER_LOCK"], "FINGER_LOCK")
    case.build(N + 40)
    return case, 400


def case_qpsk_drift():
    return drift_case("qpsk_drift", 1012, 0, 0, 100.9375, 102.0, 2700, gain(10, 2, 8), 300)


def case_qam16_drift():
    return drift_case("qam16_drift", 1003, 1, 5, 311.5, 310.25, 2700, gain(12, 4, 10), 150)


def case_core_reset():
    rng = np.random.default_rng(1004)
    late = FINGERS - 2
    paths = standard_paths(rng, leading=[late], delays={late: 400.3})
    channel = Channel(rng, True, paths, scale=150, noise=4.0, symbols=2000)
    case = Case("core_reset", channel)
    starts = channel.start_values()
    N = reset_start(case)
    N = case.setup(N, ctrl=3, gain_value=gain(12, 4, 10), holdoff=256, lock_level=0x01000200,
                   finger_en=ALL_FINGERS, starts=starts)
    N = case.samples(N, 1600)
    case.read(N - 200, REG["STATUS"], "STATUS")
    case.read(N - 120, REG["FINGER_LOCK"], "FINGER_LOCK")

    # reset in mid-traffic, placed between two samples
    low = N - 2
    high = low + 120
    case.core_reset(low, 0)
    case.core_reset(high, 1)
    N = case.samples(N, (high + 2 - N) // 4)
    case.read(low + 4, REG["STATUS"], "STATUS")
    case.read(low + 4, track_reg(late))
    case.read(low + 4, REG["CTRL"])
    case.read(low + 4, REG["GAIN"])
    case.read(low + 4, delay_reg(late))
    case.read(low + 4, weight_reg(late))
    case.write(low + 4, delay_reg(1), starts[1][0] + 3)
    case.write(low + 4, REG["LOAD"], 0x02)
    case.read(low + 4, REG["LOAD"], "LOAD")
    case.read(low + 4, REG["FINGER_LOCK"], "FINGER_LOCK")
    case.read(low + 4, REG["OVERRUN_COUNT"])
    assert case.axi_next <= high, "register traffic overruns the reset"

    case.align()
    first = N
    N = case.samples(N, 2200)
    case.read(first + 60, REG["LOAD"], "LOAD")
    case.read(first + 80, track_reg(1))
    case.read(first + 100, track_reg(late))
    case.read(first + 2400, REG["FINGER_LOCK"], "FINGER_LOCK")
    case.read(N - 800, REG["FINGER_LOCK"], "FINGER_LOCK")
    case.read(N - 700, track_reg(late))
    case.read(N - 600, REG["STATUS"], "STATUS")
    case.read(N - 500, delay_reg(late))
    case.build(N + 40)
    return case, 400


def case_axi_reset():
    rng = np.random.default_rng(1005)
    paths = standard_paths(rng)
    channel = Channel(rng, True, paths, scale=150, noise=4.0, symbols=1900)
    case = Case("axi_reset", channel)
    N = reset_start(case)
    N = case.setup(N, ctrl=3, gain_value=gain(12, 4, 10), holdoff=128, lock_level=0x00C00300,
                   finger_en=ALL_FINGERS)
    first = N
    N = case.samples(N, 3600)

    # The reset is placed so that the copy at F + 1 falls after the clear.
    start = frame_phase(case, first + 4800)
    low = start - 4
    case.read(low - 40, REG["FINGER_EN"])
    case.axi_reset(low, 0)
    case.axi_reset(low + 20, 1)
    case.axi_next = low + 26
    N1 = case.read(low + 26, REG["FINGER_EN"])
    case.read(N1, REG["CTRL"])
    case.read(N1, REG["GAIN"])
    case.read(N1, REG["LOCK_LEVEL"])
    case.read(N1, delay_reg(2))
    case.read(N1, REG["STATUS"], "STATUS")
    case.read(N1, track_reg(2))

    # fingers first, so the reset CTRL (QPSK, no DFE) shows in the LLRs
    N2 = case.write(low + 400, REG["FINGER_EN"], ALL_FINGERS)
    N3 = case.write(N2 + 320, REG["CTRL"], 3)
    case.write(N3, REG["GAIN"], gain(12, 4, 10))
    case.write(N3, REG["LOCK_LEVEL"], 0x00C00300)
    case.write(N3, REG["DFE_HOLDOFF"], 128)
    case.read(N - 400, REG["STATUS"], "STATUS")
    case.read(N - 300, REG["CTRL"])
    case.build(N + 40)
    return case, 800


def case_early_burst():
    rng = np.random.default_rng(1006)
    paths = standard_paths(rng)
    channel = Channel(rng, False, paths, scale=300, noise=6.0, symbols=1500)
    case = Case("early_burst", channel)
    N = reset_start(case)
    N = case.setup(N, ctrl=2, gain_value=gain(10, 2, 8), holdoff=128, lock_level=0x01000200,
                   finger_en=ALL_FINGERS, irq_enable=0x2)
    N = case.samples(N, 600)

    # one odd sample two cycles early
    assert case.air % 2 == 0
    N = case.samples(N, 1)
    N = case.samples(N - 2, 1) + 2
    N = case.samples(N, 400)
    case.read(N - 200, REG["OVERRUN_COUNT"])
    case.read(N - 120, REG["IRQ_STATUS"], "IRQ_STATUS")

    # burst at the maximum legal rate
    N = case.samples(N, 48, spacing=2)
    N = case.samples(N, 200)
    case.read(N - 600, REG["OVERRUN_COUNT"])
    case.read(N - 520, REG["IRQ_STATUS"], "IRQ_STATUS")
    clear = case.write(N - 440, REG["IRQ_STATUS"], 0x2)
    case.read(clear + 8, REG["IRQ_STATUS"], "IRQ_STATUS")
    case.read(clear + 16, REG["OVERRUN_COUNT"])

    # second burst sets the event again
    N = case.samples(N, 24, spacing=2)
    N = case.samples(N, 1200)
    case.read(N - 400, REG["OVERRUN_COUNT"])
    case.read(N - 300, REG["IRQ_STATUS"], "IRQ_STATUS")
    case.build(N + 40)
    return case, 300


def case_loads():
    rng = np.random.default_rng(1007)
    mid_pass = [1, FINGERS - 2]
    paused = 0
    in_reset = 3
    paths = standard_paths(rng, leading=mid_pass)
    channel = Channel(rng, True, paths, scale=150, noise=4.0, symbols=2800)
    case = Case("loads", channel)
    starts = channel.start_values()
    N = reset_start(case)
    N = case.setup(N, ctrl=3, gain_value=gain(12, 4, 10), holdoff=128, lock_level=0x01000200,
                   finger_en=ALL_FINGERS, starts=starts)
    first = N
    N = case.samples(N, 3000)

    # The request is set at F + 8, after the passes of slots 0 and 1, so finger 1 keeps
    # its update in this frame and a later slot takes the load.
    case.write(first + 2000, delay_reg(mid_pass[0]), starts[mid_pass[0]][0] + 8)
    case.write(first + 2000, delay_reg(mid_pass[1]), starts[mid_pass[1]][0] - 8)
    start = frame_phase(case, first + 2400)
    assert start % 2 == 0
    assert case.write(start + 6, REG["LOAD"], 1 << mid_pass[0] | 1 << mid_pass[1]) == start + 6
    case.read(start + 40, REG["LOAD"], "LOAD")
    for delta in (60, 400, 1200, 2400):
        for f in mid_pass:
            case.read(start + delta, track_reg(f))

    # second load while the first is pending, during a pause in traffic
    pause = N + 160
    assert case.air % 2 == 0
    case.write(N + 40, REG["LOAD"], 1 << paused)
    case.read(N + 40, REG["LOAD"], "LOAD")
    case.write(N + 40, REG["LOAD"], 1 << paused)
    case.read(N + 40, REG["LOAD"], "LOAD")
    assert case.axi_next <= pause
    N = case.samples(pause, 1000)
    case.read(pause + 200, REG["LOAD"], "LOAD")
    case.read(pause + 200, track_reg(paused))

    # load written during a core reset
    low = N - 2
    high = low + 80
    case.core_reset(low, 0)
    case.core_reset(high, 1)
    case.write(low + 4, delay_reg(in_reset), starts[in_reset][0] + 4)
    case.write(low + 4, REG["LOAD"], 1 << in_reset)
    case.read(low + 4, REG["LOAD"], "LOAD")
    case.write(low + 4, REG["LOAD"], 1 << in_reset)
    case.read(low + 4, REG["LOAD"], "LOAD")
    case.read(low + 4, track_reg(in_reset))
    assert case.axi_next <= high
    N = case.samples(high + 2, 1400)
    case.read(high + 80, REG["LOAD"], "LOAD")
    case.read(high + 80, track_reg(in_reset))
    case.read(N - 200, REG["STATUS"], "STATUS")
    case.build(N + 40)
    return case, 300


def case_gaps():
    rng = np.random.default_rng(1008)
    paths = standard_paths(rng)
    channel = Channel(rng, True, paths, scale=150, noise=4.0, symbols=1200)
    case = Case("gaps", channel)
    N = reset_start(case)
    N = case.setup(N, ctrl=3, gain_value=gain(12, 4, 10), holdoff=128, lock_level=0x01000200,
                   finger_en=ALL_FINGERS)

    # back to back, with a mid-frame gain change
    first = N
    N = case.samples(N, 400)
    start = frame_phase(case, first + 1200)
    case.write(start + 2, REG["GAIN"], gain(11, 4, 10))

    # frames 16 and 12 cycles apart
    N = case.samples(N, 500, spacing=8)
    first = N
    N = case.samples(N, 500, spacing=6)
    case.write(first + 1203, REG["GAIN"], gain(12, 4, 10))
    case.write(first + 1605, REG["FINGER_EN"], ALL_FINGERS & ~0x08)
    case.read(first + 2000, REG["FINGER_LOCK"], "FINGER_LOCK")

    # irregular spacing
    spacing = iter(rng.integers(4, 9, size=1000))
    first = N
    N = case.samples(N, 800, spacing=lambda: int(next(spacing)))
    case.write(first + 1001, REG["FINGER_EN"], ALL_FINGERS)
    case.write(first + 2001, REG["CTRL"], 1)
    case.write(first + 3001, REG["CTRL"], 3)
    case.read(N - 400, track_reg(3))
    case.read(N - 300, REG["STATUS"], "STATUS")
    case.read(N - 200, REG["OVERRUN_COUNT"])

    # overdrive at the end, slow tap steps and then fast ones
    N = overdrive(case, N + 40, 1010, [(4, 1000), (3, 2000)])
    case.build(N + 40)
    return case, 300


def case_lock_irq():
    rng = np.random.default_rng(1009)
    paths = standard_paths(rng)
    channel = Channel(rng, False, paths, scale=300, noise=6.0, symbols=1500)
    case = Case("lock_irq", channel)
    N = reset_start(case)
    N = case.setup(N, ctrl=2, gain_value=gain(10, 2, 8), holdoff=128, lock_level=0x01000200,
                   finger_en=ALL_FINGERS, irq_enable=0x1)
    first = N
    N = case.samples(N, 750)

    # acquisition
    case.read(first + 1200, REG["IRQ_STATUS"], "IRQ_STATUS")
    case.read(first + 1200, REG["STATUS"], "STATUS")
    clear = case.write(first + 1200, REG["IRQ_STATUS"], 0x1)
    case.read(clear + 8, REG["IRQ_STATUS"], "IRQ_STATUS")
    case.read(clear + 8, REG["FINGER_LOCK"], "FINGER_LOCK")

    # fingers disabled, then enabled again
    case.write(first + 1400, REG["FINGER_EN"], 0x00)
    case.read(first + 1500, REG["STATUS"], "STATUS")
    case.read(first + 1500, REG["IRQ_STATUS"], "IRQ_STATUS")
    case.read(first + 1500, REG["FINGER_LOCK"], "FINGER_LOCK")
    clear = case.write(first + 1500, REG["IRQ_STATUS"], 0x1)
    case.read(clear + 8, REG["IRQ_STATUS"], "IRQ_STATUS")
    case.write(first + 1800, REG["FINGER_EN"], ALL_FINGERS)
    case.read(first + 2800, REG["STATUS"], "STATUS")
    case.read(first + 2800, REG["IRQ_STATUS"], "IRQ_STATUS")
    clear = case.write(first + 2800, REG["IRQ_STATUS"], 0x1)
    case.read(clear + 8, REG["IRQ_STATUS"], "IRQ_STATUS")

    # The signal is removed for 140 samples beyond the largest path delay, so every finger fades.
    silent = N
    longest = max(path.delay for path in paths)
    N = case.samples(N, 2 * int(longest / 2) + 140, silent=True)
    case.read(silent + 1600, REG["STATUS"], "STATUS")
    case.read(silent + 1600, REG["FINGER_LOCK"], "FINGER_LOCK")
    case.read(N - 120, REG["STATUS"], "STATUS")
    case.read(N - 120, REG["IRQ_STATUS"], "IRQ_STATUS")
    case.read(N - 120, REG["FINGER_LOCK"], "FINGER_LOCK")
    case.build(N + 40)
    return case, 150


CASES = [case_workload, case_qpsk_drift, case_qam16_drift, case_core_reset, case_axi_reset,
         case_early_burst, case_loads, case_gaps, case_lock_irq]


def generate(out_dir, verbose=True):
    written = []
    for builder in CASES:
        case, settle = builder()
        event_lines, llr_lines = case.lines()
        folder = os.path.join(out_dir, case.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "events.hex"), "w") as handle:
            handle.write("\n".join(event_lines) + "\n")
        with open(os.path.join(folder, "llr.hex"), "w") as handle:
            handle.write("\n".join(llr_lines) + "\n")
        written.append(case.name)
        if verbose:
            end = case.events_final[-1][0]
            print("%s\n    %d core cycles, %d events" % (case.summary(settle), end, len(event_lines)))
    return written


def check():
    with tempfile.TemporaryDirectory() as scratch:
        names = generate(scratch, verbose=False)
        failures = []
        present = sorted(entry for entry in os.listdir(CASES_DIR)
                         if os.path.isdir(os.path.join(CASES_DIR, entry)))
        for name in sorted(set(present) - set(names)):
            failures.append(os.path.join("tests", "cases", name) + " is not generated")
        for name in names:
            for file_name in ("events.hex", "llr.hex"):
                fresh = os.path.join(scratch, name, file_name)
                stored = os.path.join(CASES_DIR, name, file_name)
                relative = os.path.join("tests", "cases", name, file_name)
                if not os.path.exists(stored):
                    failures.append(relative + " is missing")
                elif not filecmp.cmp(fresh, stored, shallow=False):
                    failures.append(relative + " differs from the generator output")
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("tests/cases matches model/gen_cases.py (%d cases)" % len(names))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    args = parser.parse_args()
    if args.check:
        return check()
    generate(CASES_DIR)
    return 0


if __name__ == "__main__":
    sys.exit(main())
