#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as gc  # noqa: E402

# Every finger on a short path, so that all six are ready again soon after a
# core reset. The quarter samples keep the interpolators off their end points.
DELAYS = {0: 30.25, 1: 60.75, 2: 90.5, 3: 120.25, 4: 150.75, 5: 180.5}
LANE_ONE = [f for f in range(gc.FINGERS) if f % 2 == 1]
RESET_EDGES = 64
SWEEP = 8  # core resets, one for each edge of a frame


def core_reset_sweep(case, N, samples_between, reads, count):
    """A core reset in mid-traffic for each edge of the frame, each followed by register reads
    at every AXI slot while the fingers reload, become ready and update again. The samples go
    on through the reset, which the block drops."""
    for phase in range(SWEEP):
        start = gc.frame_phase(case, N - 40)
        low = start + phase
        high = low + RESET_EDGES
        case.core_reset(low, 0)
        case.core_reset(high, 1)
        N = case.samples(N, (high + 5 - N) // 4)
        case.align()
        first = N
        N = case.samples(N, samples_between)
        edge = high + 8
        for index in range(count):
            edge = case.read(edge, *reads[index % len(reads)]) + 8
        assert edge < N - 40, "reads overrun the traffic after reset %d" % phase
        case.read(first + 4 * samples_between - 200, gc.REG["STATUS"], "STATUS")
    return N


# CASES

def case_hold_lane_points():
    rng = np.random.default_rng(1101)
    paths = gc.standard_paths(rng, delays=DELAYS)
    for path in paths:
        if path.finger in (3, 5):
            path.drift = (600, 6000, path.delay + (0.75 if path.finger == 3 else -0.5))
    channel = gc.Channel(rng, True, paths, scale=150, noise=4.0, symbols=7500)
    case = gc.Case("hold_lane_points", channel)
    N = gc.reset_start(case)
    N = case.setup(N, ctrl=3, gain_value=gc.gain(12, 3, 10), holdoff=128, lock_level=0x01000200,
                   finger_en=gc.ALL_FINGERS)
    N = case.samples(N, 1200)
    for f in LANE_ONE:
        case.read(N - 400 + 16 * f, gc.track_reg(f))
    tracks = [(gc.track_reg(f),) for f in LANE_ONE]
    N = core_reset_sweep(case, N, 700, tracks, 240)
    for f in LANE_ONE:
        case.read(N - 400 + 16 * f, gc.track_reg(f))
    case.build(N + 40)
    return case, 300


def case_hold_lock_metrics():
    rng = np.random.default_rng(1102)
    paths = gc.standard_paths(rng, delays=DELAYS)
    channel = gc.Channel(rng, False, paths, scale=300, noise=6.0, symbols=7500)
    case = gc.Case("hold_lock_metrics", channel)
    N = gc.reset_start(case)
    N = case.setup(N, ctrl=2, gain_value=gc.gain(10, 2, 8), holdoff=128, lock_level=0x01000200,
                   finger_en=gc.ALL_FINGERS)
    N = case.samples(N, 1200)
    case.read(N - 400, gc.REG["FINGER_LOCK"], "FINGER_LOCK")
    locks = [(gc.REG["FINGER_LOCK"], "FINGER_LOCK")]
    N = core_reset_sweep(case, N, 700, locks, 240)
    case.read(N - 400, gc.REG["FINGER_LOCK"], "FINGER_LOCK")
    case.build(N + 40)
    return case, 300


HOLD_CASES = [case_hold_lane_points, case_hold_lock_metrics]


def main():
    # The checks take every case of the folder, and a plain run writes these alone.
    checking = any(argument.startswith(("--check", "--frozen")) for argument in sys.argv[1:])
    gc.CASES = gc.CASES + HOLD_CASES if checking else HOLD_CASES
    status = gc.main()
    if checking and status == 0:
        print("%d of them from model/gen_hold_cases.py" % len(HOLD_CASES))
    return status


if __name__ == "__main__":
    sys.exit(main())
