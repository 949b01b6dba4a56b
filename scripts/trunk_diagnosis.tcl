# Clock trunk segments off M6 and M7
# Reads the segment list of a conformance report and the routed database that it came from, and sorts
# each segment by where it lies: its distance to the net's own pins, whether the net's global routing
# guides on that layer cover it, whether it lies over a macro, and the pin span of its net.

proc fail {message} {
    puts "trunk_diagnosis: FAIL $message"
    exit 1
}

# Read the inputs
foreach name {CHECK_DATABASE CHECK_REPORT} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "set $name to an existing file"
    }
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(CHECK_REPORT)]
set lines [split [read $handle] "\n"]
close $handle

# Collect the segments
set segments {}
foreach line $lines {
    if {[regexp {^\s+(M\d)\s+([0-9.]+) um wire (\S+) \(([0-9.]+) ([0-9.]+)\) \(([0-9.]+) ([0-9.]+)\)} $line -> layer length net x0 y0 x1 y1]} {
        lappend segments [list $layer $length $net $x0 $y0 $x1 $y1]
    }
}
set counted ""
foreach line $lines {
    regexp {^trunk_segments_off_layers (\d+)$} $line -> counted
}
if {$counted eq ""} {
    fail "no trunk segment count in $::env(CHECK_REPORT)"
}
if {[llength $segments] != $counted} {
    fail "$::env(CHECK_REPORT) counts $counted trunk segments but lists [llength $segments]"
}
if {$counted == 0} {
    puts "trunk_diagnosis: no trunk segment off the clock layers"
    exit 0
}

# Return the distance in um from a box to another
proc box_distance {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {hypot($dx, $dy)}]
}

# Sort each segment
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set classes [dict create]
puts "trunk_diagnosis: layer length net pin_distance in_guide over_macro pin_span"
foreach segment $segments {
    lassign $segment layer length name x0 y0 x1 y1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "net $name of the report is not in the database"
    }

    # Measure the distance to the net's own pins and the pins' span
    set nearest 1e9
    set px0 1e9
    set py0 1e9
    set px1 -1e9
    set py1 -1e9
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set bx0 [expr {[$box xMin] / double($dbu)}]
        set by0 [expr {[$box yMin] / double($dbu)}]
        set bx1 [expr {[$box xMax] / double($dbu)}]
        set by1 [expr {[$box yMax] / double($dbu)}]
        set nearest [expr {min($nearest, [box_distance $x0 $y0 $x1 $y1 $bx0 $by0 $bx1 $by1])}]
        set px0 [expr {min($px0, $bx0)}]
        set py0 [expr {min($py0, $by0)}]
        set px1 [expr {max($px1, $bx1)}]
        set py1 [expr {max($py1, $by1)}]
    }
    set span [expr {max($px1 - $px0, $py1 - $py0)}]

    # Test whether the net's guides on the segment's layer cover it, at points 0.05 um apart
    set boxes {}
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq $layer} {
            set box [$guide getBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        }
    }
    set steps [expr {max(1, int(ceil($length / 0.05)))}]
    set in_guide 1
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set covered 0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            set in_guide 0
            break
        }
    }

    # Test for a macro below
    set over_macro 0
    foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
            set over_macro 1
        }
    }
    puts [format "trunk_diagnosis: %-3s %6.3f %-40s %6.2f %d %d %7.2f" $layer $length $name $nearest $in_guide $over_macro $span]

    # Count by class
    set pin_class [expr {$nearest <= 0.6 ? "at a pin" : ($nearest <= 2.0 ? "within 2 um of a pin" : "over 2 um from a pin")}]
    set guide_class [expr {$in_guide ? "inside its guide" : "outside its guide"}]
    foreach key [list "$layer" "$pin_class" "$guide_class" [expr {$over_macro ? "over a macro" : "over standard cells"}] \
        [expr {$span <= 5.0 ? "net spans 5 um or less" : "net spans over 5 um"}]] {
        dict incr classes "$key count"
        dict set classes "$key length" [expr {[dict exists $classes "$key length"] ? [dict get $classes "$key length"] + $length : $length}]
    }
}
foreach key [lsort [dict keys $classes "* count"]] {
    set class [string range $key 0 end-6]
    puts [format "trunk_diagnosis: class %-28s %4d segments %8.1f um" $class [dict get $classes $key] [dict get $classes "$class length"]]
}
puts "trunk_diagnosis: [llength $segments] segments"
