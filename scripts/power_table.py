#!/usr/bin/env python3
"""Power of a sign-off run per cell group and per register bank, as reStructuredText tables."""
import argparse
import collections
import json
import math
import os
import re
import types

CELL_PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
PASS_CELLS = {
    "buf", "bufbuf", "clkbuf", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25", "clkdlybuf4s50",
    "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "inv", "clkinv", "bufinv",
}
FLOP_KINDS = ("sedfxtp", "sdfxtp", "sdfrtp")
PHYSICAL = re.compile(r"__(fill|tap|decap|diode)")
FREE_DELAY_PREFIX = "core_free_delay"
BANK_GATE = re.compile(r"^(.+\.u_\w+_gate)\.u_cell(_\d+)?$")   # layout copies add _<n>
GATE_DUTY_LIMIT = 0.5        # a bank loaded in most cycles stays on the free clock
GATE_MIN_FLOPS = 8

# Units of the design and the block that each belongs to
UNIT = re.compile(r"^(g_chan\[\d+\]\.u_rec|g_hit\[\d+\]\.u_hit|u_lane\[\d+\]\.u_fit|u_\w+)\.(.+)$")
BLOCKS = [
    ("u_lane.u_fit", "lanes"),
    ("g_chan.u_rec", "channel records"),
    ("u_rec_fifo", "record FIFO"),
    ("u_comb", "combiner"),
    ("u_out_fifo", "output FIFO"),
    ("u_dispatch", "dispatcher and builder"),
    ("u_builder", "dispatcher and builder"),
]
BLOCK_ORDER = ["lanes", "channel records", "record FIFO", "combiner", "output FIFO",
               "dispatcher and builder", "other"]

# Element width of the packed arrays whose elements load on their own conditions
ELEMENT_BITS = {
    ("g_chan.u_rec", "offset"): 13,
    ("u_lane.u_fit", "buf_offset"): 13,
    ("u_lane.u_fit", "work_offset"): 13,
    ("u_out_fifo", "entries"): 96,
    ("u_comb", "addr_q"): 9,
    ("u_comb", "din_q"): 32,
    ("u_comb", "dout_q"): 32,
    ("u_comb", "slot_num"): 16,
    ("u_comb", "slot_count"): 16,
    ("u_comb", "slot_time"): 39,
    ("u_comb", "slot_energy"): 20,
    ("u_comb", "slot_xsum"): 22,
    ("u_comb", "slot_ysum"): 22,
    ("u_comb", "slot_ref_amp"): 16,
    ("u_comb", "slot_ref_chan"): 4,
    ("u_comb", "slot_ref_t0"): 18,
    ("u_comb", "slot_fits"): 5,
    ("u_comb", "slot_marker"): 1,
    ("u_comb", "slot_stale"): 1,
    ("u_comb", "slot_cut"): 1,
    ("u_comb", "slot_has_ref"): 1,
}


