#!/bin/bash
set -Eeuo pipefail

# The RTL of a release against the working tree's synthesized netlist, with clock gates read as
# load enables
release=$1
root=$(pwd)
# A failing case gets a folder of its own, so that both can run side by side
work=$(realpath -m "$BUILD/eqcheck_release${EQ_CASE:+_case}")
source "$root/tools/eqcheck_common.sh"

# A fault before the verdict ends in 5, so that 1 always means that a difference was found
trap 'exit 5' ERR

# Golden: the release's RTL from the repository. Candidate: the synthesized netlist of the working
# tree, whose own proof against its RTL is the flow's equivalence step.
eq_release_pair "$work" "$release" "$root"

# The SRAMs' clock gates make the macros see only their selected edges, so the macro boxes differ
# from the release at clk0 by design. For this check each macro takes its gate's input clock; the
# wrapper's clock assertion and the bench cover the gates.
python3 - "$work/candidate/netlist.v" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
gates = re.findall(r"sky130_fd_sc_hd__sdlclkp_\d+ \\(\S*u_macro_gate\.u_cell) +\((.*?)\);", text, re.S)
if not gates:
    sys.exit("no SRAM clock gate in the netlist")
for name, pins in gates:
    clock = re.search(r"\.CLK\(([^)]*)\)", pins).group(1)
    gated = re.search(r"\.GCLK\(([^)]*)\)", pins).group(1)
    text, count = re.subn(r"\.clk0\(" + re.escape(gated) + r"\)", ".clk0(" + clock + ")", text)
    if count != 1:
        sys.exit(f"{name}: {count} macro clock pins on its output")
open(path, "w").write(text)
print(f"{len(gates)} SRAM clock gates bypassed for the comparison")
PYTHON

sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$THREADS|" \
    "$root/tools/eqcheck_release.job.in" > "$work/job.yaml"

cd "$work"
status=0
eq_run "the RTL of $release" || status=$?
exit $status
