#!/usr/bin/env python3
import argparse
import filecmp
import os
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import rdfe_model as rm  # noqa: E402

FINGERS = 6
CASE_DIR = os.path.join(ROOT, "tests", "feedback_width")

WEIGHT_ADDR = 0x104
CTRL_ADDR = 0x004
FINGER_EN_ADDR = 0x008
GAIN_ADDR = 0x00C
HOLDOFF_ADDR = 0x010
LOCK_LEVEL_ADDR = 0x014

UNIT_WEIGHT = 0x00004000                   # w = 1, so zO = 16 x with the reset delay of 4 samples
GAIN = 31 | 15 << 8 | 0 << 16              # WSHIFT 31, DSHIFT 15, BSHIFT 0
FROZEN = 0xFFFF

SPACING = 4
SAMPLES = 128                              # per phase, 64 symbols
TRAIN = 24                                 # symbol whose error sets every tap
FIRST_COMBINED = 3                         # W >= (64 >> 4) + 3 from symbol 3 on
HOLDOFF = TRAIN - FIRST_COMBINED + 1       # combined symbols up to and including TRAIN

LIMIT = 1 << 21                            # largest magnitude of a 22-bit sum
TAP_MAX = 32767
TAP_MIN = -32768

# Each phase holds the odd samples of branch 0 at one point, so u = z = 16 x and
# every decision is that point until the training symbol. Its point makes the
# error of that symbol large in one part only, and with BSHIFT 0 the single tap
# pass saturates all sixteen taps. The taps are then frozen by the hold-off, and
# the feedback keeps the decisions where they were, in one part at close to
# 16 x 6 x 2^15.
PHASES = [
    {"name": "I", "steady": (192, 192), "train": (-2047, 192),
     "taps": (TAP_MIN, TAP_MAX), "part": 0},
    {"name": "Q", "steady": (-192, -192), "train": (-192, 2047),
     "taps": (TAP_MIN, TAP_MIN), "part": 1},
]


# EVENTS

def word(branch0):
    i, q = branch0
    return (i & 0xFFF) << 12 | q & 0xFFF


def write(N, address, data):
    require(N % 2 == 0, "register write at odd edge %d" % N)
    return (N, rm.AXI_WRITE, address, data & 0xFFFFFFFF | 0xF << 32)


def phase_samples(first, phase):
    events = []
    for k in range(SAMPLES):
        point = (0, 0)
        if k % 2:
            point = phase["train"] if (k + 3) // 2 == TRAIN else phase["steady"]
        events.append((first + SPACING * k, rm.SAMPLE, 0, word(point)))
    return events, first + SPACING * SAMPLES


def base_events():
    events = [(2, rm.AXI_RESET, 0, 1), (2, rm.CORE_RESET, 0, 1)]
    N = 8
    for address, data in ((WEIGHT_ADDR, UNIT_WEIGHT), (CTRL_ADDR, 3), (GAIN_ADDR, GAIN),
                          (HOLDOFF_ADDR, HOLDOFF), (LOCK_LEVEL_ADDR, 0), (FINGER_EN_ADDR, 1)):
        events.append(write(N, address, data))
        N += 8
    starts = []

    # phase I
    first = N + 8
    samples, N = phase_samples(first, PHASES[0])
    events += samples
    starts.append(first)

    # core reset between the phases clears the taps, and the hold-off is set again
    low = N + 40
    high = low + 40
    events.append((low, rm.CORE_RESET, 0, 0))
    events.append(write(low + 10, HOLDOFF_ADDR, HOLDOFF))
    events.append((high, rm.CORE_RESET, 0, 1))

    # phase Q
    first = high + 4
    samples, N = phase_samples(first, PHASES[1])
    events += samples
    starts.append(first)
    events.append((N + 40, rm.END, 0, 0))
    return events, starts


# MODEL

# The core records the feedback of every symbol and can wrap it to fewer bits.
class WatchedCore(rm.Core):
    def __init__(self, fingers, wrap_bits=(None, None)):
        self.wrap_bits = wrap_bits
        self.feedback = []
        super().__init__(fingers)

    def decide(self, frame, cfg, writes):
        fb = [0, 0]
        if cfg.dfe_en:
            taps = list(frame.taps)
            taps[0] = self.tap(0)
            for k in range(1, rm.TAPS + 1):
                d_i, d_q = self.decision(frame.n - k)
                b_i, b_q = taps[k - 1]
                fb[0] += b_i * d_i - b_q * d_q
                fb[1] += b_i * d_q + b_q * d_i
        self.feedback.append((frame.F, frame.n, tuple(fb), [self.tap(i) for i in range(rm.TAPS)]))

        # The model subtracts the full feedback, so z is moved by the wrapped-off part.
        z = frame.z
        shifted = list(z)
        for part, bits in enumerate(self.wrap_bits):
            if bits:
                shifted[part] += fb[part] - rm.signed(fb[part], bits)
        frame.z = tuple(shifted)
        super().decide(frame, cfg, writes)
        frame.z = z


