#!/bin/bash
set -Eeuo pipefail

# The synthesized netlist against the RTL of a release without CHANNEL_MASK, from a chip reset and
# with no transfer to that register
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

# The checker holds inputs only at constants, so the assumption of no transfer to CHANNEL_MASK
# (word address 0x010) goes into both designs alike, as a gate that drops apb_psel there. The 48
# mask registers are not held, because the reset clears them and nothing else loads them.
python3 - "$work/golden/ref.v" "$work/candidate/netlist.v" <<'PYTHON'
import os
import re
import sys

word = 0x010
terms = [("" if word >> (bit - 2) & 1 else "~") + f"apb_paddr[{bit}]" for bit in range(11, 1, -1)]
gate = f"  wire apb_psel_allowed;\n  assign apb_psel_allowed = apb_psel & ~({' & '.join(terms)});\n"

for path in sys.argv[1:]:
    text = open(path).read()
    declarations = re.search(r"^module \S+ *\([^;]*\);\n(?:[ \t]*(?:input|output|inout|wire)\b[^\n]*\n)*", text, re.M)
    body, count = re.subn(r"(?<![\w.$\\])apb_psel\b", "apb_psel_allowed", text[declarations.end():])
    if count == 0:
        sys.exit(f"{path}: nothing reads apb_psel")
    open(path, "w").write(text[:declarations.end()] + gate + body)
    print(f"{os.path.basename(os.path.dirname(path))}: {count} reads of apb_psel behind the gate")
PYTHON

sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$THREADS|" \
    "$root/tools/eqcheck_release.job.in" > "$work/job.yaml"

cd "$work"
status=0
eq_run "the RTL of $release without transfers to CHANNEL_MASK" || status=$?
exit $status
