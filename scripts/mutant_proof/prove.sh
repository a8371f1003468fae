#!/bin/bash
set -uo pipefail

work=$1
lane=$2
expected=$3
name=$(basename "$work")

# PROOF
rm -rf "$work" "$work.log"
mkdir -p "$(dirname "$work")"
status=0
LANE_FILE=$lane sby -f -d "$work" scripts/mutant_proof/buffer_flag.sby > "$work.log" 2>&1 || status=$?
grep -E 'summary: (engine_|successful|  failed assertion)|DONE' "$work.log" | sed -e 's/^SBY *[0-9:]* \[[^]]*\] /  /'
verdict=$(cut -d' ' -f1 "$work/status" 2>/dev/null)
seconds=$(cut -d' ' -f3 "$work/status" 2>/dev/null)

# VERDICT
# Only exit 0 with PASS is a proof. A failing case must end in FAIL, exit 2, with a counterexample
# from reset on the invariant itself, so that an error, a time-out or an undecided induction never
# counts as the expected failure.
if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && [ "$verdict" = PASS ] && grep -q 'successful proof by k-induction' "$work.log"; then
        echo "mutant proof: $name lane PASS, buf_primed -> buf_full by k-induction (${seconds} s)"
        exit 0
    fi
    echo "mutant proof: $name lane not proved, exit $status, status ${verdict:-missing} ($work.log)"
    exit 1
fi

if [ $status -eq 2 ] && [ "$verdict" = FAIL ] && grep -q 'returned FAIL for basecase' "$work.log" \
        && grep -q 'failed assertion .* at buffer_flag\.sv:' "$work.log"; then
    echo "mutant proof: $name lane FAIL as expected, counterexample $work/engine_0/trace.vcd (${seconds} s)"
    exit 0
fi
echo "mutant proof: $name lane did not fail as a proof, exit $status, status ${verdict:-missing} ($work.log)"
exit 1
