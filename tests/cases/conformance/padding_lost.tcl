# Padding lost in an ECO placement
# expect: padding_lost padding_lost ([0-9]+)
# Slides one scan flop west until it abuts the padded cell before it in its row, as an ECO
# legalization without padding would. The conformance check must then count two cells without padding.

# Find a scan flop whose western neighbour is a scan flop too, one to four sites away
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set moved ""
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells $index] xmin xmax inst
        lassign [lindex $cells $index-1] west_min west_max west
        if {[string match SDFH* [[$inst getMaster] getName]] && [string match SDFH* [[$west getMaster] getName]]
                && $xmin > $west_max && $xmin - $west_max <= 4 * $site_width} {
            set moved $inst
            break
        }
    }
    if {$moved ne ""} {
        break
    }
}
if {$moved eq ""} {
    error "case: no pair of neighbouring scan flops found"
}

# Move it against its neighbour
lassign [$moved getLocation] x y
$moved setLocation [expr {$x - ($xmin - $west_max)}] $y
puts "case: moved [$moved getName] west by [expr {$xmin - $west_max}] dbu against [$west getName]"
