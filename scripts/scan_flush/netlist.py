import re
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


# LIBERTY
# Pin directions and output functions of every cell, and whether it holds a flip-flop or a latch
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.storage = None


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(cell|pin|bus|ff|latch)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        cell = None
        pin = None
        pin_depth = 0
        depth = 0
        with open(path) as handle:
            for line in handle:
                found = group.match(line)
                if found:
                    kind, name = found.groups()
                    name = name.split(",")[0].strip().strip('"')
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("pin", "bus") and cell is not None and pin is None:
                        pin = re.sub(r"\[.*", "", name)
                        pin_depth = depth + 1
                    elif kind in ("ff", "latch") and cell is not None:
                        cell.storage = kind
                found = attribute.match(line)
                if found and pin is not None:
                    key, value = found.groups()
                    table = cell.direction if key == "direction" else cell.function
                    table.setdefault(pin, value.strip())
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
    return cells


# NETLIST
# A flat structural netlist: ports, and instances with named connections
class Netlist:
    def __init__(self):
        self.ports = {}                       # bit name -> direction
        self.instances = {}                   # name -> (cell, {pin bit: net})
        self.order = []
        self.loads = defaultdict(list)        # net -> [(instance, pin)]


def _bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path, top, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("mark", mark))

    netlist = Netlist()
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise ValueError(f"{path}: expected '{expected}', found '{token[1]}'")
        position += 1
        return token

    def net_expression():
        # one bit: a name, a bit of a name, or a constant
        kind, value = take()
        if kind == "const":
            return [None] * _constant_width(value)
        if kind != "id":
            raise ValueError(f"{path}: unexpected '{value}' in a connection")
        if peek()[1] == "[":
            take("[")
            msb = int(take()[1])
            if peek()[1] == ":":
                take(":")
                lsb = int(take()[1])
                take("]")
                return _bits(value, msb, lsb)
            take("]")
            return [f"{value}[{msb}]"]
        return [value]

    while position < len(tokens):
        if peek()[1] == "module" and peek(1)[1] == top:
            break
        position += 1
    else:
        raise ValueError(f"{path}: no module {top}")
    while peek()[1] != ";":
        take()
    take(";")

    while peek()[1] != "endmodule":
        kind, word = take()
        if word in ("input", "output", "inout", "wire"):
            bits = None
            if peek()[1] == "[":
                take("[")
                msb = int(take()[1])
                take(":")
                lsb = int(take()[1])
                take("]")
                bits = (msb, lsb)
            names = [take()[1]]
            while peek()[1] == ",":
                take(",")
                names.append(take()[1])
            take(";")
            if word != "wire":
                for name in names:
                    for bit in (_bits(name, *bits) if bits else [name]):
                        netlist.ports[bit] = word
            continue
        if kind != "id":
            raise ValueError(f"{path}: unexpected '{word}'")
        cell_name = word
        instance = take()[1]
        take("(")
        pins = {}
        while peek()[1] != ")":
            take(".")
            pin = take()[1]
            take("(")
            bits = []
            if peek()[1] == "{":
                take("{")
                while True:
                    bits.extend(net_expression())
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take("}")
                    break
            elif peek()[1] != ")":
                bits = net_expression()
            take(")")
            if peek()[1] == ",":
                take(",")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
        take(")")
        take(";")
        netlist.instances[instance] = (cell_name, pins)
        netlist.order.append(instance)
        cell = cells.get(cell_name)
        for pin, net in pins.items():
            if net is None:
                continue
            base = pin.split("[")[0]
            if cell is not None and cell.direction.get(base) == "output":
                continue
            netlist.loads[net].append((instance, pin))
    return netlist


def _constant_width(text):
    return int(text.split("'")[0])
