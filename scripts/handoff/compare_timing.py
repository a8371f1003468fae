#!/usr/bin/env python3
import argparse
import re
import sys

CHECK_NAMES = {"setup": "input setup", "hold": "input hold", "out_max": "clock to output, late",
               "out_min": "clock to output, early"}


def wrapper(netlist, output, top="ferrite_mvt"):
    """A top with the block's ports, each wired straight to the one instance of the view."""
    declarations = []
    with open(netlist) as source:
        inside = False
        for line in source:
            if line.startswith(f"module {top} "):
                inside = True
            elif inside and re.match(r"\s*(input|output|inout)\b", line):
                declarations.append(line.strip())
            elif inside and re.match(r"\s*(wire|endmodule)\b", line):
                break
    names = [re.sub(r";$", "", declaration).split()[-1] for declaration in declarations]
    if not names:
        sys.exit(f"compare_timing: no ports of {top} in {netlist}")
    with open(output, "w") as out:
        out.write(f"module {top}_view ({', '.join(names)});\n")
        for declaration in declarations:
            out.write(f"  {declaration}\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f"  {top} u_block (\n    {connections});\nendmodule\n")
    print(f"wrapper: {len(names)} ports of {top} in {output}")


def read_table(path):
    rows = {}
    with open(path) as table:
        for line in table:
            port, clock, check, slack, start, end = line.rstrip("\n").split("\t")
            rows[(port, clock, check)] = (float(slack), start, end)
    return rows


def compare(block_path, view_path, label, tolerance):
    block = read_table(block_path)
    view = read_table(view_path)
    faults = []
    worst = None
    for key in sorted(set(block) | set(view)):
        port, clock, check = key
        if key not in view:
            faults.append(f"{port} ({clock}, {CHECK_NAMES[check]}): timed in the block to {block[key][2]}, "
                          "no arc in the view")
            continue
        if key not in block:
            # A check of the view with no path in the block only makes the top more careful
            continue
        difference = view[key][0] - block[key][0]
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > tolerance:
            side = "optimistic" if difference > 0 else "pessimistic"
            faults.append(f"{port} ({clock}, {CHECK_NAMES[check]}): slack {view[key][0]:.3f} ns in the view, "
                          f"{block[key][0]:.3f} ns in the block ({side} by {abs(difference) * 1000:.0f} ps), "
                          f"block path {block[key][1]} to {block[key][2]}")
    compared = len(set(block) & set(view))
    if worst is not None:
        difference, (port, clock, check) = worst
        start, end = block[(port, clock, check)][1:]
        print(f"timing {label}: {compared} port checks, largest difference {difference * 1000:+.1f} ps at {port} "
              f"({clock}, {CHECK_NAMES[check]}), block path {start} to {end}")
    else:
        faults.append("no port check is timed on both sides")
    for fault in faults[:15]:
        print(f"  {fault}")
    if len(faults) > 15:
        print(f"  and {len(faults) - 15} more")
    print(f"TIMING CHECK {label} {'FAIL' if faults else 'PASS'}: {len(faults)} port checks differ by more than "
          f"{tolerance * 1000:.0f} ps or are missing")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper")
    make.add_argument("netlist")
    make.add_argument("output")
    check = commands.add_parser("compare")
    check.add_argument("block")
    check.add_argument("view")
    check.add_argument("--label", required=True)
    check.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        wrapper(arguments.netlist, arguments.output)
        return 0
    return compare(arguments.block, arguments.view, arguments.label, arguments.tolerance_ps / 1000)


if __name__ == "__main__":
    sys.exit(main())
