#!/usr/bin/env bash
# check_spares must pass the final layout and fail each of six broken copies of it, with the fault
# showing under the item that covers it
set -euo pipefail
scratch=$(realpath -m "${1:?usage: tests/spares/bad_inputs.sh SCRATCH}")
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")
layout=$(realpath -m "${FINAL_DEF:-$build/final/agusan_slrx.def}")
dump=$(realpath -m "${SPARES_DUMP:-$build/final/spares_dump.txt}")
settings=$(realpath -m "${SETTINGS:-$root/flow/settings.tcl}")
mkdir -p "$scratch"

run_check() {
    python3 "$root/flow/check_spares.py" --def "$1" --dump "$2" --settings "$settings" \
        --spares "$build/place/spares.txt" --scan-map "$build/place/scan_chains.map" \
        --scan-order "$build/place/scan_chains.order" "${@:3}"
}

# the unbroken layout
failed=0
if run_check "$layout" "$dump" --landings "$scratch/landings.txt" > "$scratch/unbroken.log" 2>&1; then
    echo "bad_inputs: unbroken: $(tail -1 "$scratch/unbroken.log")"
else
    echo "bad_inputs: unbroken layout does not pass, see $scratch/unbroken.log"
    grep "FAIL" "$scratch/unbroken.log" | head -5
    failed=1
fi

# mutant NAME ITEM DEF DUMP: the check must fail with a fault under ITEM
mutant() {
    local name=$1 item=$2 def=$3 mutant_dump=$4
    if [ "$def" != "$layout" ]; then
        diff "$layout" "$def" > "$scratch/$name.diff" || true
    fi
    if run_check "$def" "$mutant_dump" > "$scratch/$name.log" 2>&1; then
        echo "bad_inputs: $name passed the check"
        failed=1
    elif grep -q "^check_spares: FAIL $item:" "$scratch/$name.log"; then
        echo "bad_inputs: $name failed: $(grep -m1 "^check_spares: FAIL $item:" "$scratch/$name.log" | cut -c20-)"
    else
        echo "bad_inputs: $name failed, but not under $item:" \
            "$(grep -m1 FAIL "$scratch/$name.log" || tail -1 "$scratch/$name.log")"
        failed=1
    fi
    if [ "$def" != "$layout" ]; then
        rm -f "$def"
    fi
}

nets_section() {
    awk -v token="$1" '/^NETS /{inside=1} /^END NETS/{inside=0}
        inside && /^ +- /{net=$2} inside && index($0, token){print net; exit}' "$layout"
}
units=$(awk '/^UNITS DISTANCE MICRONS/{print $4; exit}' "$layout")

# (a) a gate input moved to the other tie net of its group
tie=$(nets_section "( spare_g000_nand2_0 A )")
other=spare_g000_hi
[ "$tie" = spare_g000_hi ] && other=spare_g000_lo
sed -E "/^NETS /,/^END NETS/{s/ \( spare_g000_nand2_0 A \)//; s/^( +- $other) /\1 ( spare_g000_nand2_0 A ) /}" \
    "$layout" > "$scratch/input_off_tie.def"
mutant input_off_tie ties "$scratch/input_off_tie.def" "$dump"

# (b) a group without one of its inverters
count=$(awk '/^COMPONENTS /{print $2; exit}' "$layout")
sed -E "/^ +- spare_g001_inv_1 /d; s/^COMPONENTS $count ;/COMPONENTS $((count - 1)) ;/;
        /^NETS /,/^END NETS/s/ \( spare_g001_inv_1 [A-Z0-9]+ \)//g" "$layout" > "$scratch/cell_missing.def"
mutant cell_missing count "$scratch/cell_missing.def" "$dump"

# (c) an M2 wire of a signal net across the first held landing
if [ ! -s "$scratch/landings.txt" ]; then
    echo "bad_inputs: the unbroken check wrote no landings"
    exit 1
fi
read -r instance pin x0 y0 x1 y1 < "$scratch/landings.txt"
y=$(((y0 + y1) / 2))
awk -v wire="      NEW M2 ( $((x0 - 100)) $y ) ( $((x1 + 100)) $y )" \
    '/^NETS /{inside=1} {print} inside && !done && /^ +\+ ROUTED / && !/; *$/ {print wire; done=1}' \
    "$layout" > "$scratch/landing_crossed.def"
mutant landing_crossed "pin access" "$scratch/landing_crossed.def" "$dump"

# (d) a register clock moved to a leaf behind a clock gate
awk '/^NETS /{inside=1} /^END NETS/{inside=0}
     inside {gsub(/ \( spare_g002_sdfh_0 CLK \)/, "")}
     inside && !done && index($0, "u_icg GCLK )") {
         sub(/u_icg GCLK \)/, "u_icg GCLK ) ( spare_g002_sdfh_0 CLK )")
         done=1
     }
     {print}' "$layout" > "$scratch/clock_gated.def"
mutant clock_gated clock "$scratch/clock_gated.def" "$dump"

# (e) a register that lost its dont_touch
sed -E "s/^(spare_g003_sdfh_1 [^ ]+) 1 /\1 0 /" "$dump" > "$scratch/dont_touch_cleared.txt"
diff "$dump" "$scratch/dont_touch_cleared.txt" > "$scratch/dont_touch_cleared.diff" || true
mutant dont_touch_cleared dont_touch "$layout" "$scratch/dont_touch_cleared.txt"

# (f) a whole group 5 um east of its grid point
awk -v shift=$((5 * units)) '/^COMPONENTS /{inside=1} /^END COMPONENTS/{inside=0}
     inside && $2 ~ /^spare_g004_/ {for (i = 1; i < NF; i++) if ($i == "(") {$(i + 1) += shift; break}}
     {print}' "$layout" > "$scratch/group_moved.def"
mutant group_moved spacing "$scratch/group_moved.def" "$dump"

if [ "$failed" -ne 0 ]; then
    echo "bad_inputs: FAIL"
    exit 1
fi
echo "bad_inputs: pass (6 mutants failed, unbroken layout passed)"
