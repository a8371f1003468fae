# Sourced by the equivalence scripts, which set BUILD and PDK_ROOT

# The slow cell library and the SRAM views, one folder below the job; sets libs and lib_args
eq_libraries() {
    local work=$1
    mkdir -p "$work/libs"
    cp "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
        "$BUILD"/kit/*.lib "$work/libs/"
    libs=$(cd "$work" && ls libs/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')
    lib_args=""
    for lib in "$work"/libs/*.lib; do lib_args="$lib_args --lib $lib"; done
}

# Runs job.yaml in the current folder and reports the verdict against the golden named
eq_run() {
    local golden=$1 status=0
    eqcheck --config job.yaml > run.log 2>&1 || status=$?
    tail -5 run.log
    case $status in
        0) echo "equivalence: netlist equal to $golden" ;;
        1) echo "equivalence: netlist differs from $golden (report.json)" ;;
        *) echo "equivalence: no answer, exit $status (run.log)" ;;
    esac
    return $status
}

# A release's RTL as the golden reference and a copy of the netlist in a synthesis folder as the
# candidate, with EQ_CASE's fault planted in the copy; sets golden_files
eq_release_pair() {
    local work=$1 release=$2 root=$3 synth=$4
    if ! git -C "$root" rev-parse --quiet --verify "$release^{commit}" > /dev/null; then
        echo "equivalence: no commit $release in this repository"
        return 2
    fi
    rm -rf "$work"
    mkdir -p "$work/golden/src" "$work/candidate"
    eq_libraries "$work"

    git -C "$root" archive "$release" rtl design.json | tar -x -C "$work/golden/src"
    golden_files=$(cd "$work/golden/src" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    (cd "$work/golden/src" && gatesyn ref --top "$TOP" $lib_args --findings "$work/golden/findings.txt" \
        -o "$work/golden/ref.v" $golden_files) > "$work/golden.log" 2>&1

    cp "$synth/$TOP.v" "$work/candidate/netlist.v"
    cp -r "$synth/stages" "$work/candidate/hints"
    if [ -n "${EQ_CASE:-}" ]; then python3 "$root/$EQ_CASE" "$work/candidate/netlist.v"; fi
}
