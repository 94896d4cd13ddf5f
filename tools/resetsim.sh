#!/usr/bin/env bash
# tools/resetsim.sh rtl|NETLIST RUN_DIR [CASE..]
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd -P)
# the bench, cases and models may come from a patched copy of the sources
bench=$(cd "${BENCH_ROOT:-$repo}" && pwd -P)
design=$1
[ "$design" = rtl ] || design=$(cd "$(dirname "$1")" && pwd -P)/$(basename "$1")
mkdir -p "$2"
run_dir=$(cd "$2" && pwd -P)
shift 2
seed=${RESETSIM_SEED:-1}
threads=${RESETSIM_THREADS:-3}
jobs=${RESETSIM_JOBS:-2}

python3 "$bench/tests/resets/gen_resets.py" "$run_dir/cases" "$@" > "$run_dir/cases.log"
cat "$run_dir/cases.log"
cases=$(sed -n 's/^resets_\([a-z_]*\) .*/\1/p' "$run_dir/cases.log")

if [ "$design" = rtl ]; then
    rtl_units=$(ls "$bench"/rtl/*.sv | grep -v -e '/agusan_pkg.sv$' -e '/agusan_slrx.sv$')
    {
        echo "$bench/rtl/agusan_pkg.sv"
        echo "$rtl_units"
        echo "$bench/rtl/agusan_slrx.sv"
        ls "$bench"/tb/cells/*.sv
    } > "$run_dir/design.f"
else
    cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
    kit_files=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells/empty.v")
    seq_file=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
    python3 "$bench/tests/netlist/vt_twins.py" "$run_dir/vt_twins.v" "${kit_files[@]}" "$seq_file" > /dev/null
    {
        echo "+define+NETLIST"
        echo "$bench/rtl/agusan_pkg.sv"
        printf '%s\n' "${kit_files[@]}"
        echo "$bench/tests/netlist/cells/asap7_flops.v"
        echo "-v $seq_file"
        echo "$run_dir/vt_twins.v"
        echo "$design"
    } > "$run_dir/design.f"
fi

# the block starts from a random state; the bench stays four-state
cat > "$run_dir/files.f" <<LIST
-nospecify
-f $run_dir/design.f
$bench/tb/sram_model.sv
$bench/tb/fakeram_256x128.sv
$bench/tb/fakeram_256x64.sv
$bench/tb/fakeram7_128x64.sv
$bench/tb/agusan_slrx_tb.sv
$bench/tests/resets/reset_sweep_tb.sv
LIST

run_case() {
    local name=resets_$1 log=$run_dir/resets_$1.log start status=0
    start=$(date +%s)
    poppy sim -f "$run_dir/files.f" --top reset_sweep_tb --seed "$seed" --threads "$threads" \
        --two-state=random:"$seed" --two-state-fast --two-state-module agusan_slrx \
        +test="$name" +cases="$run_dir/cases" > "$log" 2>&1 || status=$?
    if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && grep -q "^RESETS PASS" "$log"; then
        echo "resetsim: $name passed in $(( $(date +%s) - start )) s: $(grep '^resets: .* points' "$log")"
    else
        grep -E "^(BENCH FAIL|RESETS FAIL|resets:)" "$log" | head -12 || true
        echo "resetsim: $name FAILED (exit $status), see $log"
        return 1
    fi
}

failed=0
running=0
for name in $cases; do
    run_case "$name" > "$run_dir/resets_$name.result" 2>&1 &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n || true
        running=$((running - 1))
    fi
done
wait || true

passed=0
for name in $cases; do
    cat "$run_dir/resets_$name.result"
    if grep -q "passed in" "$run_dir/resets_$name.result"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "resetsim: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
