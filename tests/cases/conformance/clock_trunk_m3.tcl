# Clock trunk routed on M3
# expect: trunk_off_layers trunk_off_layers ([0-9]+)
# Adds a 3-um M3 segment to the net from the clk port to the root buffer, as a router free to
# leave M6 and M7 would. The conformance check must count one trunk segment off the clock layers.

set net [[$block findBTerm clk] getNet]
set root [[lindex [$net getITerms] 0] getInst]
lassign [$root getLocation] x y
set x [expr {$x - ($x - 18) % 36}]

# Append the segment to the net's routing
set encoder [odb::dbWireEncoder]
set wire [$net getWire]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
} else {
    $encoder append $wire
}
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 3000}]
$encoder end
puts "case: added a 3-um M3 segment to [$net getName] at x = $x dbu, next to [$root getName]"
