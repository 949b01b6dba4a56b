#!/bin/bash
# Own check case planted into a copy of the project
# The sign-off faults run this in their copy of the project and its build. It overwrites the
# database, netlist, constraints or RTL that the case's check reads, so it refuses to run without --in-copy.
set -euo pipefail

if [ $# -ne 2 ] || [ "$1" != "--in-copy" ]; then
    echo "plant_case: usage: scripts/plant_case.sh --in-copy CASE (overwrites built files, constraints and RTL)"
    exit 2
fi
case_file=$2
if [ ! -f "$case_file" ]; then
    echo "plant_case: FAIL no case $case_file"
    exit 1
fi

# Pick what the case changes
case $case_file in
    tests/cases/start_utilization/*.tcl)
        database=build/flow/2_floorplan.odb ;;
    tests/cases/conformance/*.tcl | tests/cases/slvt_share/*.tcl | tests/cases/spare_list/*.tcl)
        database=build/flow/6_final.odb ;;
    tests/cases/scan_shift/*.awk)
        netlist=build/flow/6_final.v ;;
    tests/cases/eco/*.tcl)
        database=build/eco/flow/7_eco.odb ;;
    tests/cases/eco/*.awk)
        netlist=build/eco/flow/reports/scan_chains.txt ;;
    tests/cases/scan_timing/*.tcl)
        constraints=constraints/shift.sdc ;;
    tests/cases/xcheck_*.sv)
        top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
        rtl=$(grep -l "^module $top\b" $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
        ;;
    *)
        echo "plant_case: FAIL no rule to plant $case_file"
        exit 1 ;;
esac

# Apply it
if [ -n "${database:-}" ]; then
    [ -f "$database" ] || { echo "plant_case: FAIL no database $database"; exit 1; }
    output=$(PLANT_DATABASE=$database PLANT_CASE=$case_file openroad -no_init -no_splash -exit scripts/plant_case.tcl 2>&1) || true
    printf '%s\n' "$output" | grep -E "^(plant_case|case):|Error" || true
    if ! printf '%s\n' "$output" | grep -q "^plant_case: wrote"; then
        echo "plant_case: FAIL $case_file was not planted"
        exit 1
    fi
elif [ -n "${constraints:-}" ]; then
    printf '\n# Planted case\nsource %s\n' "$case_file" >> "$constraints"
    echo "plant_case: appended $case_file to $constraints"
elif [ -n "${netlist:-}" ]; then
    [ -f "$netlist" ] || { echo "plant_case: FAIL no netlist $netlist"; exit 1; }
    awk -f "$case_file" "$netlist" > "$netlist.planted"
    [ -s "$netlist.planted" ] || { echo "plant_case: FAIL $case_file wrote an empty netlist"; exit 1; }
    mv "$netlist.planted" "$netlist"
    echo "plant_case: applied $case_file to $netlist"
else
    cp "$case_file" "$rtl"
    echo "plant_case: replaced $rtl by $case_file"
fi
