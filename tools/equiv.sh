#!/usr/bin/env bash
# tools/equiv.sh NETLIST|LAYOUT.odb STAGES_DIR RUN_DIR RTL_FILES..
set -euo pipefail

tools_dir=$(cd "$(dirname "$0")" && pwd -P)
design=$1
stages=$(cd "$2" && pwd -P)
mkdir -p "$3/in"
run_dir=$(cd "$3" && pwd -P)
shift 3
top=agusan_slrx
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1200}

# QN flip-flops restated with the sampled D as their state
# The kit's model stores the complement (IQN), so eqcheck could pair none of the 14,000 registers
# with those of the RTL. The pins behave as before, and cells with clear or preset keep the kit's model.
for vt in LVT RVT SLVT; do
    python3 - "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$run_dir/in/seq_${vt}.lib" <<'PY'
import re
import sys

states = {'"!D"': '"D"', '"(!D * !SE) + (!D * !SI) + (SE * !SI)"': '"(D * !SE) + (SI * SE)"'}


def restate(match):
    body = match.group(1)
    if "clear" in body or "preset" in body:
        return match.group(0)
    state = re.search(r'next_state : ("[^"]*");', body).group(1)
    if state not in states:
        sys.exit("equiv: unknown next_state " + state + " in " + sys.argv[1])
    return "ff (IQNN,IQN) {" + body.replace(state, states[state]) + "}"


text, count = re.subn(r"ff \(IQN,IQNN\) \{([^}]*)\}", restate, open(sys.argv[1]).read())
if count != 15:
    sys.exit("equiv: %d QN flip-flops in %s, 15 expected" % (count, sys.argv[1]))
open(sys.argv[2], "w").write(text)
PY
done

# every library of the netlist, macros last
libs=()
for vt in LVT RVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        [ $group = INVBUF ] && date=220122 || date=211120
        libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz")
    done
    libs+=("$run_dir/in/seq_${vt}.lib")
done
macros=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_128x64.lib")
libs+=("${macros[@]}")

# a layout database is written out as a netlist first
netlist=$design
if [[ $design == *.odb ]]; then
    netlist=$run_dir/in/layout.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$run_dir/in/write_netlist.tcl"
    laypnr -threads 2 -exit "$run_dir/in/write_netlist.tcl" > "$run_dir/write_netlist.log" 2>&1
fi

# reference from the RTL, without the scan outputs
ref_libs=()
for group in SIMPLE AO; do ref_libs+=(--lib "$lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_211120.lib.gz"); done
ref_libs+=(--lib "$lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib")
for macro in "${macros[@]}"; do ref_libs+=(--lib "$macro"); done
gatesyn ref --top $top "${ref_libs[@]}" --remove-port scan_out --findings "$run_dir/in/ref.findings" \
    -o "$run_dir/in/ref.v" "$@" > "$run_dir/ref.log" 2>&1 || { tail -20 "$run_dir/ref.log"; exit 1; }

# the netlist copy loses scan_out too, which the chains drive once they are stitched
python3 - "$netlist" "$run_dir/in/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\s*,\s*scan_out\b|\bscan_out\s*,\s*", "", text[:header_end], count=1)
body, count = re.subn(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text[header_end:], count=1, flags=re.M)
if count != 1:
    sys.exit("equiv: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
PY

# job
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|" -e "s|@LIBS@|${lib_list%, }|" -e "s|@STAGES@|$stages|" \
    -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" "$tools_dir/equiv.yaml" > "$run_dir/job.yaml"

# only exit 0 is a proof
cd "$run_dir"
rm -f report.json
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -v "search is at work" eqcheck.out | grep -E "Verdict|diagnosis" || true
python3 - report.json <<'PY' || true
import json
import sys

report = json.load(open(sys.argv[1]))
points = [design["compare_points"]["collected"] for design in report["designs"]]
print("equiv: %s, compare points %d golden, %d netlist, %d compared, %.0f s, %d MB"
      % (report["verdict"], points[0], points[1], report["comparison"]["compare_points_compared"],
         report["resources"]["wall_s"], report["resources"]["peak_rss_mb"]))
PY
echo "equiv: $netlist, exit $status after $(( $(date +%s) - start )) s"
exit $status
