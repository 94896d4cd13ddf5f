#!/usr/bin/env bash
# tools/timedsim.sh NETLIST SDF min|max RUN_DIR TEST
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd -P)
# the bench, cases and models may come from a patched copy of the sources
bench=$(cd "${BENCH_ROOT:-$repo}" && pwd -P)
netlist=$1
sdf=$(cd "$(dirname "$2")" && pwd -P)/$(basename "$2")
value=$3
mkdir -p "$4"
run_dir=$(cd "$4" && pwd -P)
test=$5
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
seed=${TIMEDSIM_SEED:-1}
threads=${TIMEDSIM_THREADS:-3}
limit=${TIMEDSIM_LIMIT:-1500}

test -s "$sdf" -a -s "$sdf.arrival" || { echo "timedsim: no delay file $sdf or no arrivals"; exit 1; }

# every cell keeps the kit's specify block, the flip-flops included, so that the delay file reaches it
kit_files=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells/empty.v")
seq_file=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
python3 "$bench/tests/netlist/timed_cells.py" "$run_dir/timed_cells.v" "${kit_files[@]}" "$seq_file"

# The bus inputs launch from the mean hclk arrival. The testbench times the stream ports itself, at the
# mean clk_core arrival after each clock mux output edge, with the stream budgets of both functional modes.
python3 "$bench/tests/netlist/board_delay.py" "$sdf" "$sdf.arrival" "$value" "$run_dir/ports.sdf" "$run_dir/arrival.args"
neighbour=($(cat "$run_dir/arrival.args"))
for mode in fast slow; do
    for port in input output; do
        budget=$(sed -n "s/^set stream_${port}_budget \([0-9.]*\)$/\1/p" "$repo/constraints/$mode.sdc")
        test -n "$budget" || { echo "timedsim: no stream $port budget in $mode.sdc"; exit 1; }
        neighbour+=("+${mode}_${port}_ps=$budget")
    done
done

# The kit models carry 10 ps precision and the board clocks half-periods of 476.19 ps, so every
# module runs at 1 fs. Timing checks are off: the mux synchronizers violate them by design, and
# setup and hold are signed off by the timer.
cat > "$run_dir/files.f" <<LIST
+define+NETLIST
+define+TIMED
--timescale-override 1ns/1fs
-notimingchecks
-sdf_macro fakeram_256x128,fakeram_256x64,fakeram7_128x64
-sdf $value:timed_tb.bench.dut=$sdf
-sdf $value:timed_tb.bench.dut=$run_dir/ports.sdf
$bench/rtl/agusan_pkg.sv
${kit_files[*]}
-v $seq_file
$run_dir/timed_cells.v
$bench/tb/sram_model.sv
$bench/tb/fakeram_256x128.sv
$bench/tb/fakeram_256x64.sv
$bench/tb/fakeram7_128x64.sv
$netlist
$bench/tb/agusan_slrx_tb.sv
$bench/tests/netlist/timed_tb.sv
LIST

log=$run_dir/$test.log
start=$(date +%s)
status=0
timeout "$limit" poppy sim -f "$run_dir/files.f" --top timed_tb --seed "$seed" --threads "$threads" \
    --build-threads "$threads" +test="$test" +cases="$bench/tests/cases" "${neighbour[@]}" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -iE "sdf" "$log" | sort | uniq -c | sort -rn | head -20 || true
grep -E "^(timed:|TIMED|BENCH FAIL)" "$log" | head -60 || true
if [ $status -eq 124 ]; then
    echo "timedsim: $test FAILED, stopped after $limit s"
    exit 1
fi
if [ $status -eq 0 ] && grep -q "^TIMED PASS" "$log"; then
    echo "timedsim: $test passed in $seconds s"
else
    echo "timedsim: $test FAILED (exit $status) in $seconds s, see $log"
    exit 1
fi
