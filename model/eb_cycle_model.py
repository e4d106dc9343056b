#!/usr/bin/env python3
# Elastic-buffer cycle model

import argparse
import math

CORE_PERIOD = 1.0
SKIP_SPACING = 1024
FRAME = 32
DEPTHS = (6, 8, 12)
DRIFTS_PPM = (-600, -300, 0, 300, 600)
SKEW_STEP = 1.0 / 16

# A pointer change that reaches the first stage less than this before an edge
# is taken to resolve one edge late, which is the worst case for latency.
SETUP_WINDOW = 0.05

# The overwriting write must follow the read sample by at least this much,
# so that the partition's output register never samples a changing entry.
READ_GUARD = 0.05


def words_written(time, phase, rx_period):
    if time < phase:
        return 0
    return math.floor((time - phase) / rx_period) + 1


def run_read_control(drift_ppm, phase, gray_delay, read_ahead, first_slot, cycles, registered_address=False):
    """Step the latest module and the read control, and return what was seen.

    The latest module writes word n at phase + n * rx_period, word 0 being the
    marker. Its Gray pointer reaches the first synchronizer stage gray_delay
    later. The read control registers its read address from the second stage,
    and the partition samples the entry one edge after that. With read_ahead
    above zero the control counts that many unseen words as written, because
    the write side never stalls once the marker is in, and it starts at entry
    read_ahead instead of the marker.
    """
    rx_period = CORE_PERIOD / (1 + drift_ppm * 1e-6)
    stage1 = 0
    stage2 = 0
    read_pointer = None
    issued = None
    largest_lag = 0.0
    smallest_lag = math.inf
    largest_age = 0
    largest_fill = 0
    drops = 0
    bubbles = 0

    for edge in range(1, cycles):
        now = edge * CORE_PERIOD

        # sample the word issued at the previous edge
        if registered_address and issued is not None:
            lag = now - (phase + issued * rx_period)
            largest_lag = max(largest_lag, lag)
            smallest_lag = min(smallest_lag, lag)

        # start once the marker is visible
        if read_pointer is None and stage2 >= 1:
            read_pointer = read_ahead

        # decide the read from the second stage before this edge
        issued = None
        if read_pointer is not None:
            fill = stage2 + read_ahead - read_pointer
            largest_fill = max(largest_fill, fill)
            largest_age = max(largest_age, words_written(now, phase, rx_period) - stage2)
            slot = first_slot + read_pointer
            if slot % SKIP_SPACING == SKIP_SPACING - 1 and fill >= 2:
                issued = read_pointer + 1
                read_pointer += 2
                drops += 1
            elif fill >= 1:
                issued = read_pointer
                read_pointer += 1
            else:
                bubbles += 1

        # sample at the end of the decision cycle
        if not registered_address and issued is not None:
            lag = now - (phase + issued * rx_period)
            largest_lag = max(largest_lag, lag)
            smallest_lag = min(smallest_lag, lag)

        # clock the two-stage synchronizer
        stage2 = stage1
        stage1 = words_written(now - gray_delay - SETUP_WINDOW, phase, rx_period)

    return {
        "rx_period": rx_period,
        "largest_lag": largest_lag,
        "smallest_lag": smallest_lag,
        "largest_age": largest_age,
        "largest_fill": largest_fill,
        "drops": drops,
        "bubbles": bubbles,
    }


def overwritten(result, depth, skew):
    """True when the earliest module, skew words ahead, overwrites an entry before its read.

    The earliest module writes word n + depth at the latest module's write time
    of word n plus (depth - skew) word periods.
    """
    room = (depth - skew) * result["rx_period"]
    return result["largest_lag"] + READ_GUARD >= room


def skew_tolerance(result, depth):
    skew = 0.0
    while not overwritten(result, depth, skew + SKEW_STEP):
        skew += SKEW_STEP
    if overwritten(result, depth, skew):
        return -SKEW_STEP
    return skew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gray-delay", type=float, default=0.2,
                        help="Gray bus delay in ns, register clock pin to first stage")
    parser.add_argument("--read-ahead", type=int, default=0,
                        help="words read beyond the visible pointer (0 is the planned rule)")
    parser.add_argument("--registered-address", action="store_true",
                        help="register the read address before the partition samples (the first plan)")
    parser.add_argument("--phases", type=int, default=32)
    parser.add_argument("--cycles", type=int, default=40000)
    args = parser.parse_args()

    print(f"Gray bus delay {args.gray_delay:.3f} ns, setup window {SETUP_WINDOW:.3f} ns, "
          f"read guard {READ_GUARD:.3f} ns")
    print(f"read ahead {args.read_ahead} words, {args.phases} phases, {args.cycles} cycles per run, "
          f"drifts {DRIFTS_PPM} ppm")

    # sweep drift and phase
    tolerance = {depth: math.inf for depth in DEPTHS}
    largest_lag = 0.0
    smallest_lag = math.inf
    largest_age = 0
    largest_fill = 0
    for drift in DRIFTS_PPM:
        worst_lag = 0.0
        for step in range(args.phases):
            phase = step * CORE_PERIOD / args.phases

            # spread the first SKIP over the frames, since the worst drift lag
            # needs a drift step just after a SKIP
            first_slot = FRAME * (step * 7 % FRAME)
            result = run_read_control(drift, phase, args.gray_delay, args.read_ahead,
                                      first_slot, args.cycles, args.registered_address)
            smallest_lag = min(smallest_lag, result["smallest_lag"])
            worst_lag = max(worst_lag, result["largest_lag"])
            largest_age = max(largest_age, result["largest_age"])
            largest_fill = max(largest_fill, result["largest_fill"])
            for depth in DEPTHS:
                tolerance[depth] = min(tolerance[depth], skew_tolerance(result, depth))
        largest_lag = max(largest_lag, worst_lag)
        print(f"  drift {drift:+5d} ppm: largest write-to-read lag {worst_lag:.3f} ns, "
              f"last run {result['drops']} drops, {result['bubbles']} bubbles")

    # report the tolerance per depth
    print(f"largest lag of the latest module: {largest_lag:.3f} ns")
    print(f"smallest lag from a write to its read sample: {smallest_lag:.3f} ns")
    if smallest_lag <= READ_GUARD:
        print("FAIL a word was read before it was written")
        raise SystemExit(1)
    print(f"largest visible fill of the latest module: {largest_fill} words")
    print(f"largest Gray-bus age: {largest_age} words written but not yet visible "
          f"to the read control")
    passed = True
    for depth in DEPTHS:
        whole = math.floor(tolerance[depth])
        expected = depth - 4
        verdict = "ok" if whole >= expected else "short"
        passed = passed and whole >= expected
        print(f"  depth {depth:2d}: skew tolerance {tolerance[depth]:.4f} words, "
              f"{whole} whole words, expected {expected}: {verdict}")
    print("PASS" if passed else "FAIL", "skew tolerance against EB_DEPTH - 4")
    raise SystemExit(0 if passed else 1)


if __name__ == "__main__":
    main()
