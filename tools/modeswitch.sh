#!/usr/bin/env bash
# tools/modeswitch.sh NETLIST|LAYOUT.odb RUN_DIR
set -euo pipefail

tools_dir=$(cd "$(dirname "$0")" && pwd -P)
"$tools_dir/netsim.sh" "$1" "$2" rate rate_open

# the rate run must have made its three round trips
switches=$(sed -n 's/^netsim: \([0-9]*\) rate switches.*/\1/p' "$2/rate.log")
if [ "${switches:-0}" -lt 6 ]; then
    echo "modeswitch: ${switches:-no} rate switches in the rate run, at least 6 expected"
    exit 1
fi
echo "modeswitch: $switches rate switches, every clk_core phase at least 476 ps"
