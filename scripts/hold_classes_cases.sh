#!/bin/bash
# Hold classes on bad inputs
# Each case is a flow folder made from the built one with one fault, and the count must stop on it with
# the FAIL line that the case names.
set -uo pipefail

flow=${HOLD_FLOW:-build/flow}
stages="4_cts 5_1_global_route"
cases=build/checks/hold_classes
openroad_cmd="openroad -no_init -no_splash -exit"
status=0

for file in 4_1_tree.odb 4_cts.odb 5_1_global_route.odb logs/4_cts.log logs/5_1_global_route.log; do
    if [ ! -f "$flow/$file" ]; then
        echo "hold_classes_cases: FAIL no $flow/$file to make the cases from"
        exit 1
    fi
done

# Link the built databases and copy the logs into a case folder
make_case() {
    local name=$1
    rm -rf "$cases/$name"
    mkdir -p "$cases/$name/logs"
    for stage in 4_1_tree 4_cts 5_1_global_route; do
        ln -s "$(realpath "$flow/$stage.odb")" "$cases/$name/$stage.odb"
    done
    cp "$flow/logs/4_cts.log" "$flow/logs/5_1_global_route.log" "$cases/$name/logs/"
}

# Run the count on a case folder and judge its FAIL line
judge() {
    local name=$1 expect=$2
    local output code verdict
    echo "hold_classes_cases: $name"
    output=$(HOLD_FLOW=$cases/$name HOLD_STAGES="$stages" $openroad_cmd scripts/hold_classes.tcl 2>&1)
    code=$?
    verdict=$(printf '%s\n' "$output" | grep "^hold_classes: FAIL" | tail -1)
    if [ $code -eq 0 ]; then
        echo "hold_classes_cases: FAIL $name passed but must fail"
        status=1
    elif [ -z "$verdict" ]; then
        echo "hold_classes_cases: FAIL $name stopped without a FAIL line (exit $code)"
        printf '%s\n' "$output" | tail -3
        status=1
    elif ! printf '%s\n' "$verdict" | grep -qE "$expect"; then
        echo "hold_classes_cases: FAIL $name failed for another reason: $verdict"
        status=1
    else
        echo "hold_classes_cases: $name failed as it must ($verdict)"
    fi
}

# Remove the global routing database
make_case missing_database
rm "$cases/missing_database/5_1_global_route.odb"
judge missing_database "no database"

# Cut the database of the tree to its first kilobyte
make_case cut_database
rm "$cases/cut_database/4_cts.odb"
head -c 1024 "$flow/4_cts.odb" > "$cases/cut_database/4_cts.odb"
touch -r "$flow/4_cts.odb" "$cases/cut_database/4_cts.odb"
judge cut_database "can't read|holds no design"

# Drop the hold repair result from the log of the tree
make_case no_result
sed -i '/RSZ-003[23]/d' "$cases/no_result/logs/4_cts.log"
judge no_result "no hold repair result in"

# Drop the last repair round's result from the global routing log, so that the rounds no longer add up
make_case one_round
perl -0pi -e 's/(.*)\[INFO RSZ-003[23]\][^\n]*\n/$1/s' "$cases/one_round/logs/5_1_global_route.log"
judge one_round "(5_1_global_route added [0-9]+ hold buffers to 4_cts, but its log reports|no hold repair result in)"

# Make the log of the tree report one hold buffer more than the database holds
make_case wrong_count
perl -pi -e 's/(RSZ-0032\] Inserted )(\d+)/$1 . ($2 + 1)/e' "$cases/wrong_count/logs/4_cts.log"
judge wrong_count "its log reports"

# Make the tree older than the placement it was built on
make_case stale_database
rm "$cases/stale_database/4_cts.odb"
cp "$flow/4_cts.odb" "$cases/stale_database/4_cts.odb"
touch -d "@$(( $(stat -c %Y "$flow/4_1_tree.odb") - 60 ))" "$cases/stale_database/4_cts.odb"
judge stale_database "belongs to an earlier run"

if [ $status -ne 0 ]; then
    echo "hold_classes_cases: FAIL"
    exit 1
fi
echo "hold_classes_cases: PASS"
