#!/bin/bash
set -euo pipefail

netlist=$1
root=$(pwd)
work=$(realpath -m "$BUILD/eqcheck")
source "$root/tools/eqcheck_common.sh"

rm -rf "$work"
mkdir -p "$work/ref" "$work/net" "$work/hints"
eq_libraries "$work"

# Reference: the RTL without the scan outputs, which only the netlist drives
gatesyn ref --top "$TOP" $lib_args --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# Candidate: a copy of the netlist with scan_out as an inner wire
sed -e '/^module '"$TOP"' *(/,/);/s/\bscan_out\b,\?//' -e '/^module '"$TOP"' *(/,/);/s/, *)/)/' \
    -e 's/^\( *\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' "$netlist" > "$work/net/netlist.v"
cp -r "$BUILD/synth/stages/." "$work/hints/"

# An x that the RTL leaves open may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then golden_x=dont_care; fi
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$THREADS|" -e "s|@GOLDEN_X@|$golden_x|" \
    "$root/tools/eqcheck.job.in" > "$work/job.yaml"

cd "$work"
status=0
eq_run "the RTL" || status=$?
exit $status
