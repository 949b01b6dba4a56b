# Netlist without the top module
# expect: netlist: no complete module
# Renames the top module of the netlist, as a netlist written from the wrong block would have it.

netlist=$VIEWS/mannheim_bpu.v
source=$(readlink -f "$netlist")
rm "$netlist"
sed 's/^module mannheim_bpu /module mannheim_bpu_core /' "$source" > "$netlist"
echo "case: renamed the top module to mannheim_bpu_core"
