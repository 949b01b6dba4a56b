#!/bin/bash
# Scan and spare checks of an ECO database against their bad inputs
# The inputs default to the mock of scripts/eco_mock.sh. A case passes only when its check fails for
# the reason that the case plants.
set -uo pipefail

openroad_cmd="openroad -no_init -no_splash -exit"
database=${ECO_DATABASE:-build/eco_mock/flow/7_eco.odb}
netlist=${ECO_NETLIST:-build/eco_mock/flow/7_eco.v}
chains=${ECO_CHAINS:-build/eco_mock/flow/reports/scan_chains.txt}
spef=${ECO_SPEF:-build/flow/views/mannheim_bpu.spef}
flop=${ECO_FLOP:-spare_10_flop}
out=build/checks/eco_cases
status=0
for file in "$database" "$netlist" "$chains" "$spef"; do
    if [ ! -f "$file" ]; then
        echo "eco_cases: FAIL no file $file"
        exit 1
    fi
done
mkdir -p $out

# Report a case that passed, or failed without the line that it must raise
judge() {
    local name=$1 log=$2 verdict=$3 reason=$4
    if ! grep -qE "$verdict" "$log"; then
        echo "eco_cases: FAIL $name passed but must fail"
        tail -3 "$log"
        status=1
    elif ! grep -qE "$reason" "$log"; then
        echo "eco_cases: FAIL $name failed, but not for its planted reason"
        grep -E "$verdict" "$log" | tail -1
        status=1
    else
        echo "eco_cases: $name failed as it must ($(grep -E "$reason" "$log" | head -1))"
    fi
}

# Leave the ECO's flop off the chain report
echo "eco_cases: leaving $flop off $chains"
if ! awk -v flop="$flop" -f tests/cases/scan_chains/unlisted_flop.awk "$chains" > $out/scan_chains_unlisted.txt; then
    echo "eco_cases: FAIL $flop is not in $chains"
    exit 1
fi

# Run the sessions side by side
echo "eco_cases: chain trace with a cut link, shift and timing with $flop unlisted, spares with a free cell loose"
CHECK_DATABASE=$database CHECK_CASE=tests/cases/scan_chains/cut_link.tcl CHECK_REPORT=$out/scan_chains_cut.txt \
    $openroad_cmd scripts/scan_chains.tcl > $out/cut_link.log 2>&1 &
tclsh scripts/scan_shift.tcl -netlist "$netlist" -report $out/scan_chains_unlisted.txt -out $out/scan_shift \
    > $out/scan_shift_unlisted.log 2>&1 &
CHECK_CORNER=SS CHECK_DATABASE=$database CHECK_SPEF=$spef CHECK_SCAN_REPORT=$out/scan_chains_unlisted.txt \
    CHECK_REPORT=$out/scan_timing_unlisted.txt $openroad_cmd scripts/scan_timing.tcl > $out/scan_timing_unlisted.log 2>&1 &
CHECK_SPARE_MODE=eco CHECK_DATABASE=$database CHECK_REPORT=$out/spare_list_baseline.txt \
    $openroad_cmd scripts/spare_list.tcl > $out/spare_list_baseline.log 2>&1 &
CHECK_SPARE_MODE=eco CHECK_DATABASE=$database CHECK_CASE=tests/cases/eco/free_spare_loose.tcl \
    CHECK_REPORT=$out/spare_list_loose.txt $openroad_cmd scripts/spare_list.tcl > $out/spare_list_loose.log 2>&1 &
wait

judge cut_link $out/cut_link.log "^scan_chains: FAIL" "^scan_chains: FAIL chain [0-9]+: .* reaches 0 SI pins"
if [ -f $out/scan_chains_cut.txt ]; then
    echo "eco_cases: FAIL cut_link wrote a chain report"
    status=1
fi
judge "scan_shift unlisted_flop" $out/scan_shift_unlisted.log "^scan_shift: FAIL" "^scan_shift: flop $flop .* is on no chain"
judge "scan_timing unlisted_flop" $out/scan_timing_unlisted.log "^scan_timing: FAIL" "^scan_timing: flop $flop .* is on no chain"

# Compare the loose spare's figure with the unchanged database
expect=$(sed -nE 's/^# expect: (.*)$/\1/p' tests/cases/eco/free_spare_loose.tcl)
regex=${expect#* }
figure() {
    grep -E "^spare_list: (PASS|FAIL)" "$1" | tail -1 | sed -nE "s/.*${regex}.*/\1/p"
}
before=$(figure $out/spare_list_baseline.log)
after=$(figure $out/spare_list_loose.log)
if ! grep -q "^spare_list: PASS" $out/spare_list_baseline.log; then
    echo "eco_cases: FAIL spare_list fails on the unchanged $database"
    grep "^spare_list:" $out/spare_list_baseline.log | tail -3
    status=1
elif [ -z "$before" ] || [ -z "$after" ]; then
    echo "eco_cases: FAIL free_spare_loose: figure not read (before '$before', after '$after')"
    status=1
elif ! grep -q "^spare_list: FAIL" $out/spare_list_loose.log; then
    echo "eco_cases: FAIL free_spare_loose passed but must fail"
    status=1
elif [ "$after" -le "$before" ]; then
    echo "eco_cases: FAIL free_spare_loose failed, but the loose count did not rise ($before -> $after)"
    status=1
else
    echo "eco_cases: free_spare_loose failed as it must (loose $before -> $after)"
fi

if [ $status -ne 0 ]; then
    echo "eco_cases: FAIL"
    exit 1
fi
echo "eco_cases: PASS"
