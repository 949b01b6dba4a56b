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
if {[llength $tagged] < 2 || $fast eq "" || $base eq "" || $checkpoint eq ""} {
    error "macros: expected tagged tables, a fast, a base and a checkpoint table"
}

# Take the last table of an odd count out of the pairs
# It stands alone west of the checkpoint column, its pins facing the base table's across open ground.
set lone ""
if {[llength $tagged] % 2} {
    set lone [lindex $tagged end]
    set tagged [lrange $tagged 0 end-1]
}
puts "macros: [expr {[llength $tagged] + ($lone ne "")}] tagged tables, fast [$fast getName], base [$base getName], checkpoint [$checkpoint getName]"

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
set checkpoint_top [expr {[[$checkpoint getBBox] yMax] / double($dbu)}]

# Base table in the north-east corner, pins facing west
set base_x [expr {$core_right - [macro_width $base]}]
set base_y [expr {$core_top - [macro_height $base]}]
set pin_distance [expr {hypot($base_x - $checkpoint_x, max(0.0, $base_y - $checkpoint_top))}]
if {$pin_distance < $checkpoint_clearance} {
    error "macros: base table pins [format %.1f $pin_distance] um from the checkpoint pins"
}
put_macro $base $base_x $base_y R0

# Tagged tables along the north edge in mirrored pairs, pin edges facing the channel between them
# The first pairs pack from the west edge. The last pair ends at the checkpoint's keep-out, and the
# fast table takes the column between, next to the middle of the south edge where its outputs leave.
set back_gap [expr {2 * $macro_halo}]
set fast_gap 6.0
set pair_count [expr {[llength $tagged] / 2}]
set pair_width [expr {2 * [macro_width [lindex $tagged 0]] + $tagged_channel}]
set tagged_y [expr {$core_top - [macro_height [lindex $tagged 0]]}]
set pair_x {}
for {set pair 0} {$pair < $pair_count - 1} {incr pair} {
    lappend pair_x [expr {$core_left + $pair * ($pair_width + $back_gap)}]
}
set east_limit [expr {min($checkpoint_x - $checkpoint_keepout, $base_x)}]
if {$lone ne ""} {
    set lone_right [expr {min($checkpoint_x - $checkpoint_clearance, $checkpoint_x - $checkpoint_keepout - $macro_halo)}]
    set lone_x [expr {$lone_right - [macro_width $lone]}]
    set east_limit $lone_x
}
set last_pair_x [expr {$east_limit - $back_gap - $pair_width}]
set fast_low [expr {[lindex $pair_x end] + $pair_width + $back_gap}]
set fast_high [expr {$last_pair_x - $fast_gap - [macro_width $fast]}]
if {$fast_high < $fast_low} {
    error "macros: the core is [format %.1f [expr {$fast_low - $fast_high}]] um too narrow for the fast table's column"
}
lappend pair_x $last_pair_x
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set x [lindex $pair_x $pair]
    put_macro [lindex $tagged [expr {2 * $pair}]] $x $tagged_y MY
    put_macro [lindex $tagged [expr {2 * $pair + 1}]] [expr {$x + [macro_width [lindex $tagged 0]] + $tagged_channel}] $tagged_y R0
}

if {$lone ne ""} {
    put_macro $lone $lone_x $tagged_y MY
}

# Fast table at the west side of its column, pins facing east across the rest of it
put_macro $fast $fast_low [expr {$core_bottom + $port_rows}] MY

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
