#!/bin/bash
# Integration figures on bad inputs
# Each case must stop the figures with the FAIL line that it names in '# expect: REGEX'. The missing
# database is a case of its own, and every other case is a Tcl file applied to the final database.
set -uo pipefail

database=${CHECK_DATABASE:-build/flow/6_final.odb}
openroad_cmd="openroad -no_init -no_splash -exit"
mkdir -p build/checks
status=0

# Run the figures and judge the FAIL line
judge() {
    local name=$1 expect=$2 output=$3 code=$4
    local verdict
    verdict=$(printf '%s\n' "$output" | grep "^integration: FAIL" | tail -1)
    if [ "$code" -eq 0 ]; then
        echo "integration_cases: FAIL $name passed but must fail"
        status=1
    elif [ -z "$verdict" ]; then
        echo "integration_cases: FAIL $name stopped without a FAIL line (exit $code)"
        printf '%s\n' "$output" | tail -3
        status=1
    elif ! printf '%s\n' "$verdict" | grep -qE "^integration: FAIL .*$expect"; then
        echo "integration_cases: FAIL $name failed for another reason: $verdict"
        status=1
    else
        echo "integration_cases: $name failed as it must ($verdict)"
    fi
}

# Point at a database that does not exist
missing=build/checks/no_such_database.odb
rm -f "$missing"
echo "integration_cases: missing database $missing"
output=$(CHECK_DATABASE=$missing $openroad_cmd scripts/integration_figures.tcl 2>&1)
judge missing_database "no file $missing" "$output" $?

# Apply each case to the final database
if [ ! -f "$database" ]; then
    echo "integration_cases: FAIL no database $database"
    exit 1
fi
for case in tests/cases/integration_figures/*.tcl; do
    expect=$(sed -nE 's/^# expect: (.*)$/\1/p' "$case")
    if [ -z "$expect" ]; then
        echo "integration_cases: FAIL $case has no '# expect:' line"
        status=1
        continue
    fi
    echo "integration_cases: $case on $database"
    output=$(CHECK_DATABASE=$database CHECK_CASE=$case $openroad_cmd scripts/integration_figures.tcl 2>&1)
    judge "$case" "$expect" "$output" $?
done

if [ $status -ne 0 ]; then
    echo "integration_cases: FAIL"
    exit 1
fi
echo "integration_cases: PASS"
