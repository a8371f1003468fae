#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("out")
    args = parser.parse_args()

    # The reset value is the register's only assignment of a constant
    constant = re.compile(rf"^\s*{re.escape(args.register)}\s*<=\s*\d*'[bdh][0-9a-fA-F_]+\s*;\s*$")
    lines = Path(args.source).read_text().splitlines(keepends=True)
    found = [number for number, line in enumerate(lines) if constant.match(line)]
    if len(found) != 1:
        print(f"drop_reset: {len(found)} constant assignments of {args.register} in {args.source}, expected 1")
        return 1
    removed = lines.pop(found[0])
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(lines))
    print(f"drop_reset: {args.source} line {found[0] + 1} left out: {removed.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
