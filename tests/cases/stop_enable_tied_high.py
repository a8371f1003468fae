#!/usr/bin/env python3
import re
import sys

path = sys.argv[1]
text = open(path).read()

# The enable's data input goes to a tie cell, so that IRQ_ENABLE bit 3 is set on the first free
# core_clk edge after reset and a stop raises irq without any write
register = re.search(r"sky130_fd_sc_hd__\w+ \\u_tables\.stop_enable\$\S* +\((.*?)\);", text, re.S)
if not register:
    sys.exit("no IRQ_ENABLE bit 3 register")
data = re.search(r"\.D\(([^)]*)\)", register.group(1))
start = register.start(1) + data.start(1)
end = register.start(1) + data.end(1)
tie = "wire stop_enable_tied;\n  sky130_fd_sc_hd__conb_1 stop_enable_tie (\n    .HI(stop_enable_tied)\n  );\n  "
text = text[:register.start()] + tie + text[register.start():start] + "stop_enable_tied" + text[end:]
open(path, "w").write(text)
print("tied the data input of u_tables.stop_enable high")
