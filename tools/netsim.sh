#!/usr/bin/env bash
# tools/netsim.sh NETLIST|LAYOUT.odb RUN_DIR TEST..
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd -P)
# the bench, cases and models may come from a patched copy of the sources
bench=$(cd "${BENCH_ROOT:-$repo}" && pwd -P)
design=$1
mkdir -p "$2"
run_dir=$(cd "$2" && pwd -P)
shift 2
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
seed=${NETSIM_SEED:-1}
threads=${NETSIM_THREADS:-3}

netlist=$design
if [[ $design == *.odb ]]; then
    netlist=$run_dir/layout.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$run_dir/write_netlist.tcl"
    laypnr -threads 2 -exit "$run_dir/write_netlist.tcl" > "$run_dir/write_netlist.log" 2>&1
fi

# LVT and SLVT cells wrap the kit's RVT models
kit_files=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells/empty.v")
seq_file=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
python3 "$bench/tests/netlist/vt_twins.py" "$run_dir/vt_twins.v" "${kit_files[@]}" "$seq_file"

# the kit's sequential file is a library, so the project's flip-flop models take its place
cat > "$run_dir/files.f" <<LIST
-nospecify
+define+NETLIST
$bench/rtl/agusan_pkg.sv
${kit_files[*]}
$bench/tests/netlist/cells/asap7_flops.v
-v $seq_file
$run_dir/vt_twins.v
$bench/tb/sram_model.sv
$bench/tb/fakeram_256x128.sv
$bench/tb/fakeram_256x64.sv
$bench/tb/fakeram7_128x64.sv
$netlist
$bench/tb/agusan_slrx_tb.sv
$bench/tests/netlist/netsim_tb.sv
LIST

failed=0
for test in "$@"; do
    log=$run_dir/$test.log
    start=$(date +%s)
    status=0
    poppy sim -f "$run_dir/files.f" --top netsim_tb --seed "$seed" --threads "$threads" \
        +test="$test" +cases="$bench/tests/cases" > "$log" 2>&1 || status=$?
    grep -E "^(netsim:|NETSIM FAIL|BENCH FAIL|FIGURE)" "$log" | head -40 || true
    if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && grep -q "^NETSIM PASS" "$log"; then
        echo "netsim: $test passed in $(( $(date +%s) - start )) s"
    else
        echo "netsim: $test FAILED (exit $status), see $log"
        failed=1
    fi
done
exit $failed
