#!/bin/bash
set -euo pipefail

work=$1
top=$2
shift 2

rm -rf "$work"
mkdir -p "$work"
printf '%s\n' "$@" > "$work/files.f"

# Cell and SRAM models are libraries, so that only what the design instantiates is elaborated
options=()
for library in ${XCHECK_LIBS:-}; do options+=(-v "$library"); done
for define in ${XCHECK_DEFINES:-}; do options+=(-D "$define"); done

# The kit's SRAM models carry delays but no timescale
status=0
poppy sim -f "$work/files.f" "${options[@]}" --timescale 1ns/1ps --top "$top" \
    --seed "${XCHECK_SEED:-1}" --threads "${THREADS:-4}" > "$work/run.log" 2>&1 || status=$?

grep -E '^(xcheck:|XCHECK )|: [0-9]+ edges|, data:' "$work/run.log" || true
if ! grep -qE '^XCHECK (PASS|FAIL)' "$work/run.log"; then
    tail -20 "$work/run.log"
    echo "xcheck: the run ended before the bench gave its verdict ($work/run.log)"
    [ $status -ne 0 ] || status=2
fi
exit $status
