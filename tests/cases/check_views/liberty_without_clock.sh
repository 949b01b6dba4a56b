# Timing view without its clock pin
# expect: Liberty SS: no clock pin
# Drops the clk pin group from the slow view, as a model written with the clock undefined would
# be. The check must miss the clock pin.

liberty=$VIEWS/mannheim_bpu_SS.lib
source=$(readlink -f "$liberty")
rm "$liberty"
awk '/^    pin \("clk"\) \{/ { skip = 1 } !skip { print } skip && /^    \}$/ { skip = 0 }' "$source" > "$liberty"
echo "case: $(grep -c 'pin ("clk")' "$liberty") clk pin groups left"
