#!/usr/bin/env python3
"""Setup slack of each end point in one timing against another, from the speed study's listings."""
import argparse
import sys


def read_ends(path):
    ends = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: not an end point line")
            pin, kind, slack = fields
            if pin not in ends or float(slack) < ends[pin][1]:
                ends[pin] = (kind, float(slack))
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="end points as the sign-off times them")
    parser.add_argument("others", nargs="+", help="LABEL=FILE, end points of the same layout timed otherwise")
    parser.add_argument("--below", type=float, default=2.0, help="only end points with less reference slack (ns)")
    args = parser.parse_args()
    reference = read_ends(args.reference)
    print(f"{'timing':20s} {'ends':>6s} {'optimistic by at most':>22s}  {'pessimistic by at most':>22s}  {'mean':>7s}  worst end point")
    for item in args.others:
        label, _, path = item.partition("=")
        other = read_ends(path)
        # Crossing bounds are left out: they carry no clock latency, so wires move them little
        pins = [pin for pin, (kind, slack) in reference.items()
                if kind != "crossing" and slack < args.below and pin in other]
        if not pins:
            sys.exit(f"{label}: no end point in common with the reference")
        gaps = sorted((other[pin][1] - reference[pin][1], pin) for pin in pins)
        mean = sum(gap for gap, _ in gaps) / len(gaps)
        print(f"{label:20s} {len(gaps):6d} {gaps[-1][0]:+21.3f} ns {gaps[0][0]:+21.3f} ns {mean:+7.3f}  {gaps[-1][1]}")


if __name__ == "__main__":
    main()
