#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def scan_input(text, instance):
    name = re.escape(instance)
    start = re.search(rf"(?:\\{name}|\b{name})\s+\(", text)
    if start is None:
        raise SystemExit(f"break_chain: no instance {instance}")
    end = text.index(";", start.end())
    pin = re.compile(r"\.SCD\(\s*(\\\S+\s|[^\s)]+)\s*\)").search(text, start.end(), end)
    if pin is None:
        raise SystemExit(f"break_chain: {instance} has no SCD connection")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--first", type=int, default=100)
    parser.add_argument("--second", type=int, default=200)
    args = parser.parse_args()

    chain = json.loads(Path(args.chains).read_text())[args.chain]["flops"]
    first = chain[args.first]
    second = chain[args.second]
    text = Path(args.netlist).read_text()

    # Swapping the scan inputs of two flip-flops of one chain shortens it by their distance and
    # leaves the flip-flops between them in a closed loop
    spans = sorted([scan_input(text, first), scan_input(text, second)])
    (a_start, a_end), (b_start, b_end) = spans
    a_net = text[a_start:a_end]
    b_net = text[b_start:b_end]
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    Path(args.out).write_text(text)
    print(f"chain {args.chain}: scan inputs of {first} (position {args.first}) and {second} "
          f"(position {args.second}) swapped ({a_net.strip()} and {b_net.strip()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
