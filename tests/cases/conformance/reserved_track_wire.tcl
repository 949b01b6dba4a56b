# Signal wire on a reserved track
# expect: reserved_tracks reserved_tracks ([0-9]+)
# Lays a 2-um M6 wire of one signal net along a reserved M6 track, taken from the flow's own
# reservation, as a router that ignored the blockage would. The conformance check must count it.

source flow/tracks.tcl
lassign [reserved_pattern M6] origin count step
set track [expr {$origin + 40 * $step}]

# Pick a signal net and add the wire to its routing
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
        break
    }
}
set encoder [odb::dbWireEncoder]
set wire [$net getWire]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
} else {
    $encoder append $wire
}
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint 20000 $track
$encoder addPoint 22000 $track
$encoder end
puts "case: added an M6 wire of [$net getName] at y = $track dbu"
