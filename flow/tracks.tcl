# Reserved routing tracks

# Return the preferred-direction track pattern of a layer as {origin count step}, in database units
proc preferred_patterns {layer} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "tracks: no track grid on [$layer getName]"
    }
    set patterns {}
    if {[$layer getDirection] eq "HORIZONTAL"} {
        for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
            lappend patterns [$grid getGridPatternY $index]
        }
    } else {
        for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
            lappend patterns [$grid getGridPatternX $index]
        }
    }
    return $patterns
}

# Take every fourth track of each reserved layer out of the kit's track grid
# The router then never runs block wiring on those tracks. The kit grid must still be whole here.
proc reserve_tracks {} {
    set block [ord::get_db_block]
    foreach name $::reserved_layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set patterns [preferred_patterns $layer]
        if {[llength $patterns] != 1} {
            error "tracks: $name has [llength $patterns] track patterns, expected the kit's one"
        }
        lassign [lindex $patterns 0] origin count step
        set grid [$block findTrackGrid $layer]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set other {}
        set other_count [expr {$horizontal ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
        for {set index 0} {$index < $other_count} {incr index} {
            lappend other [expr {$horizontal ? [$grid getGridPatternX $index] : [$grid getGridPatternY $index]}]
        }
        odb::dbTrackGrid_destroy $grid
        set grid [odb::dbTrackGrid_create $block $layer]
        foreach pattern $other {
            lassign $pattern other_origin other_number other_step
            if {$horizontal} {
                $grid addGridPatternX $other_origin $other_number $other_step
            } else {
                $grid addGridPatternY $other_origin $other_number $other_step
            }
        }
        set every $::reserved_every
        for {set phase 0} {$phase < $every} {incr phase} {
            if {$phase == $::reserved_phase} {
                continue
            }
            set number [expr {($count - $phase + $every - 1) / $every}]
            set start [expr {$origin + $phase * $step}]
            if {$horizontal} {
                $grid addGridPatternY $start $number [expr {$every * $step}]
            } else {
                $grid addGridPatternX $start $number [expr {$every * $step}]
            }
        }
        puts "tracks: $name keeps [expr {$every - 1}] tracks in $every, reserving every [expr {$every * $step}] dbu from [expr {$origin + $::reserved_phase * $step}]"
    }
}

# Return the reserved tracks of a layer as {origin count step}, read back from the free patterns
proc reserved_pattern {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    set patterns [lsort -integer -index 0 [preferred_patterns $layer]]
    set every $::reserved_every
    if {[llength $patterns] != $every - 1} {
        error "tracks: $name has [llength $patterns] track patterns, expected [expr {$every - 1}]"
    }
    set wide [lindex $patterns 0 2]
    set step [expr {$wide / $every}]
    set first [lindex $patterns 0 0]
    set origins [lmap pattern $patterns {lindex $pattern 0}]
    foreach pattern $patterns {
        if {[lindex $pattern 2] != $wide} {
            error "tracks: $name patterns differ in step"
        }
    }
    for {set phase 0} {$phase < $every} {incr phase} {
        set origin [expr {$first + $phase * $step}]
        if {$origin ni $origins} {
            set count [lindex $patterns 0 1]
            return [list $origin $count $wide]
        }
    }
    error "tracks: $name has no reserved track"
}

# Block the reserved tracks across the die with routing obstructions, and return them
# The track grid already leaves them out. The obstructions also keep the detailed router's off-track
# jogs and via pads away.
proc block_reserved_tracks {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set obstructions {}
    foreach name $::reserved_layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set half [expr {[$layer getWidth] / 2}]
        lassign [reserved_pattern $name] origin count step
        for {set index 0} {$index < $count} {incr index} {
            set track [expr {$origin + $index * $step}]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                lappend obstructions [odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]]
            } else {
                lappend obstructions [odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]]
            }
        }
    }
    puts "tracks: [llength $obstructions] reserved tracks blocked on [join $::reserved_layers {, }]"
    return $obstructions
}
