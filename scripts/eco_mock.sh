#!/bin/bash
# Mock ECO database for the scan and spare checks
# Applies tests/cases/eco/mock_eco.tcl to a copy of the release 1.1 database, then writes the chain
# report and the netlist of the copy in the layout of the ECO's build folder. The mock stands in for build/eco/flow/7_eco.odb until the ECO
# is built.
set -euo pipefail

source_database=${FINAL:-build/flow/6_final.odb}
out=${MOCK_FLOW:-build/eco_mock/flow}
openroad_cmd="openroad -no_init -no_splash -exit"
if [ ! -f "$source_database" ]; then
    echo "eco_mock: FAIL no database $source_database"
    exit 1
fi
mkdir -p "$out/reports"

# Copy the database and apply the mock
cp "$source_database" "$out/7_eco.odb"
echo "eco_mock: applying tests/cases/eco/mock_eco.tcl to $out/7_eco.odb"
output=$(PLANT_DATABASE=$out/7_eco.odb PLANT_CASE=tests/cases/eco/mock_eco.tcl $openroad_cmd scripts/plant_case.tcl 2>&1) || true
printf '%s\n' "$output" | grep -E "^(plant_case|case):|Error|ERROR" || true
if ! printf '%s\n' "$output" | grep -q "^plant_case: wrote"; then
    rm -f "$out/7_eco.odb"
    echo "eco_mock: FAIL the mock was not applied"
    exit 1
fi

# Trace the chains and write the netlist
output=$(CHECK_DATABASE=$out/7_eco.odb CHECK_REPORT=$out/reports/scan_chains.txt CHECK_NETLIST=$out/7_eco.v \
    $openroad_cmd scripts/scan_chains.tcl 2>&1) || true
printf '%s\n' "$output" | grep -E "^scan_chains:|Error|ERROR" || true
if ! printf '%s\n' "$output" | grep -q "^scan_chains: PASS"; then
    echo "eco_mock: FAIL no chain report for $out/7_eco.odb"
    exit 1
fi
echo "eco_mock: wrote $out/7_eco.odb, $out/7_eco.v and $out/reports/scan_chains.txt"
