#!/bin/bash
# Hand-off folder for chip integration
set -euo pipefail

views=$1
out=$2
database=$3
report=$4
corners=${5:-SS TT FF}
check_log=${6:-build/flow/logs/6_views_check.log}
design=mannheim_bpu
stage=$(basename "$database" .odb)

fail() {
    echo "handoff: FAIL $1"
    exit 1
}

# Collect the files
[ -f "$database" ] || fail "no database $database"
[ -f "$report" ] || fail "no conformance report $report"
[ -f "$check_log" ] || fail "no view check log $check_log"
grep -q "^check_views: PASS" "$check_log" || fail "the views did not pass their check"
echo "handoff: collecting the views of $database in $out"
rm -rf "$out"
mkdir -p "$out"
files=(
    "$design.gds|layout (GDSII), top cell $design, the flow's $stage.gds"
    "$design.v|netlist without supply pins, well taps and fill left out, the flow's $stage.v"
    "${design}_pwr.v|netlist with VDD and VSS ports and pins for LVS, well taps and fill left out"
    "$design.lef|abstract: outline, signal pins on the south edge, VDD and VSS on M8 and M9, obstructions with the reserved M6 and M7 tracks open"
    "${design}_pins.txt|signal pins west to east with layer, edge, centre and track (generated)"
    "pin_order.cfg|pin order file of the flow, west to east (committed)"
)
for corner in $corners; do
    files+=("${design}_$corner.lib|timing view at $corner, functional mode, late (maximum library), with the derates")
    files+=("${design}_${corner}_early.lib|timing view at $corner, functional mode, early (minimum library), with the derates")
    files+=("${design}_shift_$corner.lib|timing view at $corner, scan shift mode, late (maximum library), with the derates")
    files+=("${design}_shift_${corner}_early.lib|timing view at $corner, scan shift mode, early (minimum library), with the derates")
    files+=("model_check_func_$corner.txt|check of the $corner functional views against the flat timing")
    files+=("model_check_shift_$corner.txt|check of the $corner scan shift views against the flat timing")
done
files+=(
    "$design.spef|parasitics extracted once with the kit's rules, for every corner"
    "func.sdc|functional constraints (committed constraints/func.sdc)"
    "shift.sdc|scan shift constraints (committed constraints/shift.sdc)"
    "conformance.txt|conformance report: reserved-track shapes, clock trunk segments off M6 and M7, padding lost"
)
for entry in "${files[@]}"; do
    name=${entry%%|*}
    case $name in
        pin_order.cfg) source=flow/pin_order.cfg ;;
        conformance.txt) source=$report ;;
        *) source=$views/$name ;;
    esac
    [ -s "$source" ] || fail "$source is missing or empty"
    cp "$source" "$out/$name"
done

# Write the manifest
commit=$(git describe --always --dirty 2>/dev/null) || commit="unknown (git describe failed)"
digest=$(sha256sum "$database" | cut -c1-16)
written=$(date -r "$database" '+%Y-%m-%d %H:%M:%S')
{
    echo "Hand-off of $design"
    echo
    echo "Commit:      $commit"
    echo "Database:    $database ($(stat -c %s "$database") bytes, sha256 $digest..., written $written)"
    echo "Collected:   $(date '+%Y-%m-%d %H:%M:%S') by make handoff"
    echo "Conformance: $(sed -nE 's/^Verdict: +//p' "$out/conformance.txt")"
    echo
    printf '%-24s %11s  %-16s  %s\n' File Bytes "sha256 (start)" Contents
    for entry in "${files[@]}"; do
        name=${entry%%|*}
        printf '%-24s %11s  %-16s  %s\n' "$name" "$(stat -c %s "$out/$name")" \
            "$(sha256sum "$out/$name" | cut -c1-16)" "${entry#*|}"
    done
    echo
    echo "View check:"
    grep "^check_views:" "$check_log" | sed 's/^check_views: /  /'
    echo
    echo "The SRAM macros have a typical timing view only, which the timing views use at every corner"
    echo "under the constraints' 10% derate, so paths through the macros are estimates. Read each"
    echo "corner's late view as the maximum and its early view as the minimum library. The GDS holds the SRAM macros as references to empty cells,"
    echo "because the kit has no layout of them. The pin order and the constraints are committed"
    echo "files, the other files were built from the database above."
} > "$out/MANIFEST.txt"
echo "handoff: wrote $out/MANIFEST.txt"
sed -n '1,6p' "$out/MANIFEST.txt" | grep -v '^$' | sed 's/^/handoff: /'
echo "handoff: $(( ${#files[@]} + 1 )) files, $(du -sh "$out" | cut -f1) in $out"
