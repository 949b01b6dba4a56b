# Timing view with its supplies as signal pins
# expect: Liberty FF_early: VDD is no primary_power pin with a voltage map
# Turns the supply pins of the fast early view into plain input pins, as a model written without
# its power pins would have them. The check must miss the supply pin.

liberty=$VIEWS/mannheim_bpu_FF_early.lib
source=$(readlink -f "$liberty")
rm "$liberty"
sed -E 's/^(\s*)pg_pin \((VDD|VSS)\) \{/\1pin (\2) {\n\1  direction : input ;/; /pg_type|voltage_name/d' "$source" > "$liberty"
echo "case: $(grep -c 'pg_pin' "$liberty") supply pins left of $(grep -c 'pg_pin' "$source")"
