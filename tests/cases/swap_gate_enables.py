#!/usr/bin/env python3
"""Swap the enables of the first two bank clock gates of a netlist, in place."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
gates = [m for m in re.finditer(r"sky130_fd_sc_hd__sdlclkp_\d+ (\\\S+) +\((.*?)\);", text, re.S)
         if "u_clk_rst" not in m.group(1)]
if len(gates) < 2:
    sys.exit("fewer than two bank gates")
first, second = gates[0], gates[1]
enable = [re.search(r"\.GATE\(([^)]*)\)", gate.group(2)).group(1) for gate in (first, second)]
swapped = []
for gate, net in ((first, enable[1]), (second, enable[0])):
    swapped.append(re.sub(r"\.GATE\([^)]*\)", ".GATE(" + net + ")", gate.group(0)))
text = text[:first.start()] + swapped[0] + text[first.end():second.start()] + swapped[1] + text[second.end():]
open(path, "w").write(text)
print("swapped the enables of", first.group(1), "and", second.group(1))
