# Empty parasitics
# expect: SPEF: .* is empty
# Leaves the parasitics file empty, as an extraction that stopped before writing would.

rm "$VIEWS/mannheim_bpu.spef"
: > "$VIEWS/mannheim_bpu.spef"
echo "case: emptied mannheim_bpu.spef"
