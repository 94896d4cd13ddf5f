#!/usr/bin/env bash
# check_spares must pass the final layout and fail each of six broken copies of it, with the fault
# showing under the item that covers it. Given the ECO's edit (USED), it must also pass the ECO's
# layout with its used spares and fail a copy with a used input left on a tie net.
set -euo pipefail
scratch=$(realpath -m "${1:?usage: PNR=COMMAND [USED=EDIT.json] tests/spares/bad_inputs.sh SCRATCH}")
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")
layout=$(realpath -m "${LAYOUT_DB:-$build/final/6_final.odb}")
settings=$(realpath -m "${SETTINGS:-$root/flow/settings.tcl}")
pnr=${PNR:?set PNR to the layout tool command, as the Makefile has it}
mkdir -p "$scratch"

# the dump of a database, broken first by the Tcl lines on standard input
dump_of() {
    local name=$1 database=$2
    {
        echo "read_db $database"
        cat <<'EOF'
proc move_pin {instance pin net} {
    set iterm [[[ord::get_db_block] findInst $instance] findITerm $pin]
    set objects [list [$iterm getInst] [$iterm getNet] [[ord::get_db_block] findNet $net]]
    set held {}
    foreach object $objects {
        lappend held [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect [lindex $objects 2]
    foreach object $objects flag $held {
        $object setDoNotTouch $flag
    }
}
EOF
        cat
        echo "source $root/flow/spares_dump.tcl"
    } > "$scratch/$name.tcl"
    if ! env -u LAYOUT_DB SPARES_DUMP="$scratch/$name.dump" $pnr "$scratch/$name.tcl" > "$scratch/$name.dump.log" 2>&1; then
        echo "bad_inputs: the dump of $name failed, see $scratch/$name.dump.log"
        exit 1
    fi
}

run_check() {
    python3 "$root/flow/check_spares.py" --dump "$1" --settings "$settings" --spares "$build/place/spares.txt" \
        --scan-map "$build/place/scan_chains.map" --scan-order "$build/place/scan_chains.order" "${@:2}"
}

unbroken() {
    local name=$1
    if run_check "${@:2}" > "$scratch/$name.log" 2>&1; then
        echo "bad_inputs: $name: $(tail -1 "$scratch/$name.log")"
    else
        echo "bad_inputs: $name layout does not pass, see $scratch/$name.log"
        grep "FAIL" "$scratch/$name.log" | head -5
        failed=1
    fi
}

# mutant NAME ITEM [ARGUMENTS]: the check must fail on NAME's dump with a fault under ITEM
mutant() {
    local name=$1 item=$2
    if run_check "$scratch/$name.dump" "${@:3}" > "$scratch/$name.log" 2>&1; then
        echo "bad_inputs: $name passed the check"
        failed=1
    elif grep -q "^check_spares: FAIL $item:" "$scratch/$name.log"; then
        echo "bad_inputs: $name failed: $(grep -m1 "^check_spares: FAIL $item:" "$scratch/$name.log" | cut -c20-)"
    else
        echo "bad_inputs: $name failed, but not under $item:" \
            "$(grep -m1 FAIL "$scratch/$name.log" || tail -1 "$scratch/$name.log")"
        failed=1
    fi
    rm -f "$scratch/$name.dump"
}

failed=0
dump_of unbroken "$layout" < /dev/null
unbroken unbroken "$scratch/unbroken.dump" --landings "$scratch/landings.txt"
rm -f "$scratch/unbroken.dump"

# (a) a gate input moved to the other tie net of its group
dump_of input_off_tie "$layout" <<'EOF'
set tie [[[[ord::get_db_block] findInst spare_g000_nand2_0] findITerm A] getNet]
move_pin spare_g000_nand2_0 A [expr {[$tie getName] eq "spare_g000_hi" ? "spare_g000_lo" : "spare_g000_hi"}]
EOF
mutant input_off_tie ties

# (b) a group without one of its inverters
dump_of cell_missing "$layout" <<'EOF'
set inst [[ord::get_db_block] findInst spare_g001_inv_1]
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
EOF
mutant cell_missing count

# (c) an M2 wire of a net of its own across the first held landing
if [ ! -s "$scratch/landings.txt" ]; then
    echo "bad_inputs: the unbroken check wrote no landings"
    exit 1
fi
read -r instance pin x0 y0 x1 y1 < "$scratch/landings.txt"
dump_of landing_crossed "$layout" <<EOF
set encoder [odb::dbWireEncoder]
\$encoder begin [odb::dbWire_create [odb::dbNet_create [ord::get_db_block] landing_crossing]]
\$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
\$encoder addPoint $((x0 - 100)) $(((y0 + y1) / 2))
\$encoder addPoint $((x1 + 100)) $(((y0 + y1) / 2))
\$encoder end
EOF
mutant landing_crossed "pin access"

# (d) a register clock moved to a leaf behind a clock gate
dump_of clock_gated "$layout" <<'EOF'
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_icg [$inst getName]]} {
        move_pin spare_g002_sdfh_0 CLK [[[$inst findITerm GCLK] getNet] getName]
        break
    }
}
EOF
mutant clock_gated clock

# (e) a register that lost its dont_touch
dump_of dont_touch_cleared "$layout" <<'EOF'
[[ord::get_db_block] findInst spare_g003_sdfh_1] setDoNotTouch 0
EOF
mutant dont_touch_cleared dont_touch

# (f) a whole group 5 um east of its grid point
dump_of group_moved "$layout" <<'EOF'
set shift [expr {5 * [[ord::get_db_block] getDefUnits]}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g004_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y
        $inst setPlacementStatus $status
        $inst setDoNotTouch 1
    }
}
EOF
mutant group_moved spacing
mutants=6

# (g) on the ECO's layout, a used gate of the last edit with its first input back on its group's tie
# net; USED lists the edits of every ECO in order
if [ -n "${USED:-}" ]; then
    used_args=()
    for path in $USED; do
        used=$(realpath -m "$path")
        used_args+=(--used "$used")
    done
    eco=$(realpath -m "${ECO_DB:-$build/eco2/final/6_final.odb}")
    dump_of eco "$eco" < /dev/null
    unbroken eco "$scratch/eco.dump" "${used_args[@]}"
    rm -f "$scratch/eco.dump"
    read -r spare pin < <(python3 -c 'import json, sys
for node in json.load(open(sys.argv[1]))["nodes"].values():
    inputs = [pin for pin in node["pins"] if pin != "Y"]
    if node["kind"] != "sdfh" and inputs:
        print(node["spare"], inputs[0])
        break' "$used")
    dump_of used_on_tie "$eco" <<EOF
move_pin $spare $pin ${spare%_*_*}_lo
EOF
    mutant used_on_tie used "${used_args[@]}"
    mutants=7
fi

if [ "$failed" -ne 0 ]; then
    echo "bad_inputs: FAIL"
    exit 1
fi
echo "bad_inputs: pass ($mutants mutants failed, unbroken layouts passed)"