def base_cell(cell):
    return re.sub(r"_\d+$", "", cell.replace(CELL_PREFIX, ""))


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# READERS
def read_instances(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
    return power


def read_activity(path):
    """{pin or port: (transitions per second, duty)} with the Tcl escapes removed."""
    setting = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as script:
        for line in script:
            match = setting.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat gate-level netlist."""
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
    cells = {}
    for cell, name, pins in instance.findall(body):
        cells[unescape(name)] = (cell, {pin: unescape(net) for pin, net in connection.findall(pins) if net})
    return cells


def read_periods(path):
    periods = {}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if len(fields) >= 4 and fields[:2] == ["SIGNOFF", "clock"]:
                periods[fields[2]] = float(fields[3])
    return periods


# NETLIST QUERIES
class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("dout"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return base_cell(self.cells[name][0])

    def is_flop(self, name):
        return re.match(r"s?e?df", self.kind(name)) is not None

    def is_macro(self, name):
        return "sram" in self.cells[name][0]

    def output_net(self, name):
        pins = self.cells[name][1]
        return pins["GCLK"] if "GCLK" in pins else pins["X" if "X" in pins else "Y"]

    def clock_pin(self, name):
        pins = self.cells[name][1]
        return pins.get("CLK", pins.get("clk0"))

    def clock_root(self, net):
        """Clock port behind a clock net, through buffers, gates and the functional mux input."""
        while net in self.driver:
            name, _ = self.driver[net]
            kind = self.kind(name)
            pins = self.cells[name][1]
            if kind in PASS_CELLS:
                net = pins["A"]
            elif kind == "sdlclkp":
                net = pins["CLK"]
            elif kind == "mux2":
                net = pins["A0"]
            else:
                return None
        return net

    def clock_network(self, sink_nets):
        """Cells that carry a clock to the sinks, with both inputs of every clock mux."""
        cells = set()
        pending = list(sink_nets)
        while pending:
            net = pending.pop()
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            kind = self.kind(name)
            pins = self.cells[name][1]
            if kind in PASS_CELLS:
                inputs = [pins["A"]]
            elif kind == "sdlclkp":
                inputs = [pins["CLK"]]
            elif kind == "mux2":
                inputs = [pins["A0"], pins["A1"]]
            else:
                continue
            cells.add(name)
            pending.extend(inputs)
        return cells

    def enable_source(self, net):
        """First cell behind an enable net that is not a buffer or inverter."""
        while net in self.driver:
            name, _ = self.driver[net]
            if self.kind(name) not in PASS_CELLS:
                return name
            net = self.cells[name][1]["A"]
        return net


# REGISTER NAMES
def split_register(instance):
    """(unit, register, indices) of a flip-flop instance, or None outside the units."""
    name = re.sub(r"\$.*$", "", instance)
    match = UNIT.match(name)
    if not match:
        return None
    unit, rest = match.groups()
    register = re.sub(r"(\[\d+\])+$", "", rest)
    tail = rest[len(register):]
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", tail)]
    return unit, register, indices


def unit_kind(unit):
    return re.sub(r"\[\d+\]", "", unit)


def block_of(unit):
    kind = unit_kind(unit)
    for prefix, block in BLOCKS:
        if kind == prefix:
            return block
    return "other"


def element_of(unit, register, indices):
    if len(indices) >= 2:
        return indices[0]
    width = ELEMENT_BITS.get((unit_kind(unit), register))
    if width and indices:
        return indices[0] // width
    return None


def brace(names):
    """Shortest common prefix and suffix form of several names, such as work_{cut,mask}."""
    if len(names) == 1:
        return names[0]
    parts = [name.split(".") for name in names]
    if len({len(part) for part in parts}) == 1 and len(parts[0]) > 1:
        columns = [sorted({part[i] for part in parts}) for i in range(len(parts[0]))]
        if math.prod(len(column) for column in columns) == len(names):
            return ".".join(brace(column) for column in columns)
    prefix = os.path.commonprefix(names)
    prefix = prefix[:max(prefix.rfind("_"), prefix.rfind(".")) + 1]
    suffix = os.path.commonprefix([name[len(prefix):][::-1] for name in names])[::-1]
    cut = max(suffix.find("_"), suffix.find("."))
    suffix = suffix[cut:] if cut >= 0 else ""
    middles = [name[len(prefix):len(name) - len(suffix)] for name in names]
    return prefix + "{" + ",".join(middles) + "}" + suffix


# BANKS
class Bank:
    def __init__(self, unit, source, gate=None):
        self.unit = unit
        self.source = source
        self.gate = gate
        self.flops = []

    def add(self, flop):
        self.flops.append(flop)

    def elements(self):
        return {(flop.register, flop.element) for flop in self.flops}

    def duty(self):
        if self.gate:
            return self.flops[0].gate_duty
        if self.source == "no enable":
            return None
        return sum(flop.duty for flop in self.flops) / len(self.flops)

    def candidate(self):
        duty = self.duty()
        return duty is not None and duty < GATE_DUTY_LIMIT and len(self.flops) >= GATE_MIN_FLOPS

    def total(self):
        return sum(flop.internal + flop.switching + flop.leaf for flop in self.flops)

    def gate_cells(self):
        return {flop.gate_cell for flop in self.flops}


def build_flops(netlist, power, activity, leaf_share):
    flops = []
    for name in netlist.cells:
        if not netlist.is_flop(name):
            continue
        flop = types.SimpleNamespace(name=name, kind=netlist.kind(name))
        parts = split_register(name)
        if parts is None:
            flop.unit, flop.register, indices = "top", name, []
        else:
            flop.unit, flop.register, indices = parts
        flop.element = element_of(flop.unit, flop.register, indices)
        flop.clock = netlist.clock_root(netlist.clock_pin(name))
        flop.internal = power[name][1]
        flop.switching = power[name][2]
        flop.leaf = leaf_share.get(name, 0.0)
        pins = netlist.cells[name][1]
        flop.enable = netlist.enable_source(pins["DE"]) if "DE" in pins else None
        flop.duty = activity[name + ".DE"][1] if "DE" in pins else None
        flop.enable_activity = activity[name + ".DE"] if "DE" in pins else None
        flop.clock_density = activity.get(name + ".CLK", (0.0, 0.0))[0]

        # A gated flip-flop belongs to the bank of its RTL gate, whichever copy drives it
        flop.gate = flop.gate_cell = flop.gate_duty = None
        driver = netlist.driver.get(netlist.clock_pin(name))
        if driver and netlist.kind(driver[0]) == "sdlclkp":
            match = BANK_GATE.match(driver[0])
            if match:
                flop.gate = match.group(1)
                flop.gate_cell = driver[0]
                flop.gate_duty = activity[driver[0] + ".GATE"][1]
        flops.append(flop)
    return flops


def build_banks(flops):
    """One bank per enable source in a unit, merged where two sources are one load condition."""
    banks = {}
    gated = {}
    for flop in flops:
        if flop.gate:
            gated.setdefault(flop.gate, Bank(flop.unit, "gate", flop.gate)).add(flop)
            continue
        key = (flop.unit, flop.enable if flop.enable else "no enable")
        banks.setdefault(key, Bank(flop.unit, key[1])).add(flop)

    # Synthesis can build one load condition twice. Such sources carry the same activity and load
    # parts of the same register element.
    merged = []
    for bank in banks.values():
        for other in merged:
            if (other.unit == bank.unit and bank.source != "no enable" and other.source != "no enable"
                    and other.flops[0].enable_activity == bank.flops[0].enable_activity
                    and other.elements() & bank.elements()):
                for flop in bank.flops:
                    other.add(flop)
                break
        else:
            merged.append(bank)
    return merged + list(gated.values())


def bank_label(bank, unit_elements):
    by_suffix = collections.defaultdict(list)
    registers = collections.defaultdict(set)
    for flop in bank.flops:
        registers[flop.register].add(flop.element)
    for register, elements in registers.items():
        if None in elements or elements == unit_elements[(bank.unit, register)]:
            suffix = ""
        else:
            suffix = "[" + ",".join(str(element) for element in sorted(elements)) + "]"
        by_suffix[suffix].append(register)
    return ", ".join(brace(sorted(names)) + suffix for suffix, names in sorted(by_suffix.items()))


# TABLES
def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    text = f"{watts * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def spread(values):
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low} to {high}"


def percent_range(values):
    low, high = min(values), max(values)
    if f"{low * 100:.2f}" == f"{high * 100:.2f}":
        return f"{low * 100:.2f}"
    return f"{low * 100:.2f} to {high * 100:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="folder of one sign-off run")
    parser.add_argument("--netlist", help="final netlist (default: layout/final.v of the run)")
    parser.add_argument("--every-bank", action="store_true", help="one row per bank, lanes and channels apart")
    parser.add_argument("--macros", action="store_true", help="add the Liberty power and clock pulses of each SRAM")
    args = parser.parse_args()

    folder = args.signoff
    power = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    periods = read_periods(os.path.join(folder, "activity", "run.log"))
    with open(os.path.join(folder, "report.json")) as report:
        power_mw = json.load(report)["figures"]["power_mw"]
    netlist = Netlist(read_netlist(args.netlist or os.path.join(folder, "layout", "final.v")))

    # CLOCK NETWORK
    sinks = [name for name in netlist.cells if netlist.is_flop(name) or netlist.is_macro(name)]
    sink_nets = {netlist.clock_pin(name) for name in sinks}
    network = netlist.clock_network(sink_nets)
    leaves = set()
    leaf_share = {}
    for name in sinks:
        driver = netlist.driver.get(netlist.clock_pin(name))
        if driver and (netlist.kind(driver[0]) in PASS_CELLS or netlist.kind(driver[0]) == "sdlclkp"):
            leaves.add(driver[0])
    for leaf in leaves:
        net = netlist.output_net(leaf)
        loads = netlist.loads[net]
        share = (power[leaf][1] + power[leaf][2]) / len(loads)
        for load, _ in loads:
            leaf_share[load] = share

    # CELL GROUPS
    leaf_gates = {leaf for leaf in leaves if netlist.kind(leaf) == "sdlclkp"}
    macro_gates = {gate for gate in leaf_gates if all(netlist.is_macro(load) for load, _ in
                                                      netlist.loads[netlist.output_net(gate)])}
    leaf_buffers = leaves - leaf_gates
    buffers_drive_macros = any(netlist.is_macro(load) for leaf in leaf_buffers
                               for load, _ in netlist.loads[netlist.output_net(leaf)])
    groups = collections.OrderedDict((key, [label, 0, 0.0, 0.0, 0.0]) for key, label in [
        ("macro", "SRAM macros, Liberty power"),
        ("leaf", "Clock tree leaf buffers (drive flip-flop and SRAM clock pins)" if buffers_drive_macros
         else "Clock tree leaf buffers (drive flip-flop clock pins)"),
        ("bank gate", "Bank clock gates and their copies"),
        ("macro gate", "SRAM clock gates"),
        ("upper", "Upper clock tree (buffers, inverters, clock muxes)"),
        ("delay", "Delay buffers of the free core branch"),
        ("root gate", "Clock gates" if not leaf_gates else "Root clock gates"),
        ("sedfxtp", "Flip-flops sedfxtp (load enable)"),
        ("sdfxtp", "Flip-flops sdfxtp"),
        ("sdfrtp", "Flip-flops sdfrtp"),
        ("other flop", "Flip-flops, other kinds"),
        ("data clock cell", "Clock buffers and inverters on data and reset nets"),
        ("logic", "All other logic"),
        ("physical", "Fill, tap and antenna cells"),
    ])
    for name, (cell, internal, switching, leakage) in power.items():
        kind = base_cell(cell)
        if PHYSICAL.search(cell):
            key = "physical"
        elif "sram" in cell:
            key = "macro"
        elif name in macro_gates:
            key = "macro gate"
        elif name in leaf_gates:
            key = "bank gate"
        elif name in leaves:
            key = "leaf"
        elif kind == "sdlclkp":
            key = "root gate"
        elif name in network and name.startswith(FREE_DELAY_PREFIX):
            key = "delay"
        elif name in network:
            key = "upper"
        elif re.match(r"s?e?df", kind):
            key = kind if kind in FLOP_KINDS else "other flop"
        elif kind in ("clkbuf", "clkinv"):
            key = "data clock cell"
        else:
            key = "logic"
        group = groups[key]
        group[1] += 1
        group[2] += internal
        group[3] += switching
        group[4] += leakage

    # Groups that only a gated design has are left out when empty.
    for key in ("bank gate", "macro gate", "delay"):
        if groups[key][1] == 0:
            del groups[key]

    liberty_total = sum(sum(group[2:]) for group in groups.values())
    macros = groups["macro"][1]
    allowance = power_mw * 1e-3 - liberty_total
    rows = []
    for key, (label, count, internal, switching, leakage) in groups.items():
        rows.append([label, f"{count:,}", mw(internal), mw(switching), f"{leakage * 1e3:.4f}",
                     mw(internal + switching + leakage)])
        if key == "macro":
            rows.append([f"SRAM allowance, {allowance * 1e3 / macros:.1f} mW each", "", "", "", "",
                         mw(allowance)])
    totals = [sum(group[i] for group in groups.values()) for i in range(1, 5)]
    rows.append(["Total", f"{totals[0]:,}", mw(totals[1]), mw(totals[2]), f"{totals[3] * 1e3:.4f}",
                 f"{power_mw:.3f}"])
    print("Power per cell group")
    print("--------------------")
    print()
    print(table(["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], rows))
    print()

    # BANKS
    flops = build_flops(netlist, power, activity, leaf_share)
    banks = build_banks(flops)
    unit_elements = collections.defaultdict(set)
    for flop in flops:
        unit_elements[(flop.unit, flop.register)].add(flop.element)

    free_banks = [bank for bank in banks if not bank.gate]
    gated_banks = [bank for bank in banks if bank.gate]
    rows = collections.OrderedDict()
    labelled = []
    for bank in free_banks:
        unit = bank.unit if args.every_bank else re.sub(r"\[\d+\]", "[*]", bank.unit)
        if bank.source == "no enable":
            label = f"{unit} (no enable pin)"
        else:
            label = f"{unit}.{bank_label(bank, unit_elements)}"
        order = [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", label.replace("{", ""))]
        labelled.append((BLOCK_ORDER.index(block_of(bank.unit)), bank.source == "no enable", order, label, bank))
    for _, _, _, label, bank in sorted(labelled, key=lambda item: item[:3]):
        clock = "/".join(sorted({flop.clock for flop in bank.flops}))
        key = (label, clock)
        row = rows.setdefault(key, {"block": block_of(bank.unit), "banks": 0, "sizes": set(), "flops": 0,
                                    "internal": 0.0, "switching": 0.0, "leaf": 0.0, "duties": [],
                                    "gate": set()})
        row["banks"] += 1
        row["sizes"].add(len(bank.flops))
        row["flops"] += len(bank.flops)
        row["internal"] += sum(flop.internal for flop in bank.flops)
        row["switching"] += sum(flop.switching for flop in bank.flops)
        row["leaf"] += sum(flop.leaf for flop in bank.flops)
        if bank.duty() is not None:
            row["duties"].append(bank.duty())
        row["gate"].add(bank.candidate())

    lines = []
    for (label, clock), row in rows.items():
        sizes = "/".join(str(size) for size in sorted(row["sizes"]))
        duty = percent_range(row["duties"]) if row["duties"] else "n/a"
        gate = {frozenset([True]): "yes", frozenset([False]): "no"}.get(frozenset(row["gate"]), "some")
        lines.append([label, clock, row["banks"], sizes, row["flops"], mw(row["internal"]),
                      mw(row["switching"]), mw(row["leaf"]), duty, gate])
    title = "Power per register bank on a free clock" if gated_banks else "Power per register bank"
    print(title)
    print("-" * len(title))
    print()
    print(table(["Bank", "Clock", "Banks", "Flops each", "Flops", "Internal (mW)", "Switching (mW)",
                 "Leaf share (mW)", "Enable duty (%)", "Gate"], lines))
    print()

    # GATED BANKS
    gated_rows = collections.OrderedDict()
    labelled = []
    for bank in gated_banks:
        unit = bank.unit if args.every_bank else re.sub(r"\[\d+\]", "[*]", bank.unit)
        gate = bank.gate[len(bank.unit) + 1:] if bank.gate.startswith(bank.unit + ".") else bank.gate
        label = f"{unit}.{bank_label(bank, unit_elements)}"
        order = [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", label.replace("{", ""))]
        labelled.append((BLOCK_ORDER.index(block_of(bank.unit)), order, label, gate, bank))
    for _, _, label, gate, bank in sorted(labelled, key=lambda item: item[:2]):
        clock = "/".join(sorted({flop.clock for flop in bank.flops}))
        row = gated_rows.setdefault((label, gate, clock), {
            "block": block_of(bank.unit), "banks": 0, "gates": set(), "sizes": set(), "flops": 0,
            "internal": 0.0, "switching": 0.0, "gate power": 0.0, "duties": []})
        row["banks"] += 1
        row["gates"].add(len(bank.gate_cells()))
        row["sizes"].add(len(bank.flops))
        row["flops"] += len(bank.flops)
        row["internal"] += sum(flop.internal for flop in bank.flops)
        row["switching"] += sum(flop.switching for flop in bank.flops)
        row["gate power"] += sum(sum(power[cell][1:]) for cell in bank.gate_cells())
        row["duties"].append(bank.duty())
    if gated_rows:
        lines = []
        for (label, gate, clock), row in gated_rows.items():
            lines.append([label, gate, clock, row["banks"], spread(row["gates"]), spread(row["sizes"]),
                          row["flops"], mw(row["internal"]), mw(row["switching"]), mw(row["gate power"]),
                          percent_range(row["duties"])])
        print("Power per gated register bank")
        print("-----------------------------")
        print()
        print(table(["Bank", "Gate", "Clock", "Banks", "Gates each", "Flops each", "Flops",
                     "Flop internal (mW)", "Flop switching (mW)", "Gates (mW)", "Enable duty (%)"], lines))
        print()

    # BLOCKS
    summary = collections.OrderedDict((block, [0, 0.0, 0.0, 0.0, 0, 0.0]) for block in BLOCK_ORDER)
    for bank in banks:
        entry = summary[block_of(bank.unit)]
        entry[0] += len(bank.flops)
        entry[1] += sum(flop.internal for flop in bank.flops)
        entry[2] += sum(flop.switching for flop in bank.flops)
        entry[3] += sum(flop.leaf for flop in bank.flops)
        if bank.gate if gated_banks else bank.candidate():
            entry[4] += len(bank.flops)
            entry[5] += bank.total()
    lines = []
    for block, (count, internal, switching, leaf, gated, gated_power) in summary.items():
        lines.append([block, count, mw(internal), mw(switching), mw(leaf), mw(internal + switching + leaf),
                      gated, mw(gated_power)])
    lines.append(["Total", sum(entry[0] for entry in summary.values()),
                  mw(sum(entry[1] for entry in summary.values())),
                  mw(sum(entry[2] for entry in summary.values())),
                  mw(sum(entry[3] for entry in summary.values())),
                  mw(sum(sum(entry[1:4]) for entry in summary.values())),
                  sum(entry[4] for entry in summary.values()),
                  mw(sum(entry[5] for entry in summary.values()))])
    print("Flip-flop power per block")
    print("-------------------------")
    print()
    chosen = ["Flops in gated banks", "Their total (mW)"] if gated_banks else \
        ["Flops in gate candidates", "Their total (mW)"]
    print(table(["Block", "Flops", "Internal (mW)", "Switching (mW)", "Leaf share (mW)", "Total (mW)"] + chosen,
                lines))
    print()

    # SELDOM-LOADED FLIP-FLOPS
    lines = []
    for clock in sorted(periods):
        chosen = [flop for flop in flops
                  if flop.clock == clock and flop.kind == "sedfxtp" and flop.duty < 0.05]
        if not chosen:
            continue
        period = periods[clock] * 1e-9
        energy = sum(flop.internal for flop in chosen) / len(chosen) * period
        pulses = sum(flop.clock_density for flop in chosen) / len(chosen) / 2 * period
        lines.append([clock, f"{periods[clock]:g}", len(chosen), f"{pulses:.3f}", f"{energy * 1e15:.1f}",
                      f"{energy / pulses * 1e15:.1f}"])
    print("Seldom-loaded enable flip-flops")
    print("-------------------------------")
    print()
    print(table(["Clock", "Period (ns)", "Flops, enable duty under 5%", "Clock pulses a cycle",
                 "Internal (fJ a cycle)", "Internal (fJ a pulse)"], lines))

    # GATED FLIP-FLOPS
    lines = []
    for clock in sorted(periods):
        chosen = [flop for flop in flops if flop.clock == clock and flop.gate]
        if not chosen:
            continue
        period = periods[clock] * 1e-9
        pulses = sum(flop.clock_density for flop in chosen) / len(chosen) / 2 * period
        energy = sum(flop.internal for flop in chosen) / len(chosen) * period
        leaf = sum(flop.leaf for flop in chosen) / len(chosen) * period
        lines.append([clock, f"{periods[clock]:g}", len(chosen), f"{pulses:.4f}", f"{energy * 1e15:.2f}",
                      f"{leaf * 1e15:.2f}"])
    if lines:
        print()
        print("Gated flip-flops")
        print("----------------")
        print()
        print(table(["Clock", "Period (ns)", "Flops", "Clock pulses a cycle", "Internal (fJ a cycle)",
                     "Gate share (fJ a cycle)"], lines))

    # SRAM MACROS
    if args.macros:
        lines = []
        for name in sorted(name for name in sinks if netlist.is_macro(name)):
            clock_net = netlist.clock_pin(name)
            driver = netlist.driver.get(clock_net, ("", ""))[0]
            gate_power = sum(power[driver][1:]) if driver in macro_gates else None
            clock = netlist.clock_root(clock_net)
            pulses = activity[name + ".clk0"][0] / 2 * periods[clock] * 1e-9
            cell, internal, switching, leakage = power[name]
            lines.append([name, cell.replace("sky130_sram_", ""), f"{pulses:.4f}", mw(internal), mw(switching),
                          f"{leakage * 1e3:.4f}", mw(internal + switching + leakage),
                          "none" if gate_power is None else mw(gate_power)])
        print()
        print("SRAM macros")
        print("-----------")
        print()
        print(table(["Macro", "Cell", "Clock pulses a cycle", "Internal (mW)", "Switching (mW)",
                     "Leakage (mW)", "Liberty total (mW)", "Own gate (mW)"], lines))


if __name__ == "__main__":
    main()
