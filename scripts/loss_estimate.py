#!/usr/bin/env python3
"""Share of events lost to overflow when six-channel events arrive at random at a given rate."""
import argparse
import os
import random
import re

FIT_CYCLES = 136
FIFO_DEPTH = 8
LANE_SLOTS = 2          # one record fitting, one in the input buffer


def core_period(grade, periods="constraints/periods.sdc"):
    """The core_clk period of a speed grade, as the constraints give it."""
    with open(periods) as source:
        match = re.search(r"set core_period \[dict get \{([^}]*)\}", source.read())
    if not match:
        raise SystemExit(f"no core period in {periods}")
    table = dict(zip(*[iter(match.group(1).split())] * 2))
    if grade not in table:
        raise SystemExit(f"no speed grade {grade} in {periods}")
    return float(table[grade])


def lost_share(rate_hz, events, lanes, window_ns, channels, seed, core_ns):
    random.seed(seed)
    fit_ns = FIT_CYCLES * core_ns
    fifo = []                                # times at which queued records became readable
    lane_done = [[] for _ in range(lanes)]   # completion times of the records each lane holds
    lost = 0
    now = 0.0

    def drain(until):
        while fifo:
            best_lane, best_time = None, None
            for lane, done in enumerate(lane_done):
                free_at = 0.0 if len(done) < LANE_SLOTS else done[-LANE_SLOTS]
                start = max(free_at, fifo[0])
                if best_time is None or start < best_time:
                    best_lane, best_time = lane, start
            if best_time > until:
                return
            fifo.pop(0)
            done = lane_done[best_lane]
            finish = max(done[-1] if done else 0.0, best_time) + fit_ns
            done.append(finish)
            lane_done[best_lane] = [t for t in done if t > best_time]

    for _ in range(events):
        now += random.expovariate(rate_hz) * 1e9
        close = now + window_ns
        drain(close)
        if len(fifo) + channels <= FIFO_DEPTH:
            fifo.extend([close] * channels)
        else:
            lost += 1
    return lost / events


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--events", type=int, default=50000)
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--window-ns", type=float, default=320.0)
    parser.add_argument("--channels", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--grade", default=os.environ.get("SPEED_GRADE", "2.0"))
    args = parser.parse_args()
    core_ns = core_period(args.grade)
    print(f"speed grade {args.grade}, core_clk {core_ns} ns")
    print("rate_kevents_s lost_pct delivered_kevents_s")
    for rate in (100e3, 150e3, 200e3, 250e3, 290e3, 362e3):
        share = lost_share(rate, args.events, args.lanes, args.window_ns, args.channels, args.seed, core_ns)
        print(f"{rate / 1e3:.0f} {100 * share:.1f} {rate * (1 - share) / 1e3:.0f}")


if __name__ == "__main__":
    main()
