#!/bin/bash
# Four-state check of the control outputs after reset

set -u
cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p "$out"

fail() {
  echo "xcheck: $1"
  echo "XCHECK FAIL"
  exit 1
}

# Check the tools and inputs
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

# Take the RTL files from the arguments, else from design.json
if [ $# -gt 0 ]; then
  rtl=("$@")
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
fi
models=(models/*.v)
[ -f models/ICGx1_ASAP7_75t_L.v ] || fail "models/ICGx1_ASAP7_75t_L.v not found"
for file in "${rtl[@]}" "${models[@]}" tests/xcheck_tb.sv; do
  [ -f "$file" ] || fail "$file not found"
done

# Compile
echo "xcheck: compiling ${#rtl[@]} RTL files and ${#models[@]} models"
iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" tests/xcheck_tb.sv "${rtl[@]}" "${models[@]}" \
  > "$out/compile.log" 2>&1
status=$?
cat "$out/compile.log"
[ $status -eq 0 ] || fail "compilation failed"

# Simulate
echo "xcheck: simulating"
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
cat "$out/xcheck.log"
[ $status -eq 0 ] || fail "simulation exited with status $status"
last=$(grep -v '^xcheck_tb.sv:\|\$finish' "$out/xcheck.log" | tail -n 1)
grep -q "XCHECK FAIL" "$out/xcheck.log" && exit 1
[ "$last" = "XCHECK PASS" ] || fail "simulation did not reach its end"
exit 0
