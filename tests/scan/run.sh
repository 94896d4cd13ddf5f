#!/usr/bin/env bash
# shift test of the stitched chains on a netlist written by the layout
set -euo pipefail
cd "$(dirname "$0")/../.."
usage="usage: SIM=COMMAND tests/scan/run.sh NETLIST CHAIN_MAP [OUT]"
netlist=${1:?$usage}
map=${2:?$usage}
out=${3:-build/scan}
sim=${SIM:?$usage (the make include sets SIM)}
mkdir -p "$out/cells"

# The kit models come in RVT only. The LVT and SLVT cells get renamed copies, made at run time.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
: > "$out/files.f"
for vt in R L SL; do
  for file in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
    copy="$out/cells/${vt}_$(basename "$file")"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
    echo "$copy" >> "$out/files.f"
  done
done
printf '%s\n' tb/sram_model.sv tb/fakeram_256x128.sv tb/fakeram_256x64.sv tb/fakeram7_128x64.sv \
  "$netlist" tests/scan/tb_scan.sv >> "$out/files.f"

$sim -f "$out/files.f" --top tb_scan +map="$map" +seed="${SEED:-1}" > "$out/sim.log" 2>&1 || true
grep -E "^chain|bits checked|scan_out|BENCH" "$out/sim.log" || true
[ "$(grep -c 'BENCH PASS' "$out/sim.log")" = 1 ] && ! grep -q 'BENCH FAIL' "$out/sim.log"
