#!/bin/bash
set -euo pipefail

netlist=$1
root=$(pwd)
work=$(realpath -m "$BUILD/eqcheck")
slow=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_libs=$(ls "$BUILD"/kit/*.lib)

rm -rf "$work"
mkdir -p "$work/ref" "$work/net" "$work/hints" "$work/libs"
cp "$slow" $sram_libs "$work/libs/"
libs=$(cd "$work" && ls libs/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')

# Reference: the RTL without the scan outputs, which only the netlist drives
lib_args=""
for lib in "$work"/libs/*.lib; do lib_args="$lib_args --lib $lib"; done
gatesyn ref --top "$TOP" $lib_args --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# Candidate: a copy of the netlist with scan_out as an inner wire
sed -e '/^module '"$TOP"' *(/,/);/s/\bscan_out\b,\?//' \
    -e 's/^\( *\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' "$netlist" > "$work/net/netlist.v"
cp -r "$BUILD/synth/stages/." "$work/hints/"

# An x that the RTL leaves open may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then golden_x=dont_care; fi
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$THREADS|" -e "s|@GOLDEN_X@|$golden_x|" \
    "$root/tools/eqcheck.job.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equivalence: netlist equal to the RTL" ;;
    1) echo "equivalence: netlist differs from the RTL (report.json)" ;;
    *) echo "equivalence: no answer, exit $status (run.log)" ;;
esac
exit $status
