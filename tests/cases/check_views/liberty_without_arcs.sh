# Timing view without arcs
# expect: Liberty TT: no setup_rising arc
# Drops every timing group from the typical view, as a model written without constraints would
# be. The check must find no setup, hold or clock-to-output arc.

liberty=$VIEWS/mannheim_bpu_TT.lib
source=$(readlink -f "$liberty")
rm "$liberty"
awk '/^ *timing \(\) \{/ { skip = 1; depth = 0 }
     !skip { print }
     skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0 }' "$source" > "$liberty"
echo "case: $(grep -c 'timing ()' "$liberty") timing groups left of $(grep -c 'timing ()' "$source")"
