#!/bin/bash
# Own checks against their bad inputs
# Each case names the figure that it must raise in a line '# expect: NAME REGEX', where REGEX
# captures the number. A case passes only when the check fails and that figure rises above its value
# on the unchanged database, so that a check failing for another reason is not taken as a catch.
set -uo pipefail

openroad_cmd="openroad -no_init -no_splash -exit"
final=${FINAL:-build/flow/6_final.odb}
floorplan=${FLOORPLAN:-build/flow/2_floorplan.odb}
mkdir -p build/checks
status=0

# Return the number that a regex captures in a check's last verdict line
figure() {
    local output=$1 regex=$2
    printf '%s\n' "$output" | grep -E ": (PASS|FAIL)" | tail -1 | sed -nE "s/.*${regex}.*/\1/p"
}

# Add the spare list when the flow places spare cells
checks="conformance slvt_share start_utilization"
if [ "${SPARE_CELLS:-0}" = 1 ]; then
    checks="conformance slvt_share spare_list start_utilization"
fi

for check in $checks; do
    database=$final
    [ "$check" = start_utilization ] && database=$floorplan
    if [ ! -f "$database" ]; then
        echo "check_cases: FAIL no database $database for $check"
        exit 1
    fi
    echo "check_cases: $check on the unchanged $database"
    baseline=$(CHECK_DATABASE=$database CHECK_REPORT=build/checks/case_baseline.txt \
        $openroad_cmd scripts/$check.tcl 2>&1 | grep -E "^$check")
    for case in tests/cases/$check/*.tcl; do
        expect=$(sed -nE 's/^# expect: (.*)$/\1/p' "$case")
        if [ -z "$expect" ]; then
            echo "check_cases: FAIL $case has no '# expect:' line"
            status=1
            continue
        fi
        name=${expect%% *}
        regex=${expect#* }
        before=$(figure "$baseline" "$regex")
        output=$(CHECK_DATABASE=$database CHECK_CASE=$case CHECK_REPORT=build/checks/case.txt \
            $openroad_cmd scripts/$check.tcl 2>&1 | grep -E "^$check")
        after=$(figure "$output" "$regex")
        if [ -z "$before" ] || [ -z "$after" ]; then
            echo "check_cases: FAIL $case: $name not read (before '$before', after '$after')"
            printf '%s\n' "$output" | tail -3
            status=1
        elif ! printf '%s\n' "$output" | grep -q "^$check: FAIL"; then
            echo "check_cases: FAIL $case passed but must fail ($name $before -> $after)"
            status=1
        elif ! awk -v a="$after" -v b="$before" 'BEGIN { exit !(a > b) }'; then
            echo "check_cases: FAIL $case failed, but $name did not rise ($before -> $after)"
            status=1
        else
            echo "check_cases: $case failed as it must ($name $before -> $after)"
        fi
    done
done

# Cut one scan connection in the netlist
if tclsh scripts/scan_shift.tcl -netlist build/flow/6_final.v -report build/flow/reports/scan_chains.txt \
        -case tests/cases/scan_shift/cut_scan_in.awk -out build/checks/scan_shift_case > build/checks/scan_shift_case.log 2>&1; then
    echo "check_cases: FAIL cut_scan_in passed but must fail"
    status=1
elif grep -qE "^scan_shift: FAIL .* [1-9][0-9]* wrong" build/checks/scan_shift_case.log; then
    echo "check_cases: cut_scan_in failed as it must ($(grep '^scan_shift: FAIL' build/checks/scan_shift_case.log))"
else
    echo "check_cases: FAIL cut_scan_in failed without wrong bits"
    tail -3 build/checks/scan_shift_case.log
    status=1
fi

# Leave one clocked flop off the chain report
awk -f tests/cases/scan_chains/unlisted_flop.awk build/flow/reports/scan_chains.txt > build/checks/scan_chains_unlisted.txt
if tclsh scripts/scan_shift.tcl -netlist build/flow/6_final.v -report build/checks/scan_chains_unlisted.txt \
        -out build/checks/scan_shift_case > build/checks/scan_shift_unlisted.log 2>&1; then
    echo "check_cases: FAIL scan_shift unlisted_flop passed but must fail"
    status=1
elif grep -q "^scan_shift: flop .* is on no chain" build/checks/scan_shift_unlisted.log; then
    echo "check_cases: scan_shift unlisted_flop failed as it must ($(grep -m1 '^scan_shift: flop' build/checks/scan_shift_unlisted.log))"
else
    echo "check_cases: FAIL scan_shift unlisted_flop failed without a flop on no chain"
    tail -3 build/checks/scan_shift_unlisted.log
    status=1
fi

# Scan chain timing at SS, with the sequential libraries that release 1.0.1 read, with a disabled link and
# with a flop left off the chain report
# The four sessions run side by side. The first two cases pass only when the check fails with more missing
# checks than on the unchanged database, the last only when it names a flop on no chain.
scan_timing() {
    local name=$1
    shift
    env CHECK_CORNER=SS CHECK_REPORT=build/checks/scan_timing_$name.txt "$@" \
        $openroad_cmd scripts/scan_timing.tcl > build/checks/scan_timing_$name.log 2>&1
}
echo "check_cases: scan_timing on the unchanged database, with the kit's sequential libraries, with a disabled link and with a flop unlisted"
scan_timing baseline &
scan_timing kit_liberty CHECK_LIBERTY=kit &
scan_timing disabled_link CHECK_CASE=tests/cases/scan_timing/disabled_link.tcl &
scan_timing unlisted_flop CHECK_SCAN_REPORT=build/checks/scan_chains_unlisted.txt &
wait
before=$(grep -hE "^scan_timing: (PASS|FAIL)" build/checks/scan_timing_baseline.log | sed -nE 's/.* ([0-9]+) missing.*/\1/p')
for name in kit_liberty disabled_link; do
    verdict=$(grep -hE "^scan_timing: (PASS|FAIL)" build/checks/scan_timing_$name.log)
    after=$(printf '%s\n' "$verdict" | sed -nE 's/.* ([0-9]+) missing.*/\1/p')
    if [ -z "$before" ] || [ -z "$after" ]; then
        echo "check_cases: FAIL scan_timing $name: missing count not read (before '$before', after '$after')"
        tail -3 build/checks/scan_timing_$name.log
        status=1
    elif ! printf '%s\n' "$verdict" | grep -q "^scan_timing: FAIL"; then
        echo "check_cases: FAIL scan_timing $name passed but must fail (missing $before -> $after)"
        status=1
    elif [ "$after" -le "$before" ]; then
        echo "check_cases: FAIL scan_timing $name failed, but missing did not rise ($before -> $after)"
        status=1
    else
        echo "check_cases: scan_timing $name failed as it must (missing $before -> $after)"
    fi
done
if ! grep -q "^scan_timing: FAIL" build/checks/scan_timing_unlisted_flop.log; then
    echo "check_cases: FAIL scan_timing unlisted_flop passed but must fail"
    tail -3 build/checks/scan_timing_unlisted_flop.log
    status=1
elif grep -q "^scan_timing: flop .* is on no chain" build/checks/scan_timing_unlisted_flop.log; then
    echo "check_cases: scan_timing unlisted_flop failed as it must ($(grep -m1 '^scan_timing: flop' build/checks/scan_timing_unlisted_flop.log))"
else
    echo "check_cases: FAIL scan_timing unlisted_flop failed without a flop on no chain"
    tail -3 build/checks/scan_timing_unlisted_flop.log
    status=1
fi

if [ $status -ne 0 ]; then
    echo "check_cases: FAIL"
    exit 1
fi
echo "check_cases: PASS"
