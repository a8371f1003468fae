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
