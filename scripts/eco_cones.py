#!/usr/bin/env python3
import argparse
import random
import re
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan_flush"))
from netlist import read_liberty, read_netlist  # noqa: E402

CELL_PREFIX = "eco1_cell_"
NET_PREFIX = "eco1_net_"
VECTOR_BITS = 1 << 16
PASSES = 16


# CELL FUNCTIONS
# Liberty functions as Python expressions on integers that hold one bit a vector
def compile_function(text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b1\b", "ALL", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(expression, text, "eval")


class Library:
    def __init__(self, cells):
        self.cells = cells
        self.compiled = {}

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        return [pin for pin, direction in cell.direction.items() if direction == "output"]

    def is_storage(self, cell_name):
        cell = self.cells.get(cell_name)
        return cell is None or cell.storage is not None or not cell.function

    def code(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[cell_name].function[pin])
        return self.compiled[key]


# DRIVERS
def drivers(netlist, library):
    table = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in library.cells:
            continue
        for pin in library.outputs(cell):
            for bit in [key for key in pins if key.split("[")[0] == pin]:
                if pins[bit] is not None:
                    table[pins[bit]] = (name, bit)
    return table


def is_boundary(netlist, library, instance, kept=None):
    # Registers, macros and the RTL's own cell instances keep their names in every netlist
    cell = netlist.instances[instance][0]
    if library.is_storage(cell):
        return True
    return instance in kept if kept is not None else not instance.startswith("_")


# SIMULATION
# Every register output and input port takes the same random vector in each netlist. Cells are
# evaluated in order of their inputs, once a pass.
class Simulator:
    def __init__(self, netlist, library, table, kept=None):
        self.library = library
        self.sources = []
        self.steps = []
        order = []
        state = {}
        for net, (instance, pin) in table.items():
            if is_boundary(netlist, library, instance, kept):
                self.sources.append((net, ("cell", instance, pin)))
        boundary = {net for net, _ in self.sources}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.sources.append((port, ("port", port)))
                boundary.add(port)
        for net in sorted(table):
            if net in boundary or net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in boundary or current not in table or state.get(current) == "done":
                    continue
                instance, pin = table[current]
                cell, pins = netlist.instances[instance]
                directions = library.cells[cell].direction
                inputs = [(key, value) for key, value in pins.items() if directions.get(key.split("[")[0]) == "input"]
                if expanded:
                    state[current] = "done"
                    order.append((current, cell, pin.split("[")[0], inputs))
                    continue
                if state.get(current) == "open":
                    sys.exit(f"eco: combinational loop through {instance}")
                state[current] = "open"
                stack.append((current, True))
                stack.extend((value, False) for _, value in inputs if value is not None)
        for current, cell, pin, inputs in order:
            self.steps.append((current, library.code(cell, pin), inputs))

    def run(self, seed):
        everything = (1 << VECTOR_BITS) - 1
        values = {None: 0}
        for net, key in self.sources:
            values[net] = random.Random(zlib.crc32(repr(key).encode()) ^ (seed << 32)).getrandbits(VECTOR_BITS)
        for net, code, inputs in self.steps:
            scope = {key: values.get(value, 0) for key, value in inputs}
            scope["ALL"] = everything
            values[net] = eval(code, {}, scope) & everything
        return values


def storage_inputs(netlist, library):
    # Data pins of every register and macro, by instance name
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        if not library.is_storage(cell):
            continue
        directions = library.cells[cell].direction if cell in library.cells else {}
        for pin, net in pins.items():
            if directions.get(pin.split("[")[0], "input") == "input":
                result[(name, pin)] = net
    return result


# CONES
def cone(netlist, library, table, start_nets, reusable):
    cells = []
    seen = set()
    boundary = set()
    stack = list(start_nets)
    first = set(start_nets)
    while stack:
        net = stack.pop()
        if net is None or net not in table:
            continue
        if net in reusable and net not in first:
            boundary.add(("net", net))
            continue
        instance, pin = table[net]
        if is_boundary(netlist, library, instance):
            boundary.add((instance, pin))
            continue
        if instance in seen:
            continue
        seen.add(instance)
        cells.append(instance)
        cell, pins = netlist.instances[instance]
        outputs = set(library.outputs(cell))
        stack.extend(value for key, value in pins.items() if key.split("[")[0] not in outputs)
    return cells, boundary


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="ferrite_mvt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("layout")
    parser.add_argument("out")
    args = parser.parse_args()

    library = Library(read_liberty(args.liberty))
    old = read_netlist(args.old, args.top, library.cells)
    new = read_netlist(args.new, args.top, library.cells)

    # New and changed registers, and any changed macro pin or output port. Random vectors find
    # the changes; the equivalence of the final netlist with the patched one proves the rest.
    old_table = drivers(old, library)
    table = drivers(new, library)
    old_pins = storage_inputs(old, library)
    new_pins = storage_inputs(new, library)
    added = sorted({name for name, _ in new_pins} - {name for name, _ in old_pins})
    removed = sorted({name for name, _ in old_pins} - {name for name, _ in new_pins})
    if removed:
        sys.exit(f"eco: registers or macros removed by the patch: {removed[:5]}")
    compared = []
    for key in sorted(new_pins):
        name, pin = key
        if name in added or pin in ("CLK", "CLK0", "CLK1", "clk0", "clk1"):
            continue
        if key not in old_pins:
            sys.exit(f"eco: pin {name}/{pin} is new on an old register")
        compared.append(key)
    outputs = sorted(port for port, direction in new.ports.items() if direction == "output")
    # The layout's netlist takes the same vectors, so that the cones can reuse its nets where they
    # carry the same function
    layout = read_netlist(args.layout, args.top, library.cells)
    kept = {name for name in old.instances if not name.startswith("_")}
    layout_sim = Simulator(layout, library, drivers(layout, library), kept)
    layout_signatures = {}
    new_signatures = {}
    changed = set()
    old_sim = Simulator(old, library, old_table)
    new_sim = Simulator(new, library, table)
    everything = (1 << VECTOR_BITS) - 1
    for number in range(PASSES):
        old_values = old_sim.run(args.seed * 1000 + number)
        new_values = new_sim.run(args.seed * 1000 + number)
        layout_values = layout_sim.run(args.seed * 1000 + number)
        for net, value in layout_values.items():
            layout_signatures.setdefault(net, []).append(value if value in (0, everything) else hash(value))
        for net, value in new_values.items():
            new_signatures.setdefault(net, []).append(value if value in (0, everything) else hash(value))
        for key in compared:
            if old_values.get(old_pins[key], 0) != new_values.get(new_pins[key], 0):
                changed.add(key)
        for port in outputs:
            if old_values.get(port, 0) != new_values.get(port, 0):
                sys.exit(f"eco: output {port} changed, which this stage does not patch")
    changed = sorted(changed)
    unsupported = [key for key in changed if key[1] != "D"]
    if unsupported:
        sys.exit(f"eco: changed pins other than D: {unsupported[:5]}")

    # Nets of the layout by function. A net that is constant in every vector is never reused.
    by_signature = {}
    for net, signature in layout_signatures.items():
        if net is None or all(value in (0, everything) for value in signature):
            continue
        by_signature.setdefault(tuple(signature), []).append(net)
    reusable = {}
    for net, signature in new_signatures.items():
        if tuple(signature) in by_signature:
            reusable[net] = sorted(by_signature[tuple(signature)], key=lambda name: (name != net, name))

    # Cones in the patched netlist, down to registers, macros, named cells, ports, constants and
    # nets that the layout already has
    start = [new_pins[key] for key in changed]
    new_data = {}
    for name in added:
        cell, pins = new.instances[name]
        new_data[name] = pins
        start.extend(net for pin, net in pins.items() if pin == "D")
    cells, boundary = cone(new, library, table, start, reusable)
    index = {instance: number for number, instance in enumerate(sorted(cells))}
    cell_names = {instance: f"{CELL_PREFIX}{number}" for instance, number in index.items()}

    def reference(net):
        if net is None:
            return "const 0"
        if net in reusable:
            return "nets " + " ".join(tcl_word(name) for name in reusable[net][:16])
        if net in table:
            instance, pin = table[net]
            if instance in cell_names:
                return f"net {NET_PREFIX}{index[instance]}_{pin}"
            return f"pin {tcl_word(instance)} {pin}"
        if net in new.ports:
            return f"port {tcl_word(net)}"
        sys.exit(f"eco: net {net} has no driver and is no port")

    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/eco_cones.py from {args.old} and {args.new}\n")
        # Registers of the 1.1 design on the same clock or reset net as a new register, so that
        # the layout can give the new one a leaf or reset buffer of that net
        groups = {}
        group_lines = []

        def group(pin, net):
            if (pin, net) not in groups:
                members = sorted(other for other, (_, other_pins) in new.instances.items()
                                 if other in old.instances and other_pins.get(pin) == net)
                groups[(pin, net)] = len(groups)
                group_lines.append(f"    {groups[(pin, net)]} {{{' '.join(tcl_word(name) for name in members)}}}\n")
            return groups[(pin, net)]

        out.write("set eco_added_registers {\n")
        for name in added:
            cell, pins = new.instances[name]
            reset_pin = "RESET_B" if "RESET_B" in pins else ("SET_B" if "SET_B" in pins else "")
            clock_group = group("CLK", pins.get("CLK"))
            reset_group = group(reset_pin, pins[reset_pin]) if reset_pin else "{}"
            data = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())
                            if pin not in ("CLK", "Q", "Q_N", reset_pin))
            out.write(f"    {{{tcl_word(name)} {cell} {{{data}}} {clock_group} {reset_pin or '{}'} {reset_group}}}\n")
        out.write("}\n")
        out.write("set eco_sibling_groups {\n")
        out.writelines(group_lines)
        out.write("}\n")
        out.write("set eco_changed_pins {\n")
        for name, pin in changed:
            out.write(f"    {{{tcl_word(name)} {pin} {{{reference(new_pins[(name, pin)])}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for instance in sorted(cells):
            cell, pins = new.instances[instance]
            outputs = set(library.outputs(cell))
            connections = []
            for pin, net in sorted(pins.items()):
                if pin.split("[")[0] in outputs:
                    connections.append(f"{pin} {{net {NET_PREFIX}{index[instance]}_{pin}}}")
                else:
                    connections.append(f"{pin} {{{reference(net)}}}")
            out.write(f"    {{{cell_names[instance]} {cell} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
    print(f"eco: {len(added)} registers added, {len(changed)} register pins changed, "
          f"{len(cells)} cells in their cones, {len(boundary)} boundary pins")


if __name__ == "__main__":
    main()
