# Layout cut short
# expect: GDS: .*cut short
# Keeps the first half of the GDS, as a copy that ran out of space would.

gds=$VIEWS/mannheim_bpu.gds
source=$(readlink -f "$gds")
rm "$gds"
head -c $(( $(stat -c %s "$source") / 2 )) "$source" > "$gds"
echo "case: kept $(stat -c %s "$gds") of $(stat -c %s "$source") bytes"
