#!/usr/bin/env python3
"""Tie the gate in front of hit port 1's cap_valid register low, in a netlist, in place."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
register = re.search(r"sky130_fd_sc_hd__\w+ \\g_hit\[1\]\.u_hit\.cap_valid\S* +\((.*?)\);", text, re.S)
if not register:
    sys.exit("no cap_valid register on hit port 1")
data = re.search(r"\.D\(([^)]*)\)", register.group(1)).group(1).strip()
drivers = [cell for cell in re.finditer(r"(sky130_fd_sc_hd__\w+) (\S+) +\((.*?)\);", text, re.S)
           if re.search(r"\.[XY]\(" + re.escape(data) + r" ?\)", cell.group(3))]
if len(drivers) != 1:
    sys.exit(f"{len(drivers)} gates drive {data}")
gate = drivers[0]
net = data + " " if data.startswith("\\") else data
text = text[:gate.start()] + f"sky130_fd_sc_hd__conb_1 {gate.group(2)}  (\n    .LO({net})\n  );" + text[gate.end():]
open(path, "w").write(text)
print("tied", gate.group(1), gate.group(2), "low in front of g_hit[1].u_hit.cap_valid")
