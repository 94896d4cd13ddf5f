#!/usr/bin/env bash
# unit benches of the clock, reset, rate and bus units and the memories' clock gate
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/units}
mkdir -p "$out"

cells="tb/cells/ICGx1_ASAP7_75t_SL.sv tb/cells/DLLx1_ASAP7_75t_SL.sv tb/cells/NAND2x2_ASAP7_75t_SL.sv tb/cells/AO22x2_ASAP7_75t_SL.sv"
clocks="rtl/sync_bit.sv rtl/clock_gate.sv rtl/clk_mux.sv rtl/clk_rst.sv"
declare -A files=(
  [tb_clk_rst]="$clocks $cells tests/units/tb_clk_rst.sv"
  [tb_rate_seq]="$clocks rtl/rate_seq.sv $cells tests/units/tb_rate_seq.sv"
  [tb_ahb_slave]="rtl/agusan_pkg.sv rtl/sync_bit.sv rtl/cfg_check.sv rtl/ahb_slave.sv tests/units/tb_ahb_slave.sv"
  [tb_sram_gate]="rtl/clock_gate.sv rtl/sram_256x128.sv tb/sram_model.sv tb/fakeram_256x128.sv $cells tests/units/tb_sram_gate.sv"
)
declare -A args=(
  [tb_clk_rst]="+switches=400"
  [tb_rate_seq]=""
  [tb_ahb_slave]=""
  [tb_sram_gate]=""
)

failed=0
passed=0
for top in tb_clk_rst tb_rate_seq tb_ahb_slave tb_sram_gate; do
  verilator --binary --timing -j 2 --timescale 1ps/10fs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module "$top" --Mdir "$out/$top" -o sim ${files[$top]} > "$out/$top.build.log" 2>&1 \
    || { echo "$top: build failed, see $out/$top.build.log"; failed=$((failed + 1)); continue; }
  for seed in 1 2 3; do
    log="$out/$top.$seed.log"
    "$out/$top/sim" +seed=$seed ${args[$top]} > "$log" 2>&1 || true
    if [ "$(grep -c 'BENCH PASS' "$log")" = 1 ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      passed=$((passed + 1))
    else
      echo "$top seed $seed: failed, see $log"
      failed=$((failed + 1))
    fi
  done
done
echo "units: $passed passed, $failed failed"
[ "$failed" = 0 ]
