#!/bin/bash
# View check against damaged views
# Each case damages one view in a folder of links to the built views, and names the problem that
# the check must report in a line '# expect: REGEX'. The unchanged views must pass first, so that
# a check failing for another reason is not taken as a catch.
set -uo pipefail

views=${1:-build/flow/views}
corners=${2:-SS TT FF}
database=${VIEWS_DATABASE:-build/flow/6_final.odb}
work=build/checks/views_case
check=(openroad -no_init -no_splash -exit -python scripts/check_views.py --database "$database" --corners "$corners")
mkdir -p build/checks
if [ ! -d "$views" ] || [ ! -f "$database" ]; then
    echo "check_view_cases: FAIL no views in $views or no database $database (make views)"
    exit 1
fi

# Check the views as built
echo "check_view_cases: the unchanged views in $views"
if ! "${check[@]}" --views "$views" > build/checks/views_baseline.log 2>&1; then
    grep "^check_views:" build/checks/views_baseline.log | tail -3
    echo "check_view_cases: FAIL the unchanged views do not pass"
    exit 1
fi

status=0
for case in tests/cases/check_views/*.sh; do
    expect=$(sed -nE 's/^# expect: (.*)$/\1/p' "$case")
    if [ -z "$expect" ]; then
        echo "check_view_cases: FAIL $case has no '# expect:' line"
        status=1
        continue
    fi

    # Link the views and damage one
    rm -rf "$work"
    mkdir -p "$work"
    for file in "$views"/*; do
        ln -s "$(realpath "$file")" "$work/"
    done
    if ! VIEWS=$work bash "$case" > "$work.log" 2>&1; then
        echo "check_view_cases: FAIL $case could not damage the views"
        tail -3 "$work.log"
        status=1
        continue
    fi

    # Check the damaged views
    output=$("${check[@]}" --views "$work" 2>&1 | grep "^check_views:")
    if printf '%s\n' "$output" | grep -q "^check_views: PASS"; then
        echo "check_view_cases: FAIL $case passed but must fail"
        status=1
    elif ! printf '%s\n' "$output" | grep -qE "^check_views: problem in $expect"; then
        echo "check_view_cases: FAIL $case failed without the expected problem '$expect'"
        printf '%s\n' "$output" | grep "problem in" | head -3
        status=1
    else
        echo "check_view_cases: $case failed as it must ($(printf '%s\n' "$output" | grep -E -m1 "^check_views: problem in $expect" | sed 's/^check_views: problem in //'))"
    fi
done
rm -rf "$work"

if [ $status -ne 0 ]; then
    echo "check_view_cases: FAIL"
    exit 1
fi
echo "check_view_cases: PASS"
