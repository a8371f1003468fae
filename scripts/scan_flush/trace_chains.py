#!/usr/bin/env python3
import argparse
import json
import sys
from collections import deque
from pathlib import Path

from netlist import read_liberty, read_netlist


def classify(cells):
    buffers = {}
    for cell in cells.values():
        inputs = [pin for pin, direction in cell.direction.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.direction.items() if direction == "output"]
        if cell.storage or len(inputs) != 1 or len(outputs) != 1:
            continue
        function = cell.function.get(outputs[0], "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            buffers[cell.name] = (inputs[0], outputs[0], 0)
        elif function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
            buffers[cell.name] = (inputs[0], outputs[0], 1)
    scan = {name for name, cell in cells.items() if cell.storage == "ff" and "SCD" in cell.direction}
    latches = {name for name, cell in cells.items() if cell.storage == "latch" and "D" in cell.direction}
    return buffers, scan, latches


# FORWARD THROUGH BUFFERS
# Every chain element that a net reaches through buffers and inverters, with the inversion on the way
def reach(netlist, net, buffers, scan, latches):
    found = []
    queue = deque([(net, 0)])
    seen = {net}
    while queue:
        current, parity = queue.popleft()
        if netlist.ports.get(current) == "output" and current.startswith("scan_out["):
            found.append(("port", current, parity))
        for instance, pin in netlist.loads.get(current, []):
            cell, pins = netlist.instances[instance]
            if cell in buffers and pin == buffers[cell][0]:
                following = pins.get(buffers[cell][1])
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, parity ^ buffers[cell][2]))
            elif cell in scan and pin == "SCD":
                found.append(("flop", instance, parity))
            elif cell in latches and pin == "D":
                found.append(("latch", instance, parity))
    return found


def output_net(pins):
    if pins.get("Q") is not None:
        return pins["Q"], 0
    if pins.get("Q_N") is not None:
        return pins["Q_N"], 1
    return None, 0


def trace(netlist, index, buffers, scan, latches):
    net = f"scan_in[{index}]"
    parity = 0
    flops = []
    lockups = []
    visited = set()
    while True:
        found = reach(netlist, net, buffers, scan, latches)
        if not found:
            return flops, lockups, parity, f"stops at net {net} after {len(flops)} flip-flops"
        if len(found) > 1:
            names = ", ".join(name for _, name, _ in found[:4])
            return flops, lockups, parity, f"branches at net {net} to {names}"
        kind, name, step = found[0]
        parity ^= step
        if kind == "port":
            if name != f"scan_out[{index}]":
                return flops, lockups, parity, f"ends on {name}"
            return flops, lockups, parity, None
        if name in visited:
            return flops, lockups, parity, f"loops back to {name} after {len(flops)} flip-flops"
        visited.add(name)
        (flops if kind == "flop" else lockups).append(name)
        net, step = output_net(netlist.instances[name][1])
        if net is None:
            return flops, lockups, parity, f"{name} drives nothing"
        parity ^= step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ferrite_mvt")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--mark", action="append", default=[], help="name part of flip-flops to locate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    buffers, scan, latches = classify(cells)
    netlist = read_netlist(args.netlist, args.top, cells)

    chains = []
    failures = 0
    for index in range(args.chains):
        flops, lockups, parity, problem = trace(netlist, index, buffers, scan, latches)
        chains.append({"index": index, "length": len(flops), "invert": parity, "lockups": lockups,
                       "flops": flops})
        if problem:
            failures += 1
            print(f"chain {index}: {problem}")
        else:
            print(f"chain {index}: {len(flops)} flip-flops, {len(lockups)} lockup latches, "
                  f"{'inverting' if parity else 'not inverting'}")

    # COVERAGE
    all_scan = [name for name in netlist.order if netlist.instances[name][0] in scan]
    in_chain = {name for chain in chains for name in chain["flops"]}
    missing = [name for name in all_scan if name not in in_chain]
    print(f"scan flip-flops: {len(all_scan)} in the netlist, {len(in_chain)} in chains")
    if missing:
        failures += 1
        print(f"not in any chain: {len(missing)}, first {', '.join(missing[:5])}")

    for mark in args.mark:
        for chain in chains:
            for position, name in enumerate(chain["flops"]):
                if mark in name:
                    print(f"{name}: chain {chain['index']}, position {position} from scan_in")

    if failures:
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.json").write_text(json.dumps(chains, indent=1) + "\n")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    (out / "chains.svh").write_text(
        f"localparam int CHAIN_COUNT = {args.chains};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{{{inverts}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
