# Macro placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# Find the tables by their macros and instance names
set tagged {}
set fast ""
set base ""
set checkpoint ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            if {![regexp {\[(\d+)\\?\]} $name -> index]} {
                error "macros: no table number in $name"
            }
            lappend tagged [list $index $inst]
        }
        fakeram_256x64 {
            if {[string match *fast* $name]} {
                set fast $inst
            } elseif {[string match *base* $name]} {
                set base $inst
            } else {
                error "macros: $name is neither the fast nor the base table"
            }
        }
        fakeram7_64x256 {
            set checkpoint $inst
        }
        default {
            error "macros: unexpected macro $name"
        }
    }
}
set tagged [lmap entry [lsort -integer -index 0 $tagged] {lindex $entry 1}]
if {[llength $tagged] < 5 || [llength $tagged] > 7 || $fast eq "" || $base eq "" || $checkpoint eq ""} {
    error "macros: expected five to seven tagged tables, a fast, a base and a checkpoint table"
}
puts "macros: [llength $tagged] tagged tables, fast [$fast getName], base [$base getName], checkpoint [$checkpoint getName]"

proc macro_width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}
proc macro_height {inst} {
    return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

# Snap a position to the placement sites in x and to 2.16 um in y
# Macro pins sit on the 48 nm M4 pitch from the macro's origin, and 2.16 um is the least
# multiple of both that and the 0.27 um row height, so the pins stay on track.
proc snap_x {x} {
    set site 0.054
    return [expr {$::core_left + floor(($x - $::core_left) / $site + 1e-6) * $site}]
}
proc snap_y {y} {
    return [expr {floor($y / 2.16 + 1e-6) * 2.16}]
}

# Place one macro with its lower left corner at x, y
set placed {}
proc put_macro {inst x y orientation} {
    set x [snap_x $x]
    set y [snap_y $y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    lappend ::placed $inst
    puts [format "macros: %-40s %s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}

# Checkpoint table in the south-east corner, pins facing west onto open ground for the history unit
set port_rows 6.0
set checkpoint_x [expr {$core_right - [macro_width $checkpoint]}]
put_macro $checkpoint $checkpoint_x [expr {$core_bottom + $port_rows}] R0
set keepout_left [expr {$checkpoint_x - $checkpoint_keepout}]

# Place a mirrored pair of tagged tables at the north edge, pin edges facing the channel between them
set table_width [macro_width [lindex $tagged 0]]
set tagged_y [expr {$core_top - [macro_height [lindex $tagged 0]]}]
set pair_width [expr {2 * $table_width + $tagged_channel}]
proc put_pair {west east x} {
    put_macro $west $x $::tagged_y MY
    put_macro $east [expr {$x + $::table_width + $::tagged_channel}] $::tagged_y R0
}

# Pack all pairs but the last from the west edge
# Backs abut, because no pins or cells need the room between them.
set pair_count [expr {[llength $tagged] / 2}]
set x $core_left
for {set pair 0} {$pair < $pair_count - 1} {incr pair} {
    put_pair [lindex $tagged [expr {2 * $pair}]] [lindex $tagged [expr {2 * $pair + 1}]] $x
    set x [expr {$x + $pair_width}]
}

# Stand the fast and base tables in one column, pins facing east across a channel to the last pair
# The fast table is at the south edge next to the middle, where its answer leaves, and the base table
# at the north edge beside the east pair.
put_macro $fast $x [expr {$core_bottom + $port_rows}] MY
put_macro $base $x [expr {$core_top - [macro_height $base]}] MY
set x [expr {$x + $table_width + $table_channel}]
put_pair [lindex $tagged [expr {2 * $pair_count - 2}]] [lindex $tagged [expr {2 * $pair_count - 1}]] $x
set x [expr {$x + $pair_width}]

# Stand an odd last table alone, pins facing west across a channel of its own
if {[llength $tagged] % 2} {
    set x [expr {$x + $table_channel}]
    put_macro [lindex $tagged end] $x $tagged_y R0
    set x [expr {$x + $table_width}]
}
if {$x + $macro_halo > $keepout_left} {
    error "macros: the core is [format %.1f [expr {$x + $macro_halo - $keepout_left}]] um too narrow for the tables"
}

# Keep cells out of the halos and from in front of the checkpoint pins
foreach inst $placed {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Take the rows out of the keep-out in front of the checkpoint pins
# A placement blockage alone would leave the row ends and taps inside it.
set box [$checkpoint getBBox]
set keepout_left [expr {[$box xMin] - round($checkpoint_keepout * $dbu)}]
set keepout_right [$box xMin]
foreach row [$block getRows] {
    set outline [$row getBBox]
    if {[$outline yMax] <= [$box yMin] || [$outline yMin] >= [$box yMax] \
            || [$outline xMax] <= $keepout_left || [$outline xMin] >= $keepout_right} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$outline xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($keepout_left - $row_x) / $site_width}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_start [expr {$row_x + (($keepout_right - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_end - $right_start) / $site_width}]
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $site_width
    }
}
odb::dbBlockage_create $block $keepout_left [$box yMin] $keepout_right [$box yMax]

# Refuse overlaps and macros outside the core
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] lies outside the core"
    }
    foreach other $placed {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macros: [$inst getName] overlaps [$other getName]"
        }
    }
}
puts "macros: placed [llength $placed] macros"
