# Pin placement
source flow/pin_order.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set groups [read_pin_order $pin_order_file]

# Check the order file against the ports
set listed {}
dict for {group pins} $groups {
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} {
            error "pins: $pin of group $group is no port of $design_name"
        }
        if {[dict exists $listed $pin]} {
            error "pins: $pin is listed twice"
        }
        dict set listed $pin $group
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $listed [$bterm getName]]} {
        error "pins: port [$bterm getName] is missing from $pin_order_file"
    }
}
puts "pins: [dict size $listed] signal pins in [dict size $groups] groups"

# Split the edge at the clock pin
set west {}
set east {}
set side west
dict for {group pins} $groups {
    if {"clk" in $pins} {
        set side east
    }
    lappend $side [list $group $pins]
}

# Derive the pitch from the west half, with four pitches between groups
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set middle [expr {($die_left + $die_right) / 2.0}]
set layer [$tech findLayer $pin_layer]
set track [expr {[$layer getPitch] / double($dbu)}]
set corner_space 3.0
set west_count 0
foreach entry $west {
    incr west_count [llength [lindex $entry 1]]
}
set group_gap 4
set pitch [expr {($middle - $die_left - $corner_space) / ($west_count + $group_gap * [llength $west])}]
set pitch [expr {floor($pitch / $track) * $track}]
if {$pitch < 2 * $track} {
    error "pins: pitch [format %.3f $pitch] um is under two $pin_layer tracks"
}

# Place the west groups back from the clock pin
set positions {}
set x [expr {$middle - $group_gap * $pitch}]
foreach entry [lreverse $west] {
    foreach pin [lreverse [lindex $entry 1]] {
        lappend positions $pin $x
        set x [expr {$x - $pitch}]
    }
    set x [expr {$x - ($group_gap - 1) * $pitch}]
}

# Place the east groups from the clock pin, leaving the spare length ahead of the test group
set east_count 0
foreach entry $east {
    incr east_count [llength [lindex $entry 1]]
}
set spare [expr {$die_right - $corner_space - $middle - ($east_count - 1 + 2 * ($group_gap - 1)) * $pitch}]
if {$spare < ($group_gap - 1) * $pitch} {
    error "pins: the east half is [format %.1f [expr {($group_gap - 1) * $pitch - $spare}]] um short"
}
set x $middle
set index 0
foreach entry $east {
    if {$index == 1 || $index == 2} {
        set x [expr {$x + ($group_gap - 1) * $pitch}]
    } elseif {$index == 3} {
        set x [expr {$x + $spare}]
    }
    foreach pin [lindex $entry 1] {
        lappend positions $pin $x
        set x [expr {$x + $pitch}]
    }
    incr index
}

# Put each pin on a track of the die's south edge
set grid [$block findTrackGrid $layer]
set track_origin [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
foreach {pin x} $positions {
    set x [expr {$track_origin + round(($x - $track_origin) / $track) * $track}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {$pin_depth / 2.0}]] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}
puts [format "pins: pitch %.3f um, clk at x = %.3f um of %.3f" $pitch [dict get $positions clk] [expr {$die_right - $die_left}]]
