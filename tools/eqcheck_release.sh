#!/bin/bash
set -Eeuo pipefail

# An unset variable would end the script in 1 before the trap below is set
for name in BUILD TOP THREADS ECO_SYNTH; do
    if [ -z "${!name:-}" ]; then
        echo "equivalence: $name is not set"
        exit 5
    fi
done

# Release 1.3 by its commit, since a clone made without tags lacks v1.3
release=${1:-7f6b3f3}
root=$(pwd)
# A failing case gets a folder of its own, so that both can run side by side
work=$(realpath -m "$BUILD/eqcheck_release${EQ_CASE:+_case}")
source "$root/tools/eqcheck_common.sh"

# A fault before the verdict ends in 5, so that 1 always means that a difference was found
trap 'exit 5' ERR

# Golden: the release's RTL from the repository. Candidate: the synthesis of the patched RTL in
# ECO_SYNTH. The checker refuses word-level cells in the candidate, so the patched RTL itself
# cannot stand there.
eq_release_pair "$work" "$release" "$root" "$ECO_SYNTH"

# ASSUMPTION GATES
# The checker holds inputs only at constants, so the assumption that software neither sets
# IRQ_ENABLE bit 3 nor reads IRQ_STATUS bit 3 goes into both designs alike, as two gates.
python3 - "$work/golden/ref.v" "$work/candidate/netlist.v" <<'PYTHON'
import os
import re
import sys


def word_match(net, word, bits):
    terms = [("" if word >> (bit - bits[-1]) & 1 else "~") + net(bit) for bit in bits]
    return " & ".join(terms)


# Register outputs: one cell per bit in the netlist, one word cell in the reference
def register_output(text, name, bit=None):
    label = name if bit is None else f"{name}[{bit}]"
    cell = re.search(r"\\" + re.escape(label) + r"\$\S* +\((.*?)\);", text, re.S)
    if cell:
        return re.search(r"\.Q\(([^)]*)\)", cell.group(1)).group(1).strip() + " "
    if f".Q(\\{name} )" in text:
        return f"\\{name} " if bit is None else f"\\{name} [{bit}]"
    sys.exit(f"no register {label}")


# Moves the data input of one register bit to a new net, which the caller drives
def cut_data(text, name, bit, net):
    cell = re.search(r"\\" + re.escape(f"{name}[{bit}]") + r"\$\S* +\((.*?)\);", text, re.S)
    if cell:
        data = re.search(r"\.D\(([^)]*)\)", cell.group(1))
        start = cell.start(1) + data.start(1)
        end = cell.start(1) + data.end(1)
        return text[:start] + net + text[end:], data.group(1).strip() + " ", 1
    output = text.find(f".Q(\\{name} )")
    if output < 0:
        sys.exit(f"no register {name}")
    start = text.rfind("\n  \\$", 0, output) + 1
    end = text.find(");", output)
    width = re.search(r"\.WIDTH\(32'd(\d+)\)", text[start:end])
    data = re.search(r"\.D\(([\w$]+)\)", text[start:end])
    if not width or not data:
        sys.exit(f"no data input on {name}")
    width = int(width.group(1))
    return text[:start + data.start(1)] + net + text[start + data.end(1):], data.group(1) + " ", width


for path in sys.argv[1:]:
    design = os.path.basename(os.path.dirname(path))
    text = open(path).read()
    declarations = re.search(r"^module \S+ *\([^;]*\);\n(?:[ \t]*(?:input|output|inout|wire)\b[^\n]*\n)*", text, re.M)
    body = text[declarations.end():]
    state = lambda bit: register_output(body, "u_tables.state", bit)
    decode = f"~{state(1)} & {state(0)}"
    address = lambda bit: register_output(body, "u_tables.req_addr", bit)

    # A write request for IRQ_ENABLE (core word 0x44) with bit 3 high is taken by the core as a
    # read, so that the transfer completes alike in both designs, answered as a write is, and
    # changes no register. The gate reads the core's request registers and not paddr, because a
    # request that meets a core reset is issued later from whatever paddr then holds, and because
    # only there does the enable's bit 3 stay 0 from one cycle to the next, which the checker needs.
    write = register_output(body, "u_tables.req_write").rstrip()
    enable_key = word_match(address, 0x44, range(7, -1, -1))
    data_bit = register_output(body, "u_tables.req_wdata", 3)
    gates = "  wire req_write_allowed;\n"
    gates += f"  assign req_write_allowed = {write} & ~({enable_key} & {data_bit});\n"
    body, count = re.subn(r"(?<!\.Q\()" + re.escape(write) + r"(?=\s)", "req_write_allowed", body)
    if count == 0:
        sys.exit(f"{path}: nothing reads u_tables.req_write")
    print(f"{design}: {count} reads of u_tables.req_write behind the gate")

    # IRQ_STATUS bit 3 is held low where the core loads its answer to word 0x43, not at
    # apb_prdata. apb_prdata and cack_rdata both keep their data after the transfer, a write to
    # 0x10C is answered with the register's value too, and a request that meets a core domain
    # reset is answered with the last data again, so a gate on the present address, or on reads
    # alone, lets bit 3 through.
    status_key = word_match(address, 0x43, range(7, -1, -1))
    body, data, width = cut_data(body, "u_tables.cack_rdata", 3, "cack_rdata_allowed")
    gates += "  wire irq_status_answer;\n"
    gates += f"  assign irq_status_answer = {decode} & {status_key};\n"
    if width == 1:
        gates += "  wire cack_rdata_allowed;\n"
        gates += f"  assign cack_rdata_allowed = {data}& ~irq_status_answer;\n"
    else:
        gates += f"  wire [{width - 1}:0] cack_rdata_allowed;\n"
        gates += f"  assign cack_rdata_allowed[{width - 1}:4] = {data}[{width - 1}:4];\n"
        gates += f"  assign cack_rdata_allowed[3] = {data}[3] & ~irq_status_answer;\n"
        gates += f"  assign cack_rdata_allowed[2:0] = {data}[2:0];\n"
    print(f"{design}: IRQ_STATUS bit 3 held low in the answer")

    open(path, "w").write(text[:declarations.end()] + gates + body)
PYTHON

sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$THREADS|" \
    "$root/tools/eqcheck_release.job.in" > "$work/job.yaml"

cd "$work"
status=0
golden="the RTL of $release with IRQ_ENABLE bit 3 never written high and IRQ_STATUS bit 3 read as 0"
eq_run "$golden" || status=$?
exit $status