def run(events, wrap_bits=(None, None)):
    model = rm.Model(events, FINGERS, trace=True)
    model.core = WatchedCore(FINGERS, wrap_bits)
    llrs, _ = model.run()
    return model, llrs


# The frozen hold-off is committed inside the frame that runs the pass of TRAIN,
# after that frame's configuration copy and before the next one.
def freeze_writes(events, starts):
    model, _ = run(events)
    frame_starts = {}
    for item in model.trace:
        frame_starts.setdefault(item["t"], item["F"])
    writes = []
    for first in starts:
        train_frame = first + SPACING * (2 * TRAIN + 1)
        pass_frame = frame_starts[train_frame + 2 * SPACING]
        next_frame = frame_starts[train_frame + 4 * SPACING]
        N = pass_frame + 2
        require(pass_frame + 1 <= N + 2 <= next_frame, "the hold-off write misses its frame")
        writes.append(write(N, HOLDOFF_ADDR, FROZEN))
    return writes


def build():
    events, starts = base_events()
    events = sorted(events + freeze_writes(events, starts), key=lambda event: (event[0], event[1]))
    model, llrs = run(events)
    return events, llrs, verify(model, llrs, events, starts)


# PLAN CHECKS

def require(condition, message):
    if not condition:
        raise SystemExit("FAIL " + message)


def verify(model, llrs, events, starts):
    lines = []
    feedback = model.core.feedback
    reset_high = [event[0] for event in events if event[1] == rm.CORE_RESET and event[3]][-1]
    for index, phase in enumerate(PHASES):
        first = starts[index]
        last = reset_high if index == 0 else events[-1][0]
        symbols = [item for item in feedback if first <= item[0] < last]
        part = phase["part"]

        # Taps 1 and 2 of the pass of TRAIN are written after u(TRAIN + 1).
        for item in symbols:
            taps = item[3] if item[1] <= TRAIN else item[3][:2] if item[1] == TRAIN + 1 else []
            require(all(tap == (0, 0) for tap in taps), "phase %s: taps moved before training" % phase["name"])
            if item[1] >= TRAIN + 2:
                require(all(tap == phase["taps"] for tap in item[3]),
                        "phase %s: taps at symbol %d are not %s" % (phase["name"], item[1], phase["taps"]))

        over = [item for item in symbols if abs(item[2][part]) >= LIMIT]
        require(len(over) >= 32, "phase %s: feedback past 2^21 in %d symbols" % (phase["name"], len(over)))
        require(all(abs(item[2][1 - part]) < LIMIT for item in symbols),
                "phase %s: the other part passes 2^21" % phase["name"])
        peak = max(abs(item[2][part]) for item in symbols)
        require(peak < 1 << 23, "phase %s: feedback of %d needs more than 24 bits" % (phase["name"], peak))

        # Each part wrapped alone to 22 bits must change the LLRs of this phase.
        wrap_bits = (22, None) if part == 0 else (None, 22)
        _, wrapped = run(events, wrap_bits)
        require(len(wrapped) == len(llrs), "a 22-bit feedback changes the pulse count")
        changed = [a for a, b in zip(llrs, wrapped) if first <= a[0] < last and a != b]
        require(changed, "phase %s: a 22-bit feedback gives the same LLRs" % phase["name"])
        lines.append("phase %s: feedback past 2^21 in %d symbols, peak %d, taps %s; a 22-bit sum "
                            "changes %d pulses, the first at edge %d" % (
                                phase["name"], len(over), peak, phase["taps"], len(changed), changed[0][0]))
    return lines


# FILES

def write_case(folder, events, llrs):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "events.hex"), "w") as handle:
        for N, kind, arg, data in events:
            handle.write("%08x%02x%06x%024x\n" % (N, kind, arg, data))
    with open(os.path.join(folder, "llr.hex"), "w") as handle:
        for N, value in llrs:
            handle.write("%08x%06x\n" % (N, value))


def main():
    parser = argparse.ArgumentParser(description="Generate the feedback width case from the reference model.")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--case", default=CASE_DIR, help="case folder to write or compare")
    args = parser.parse_args()
    folder = os.path.relpath(args.case)
    events, llrs, lines = build()
    if not args.check:
        write_case(args.case, events, llrs)
        for line in lines:
            print(line)
        print("%d events, %d LLRs, end at edge %d" % (len(events), len(llrs), events[-1][0]))
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        write_case(scratch, events, llrs)
        failures = []
        for name in ("events.hex", "llr.hex"):
            stored = os.path.join(args.case, name)
            if not os.path.exists(stored):
                failures.append("%s/%s is missing" % (folder, name))
            elif not filecmp.cmp(os.path.join(scratch, name), stored, shallow=False):
                failures.append("%s/%s differs from the generator output" % (folder, name))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("%s matches tests/feedback_width_case.py" % folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
