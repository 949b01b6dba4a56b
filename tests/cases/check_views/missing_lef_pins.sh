# Abstract without most pins
# expect: LEF: [0-9]+ pins for [0-9]+ ports
# Keeps the first 100 pins of the abstract and drops the others, as an abstract of a database
# that lost its pins would. The check must find fewer pins than ports.

lef=$VIEWS/mannheim_bpu.lef
source=$(readlink -f "$lef")
rm "$lef"
awk '/^  PIN / && ++count > 100 { skip = 1 } !skip { print } /^  END / && skip { skip = 0 }' "$source" > "$lef"
echo "case: kept $(grep -c '^  PIN ' "$lef") of $(grep -c '^  PIN ' "$source") pins"
