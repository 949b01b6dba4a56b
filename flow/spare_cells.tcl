# Mannheim-BPU spare cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Collect the placed logic cells, and those that may seed a cluster
# Global placement leaves cells over the macros, where a cluster would be scattered by legalization, so
# those seed none. Port buffers still stand at their pins and seed at the core's edge.
set core [$block getCoreArea]
set blocked [lmap blockage [$block getBlockages] {$blockage getBBox}]
set cells {}
set seeds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend cells [list $x $y]
    set x [expr {max([$core xMin], min([$core xMax], $x))}]
    set y [expr {max([$core yMin], min([$core yMax], $y))}]
    set open 1
    foreach area $blocked {
        if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
            set open 0
            break
        }
    }
    if {$open} {
        lappend seeds [list $x $y]
    }
}
set logic_cells [llength $cells]

# Return the seed nearest a point
proc nearest_seed {seeds x y} {
    set nearest 1e12
    foreach seed $seeds {
        set distance [expr {hypot([lindex $seed 0] - $x, [lindex $seed 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set found $seed
        }
    }
    return $found
}

# Return the distance in um from each cell to its nearest cluster, and the farthest cell
proc farthest_cell {cells clusters} {
    set worst -1.0
    set worst_cell {}
    foreach cell $cells {
        lassign $cell x y
        set nearest 1e12
        foreach cluster $clusters {
            lassign $cluster cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell $cell
        }
    }
    return [list [expr {$worst / $::dbu}] $worst_cell]
}

# Seed one cluster in each tile of the core, at the logic cell nearest the tile's centre
# Tiles of 0.9 times the reach leave 3 um for the legalizer's moves within the 30 um limit.
set reach 30.0
set aim [expr {0.9 * $reach}]
set tile [expr {$aim * sqrt(2.0) * $dbu}]
set columns [expr {int(ceil([$core dx] / $tile))}]
set rows [expr {int(ceil([$core dy] / $tile))}]
set tile_x [expr {[$core dx] / double($columns)}]
set tile_y [expr {[$core dy] / double($rows)}]
set tiles [dict create]
foreach seed $seeds {
    lassign $seed x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_x))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_y))}]
    set distance [expr {hypot($x - [$core xMin] - ($column + 0.5) * $tile_x, $y - [$core yMin] - ($row + 0.5) * $tile_y)}]
    if {![dict exists $tiles "$column $row"] || $distance < [lindex [dict get $tiles "$column $row"] 2]} {
        dict set tiles "$column $row" [list $x $y $distance]
    }
}
set clusters {}
dict for {key seed} $tiles {
    lappend clusters [lrange $seed 0 1]
}

# Add clusters at the open cell nearest the farthest cell until every cell is within the aim
lassign [farthest_cell $cells $clusters] worst cell
while {$worst > $aim} {
    set seed [nearest_seed $seeds {*}$cell]
    if {$seed in $clusters} {
        error "place: no open place for a spare cluster within [format %.1f $aim] um of ($cell)"
    }
    lappend clusters $seed
    lassign [farthest_cell $cells $clusters] worst cell
}

# Number the clusters in bands from south to north, west to east in each band
set clusters [lsort -integer -index 0 $clusters]
set clusters [lsort -integer -index 1 [lmap cluster $clusters {
    lassign $cluster x y
    list $x [expr {int(($y - [$core yMin]) / $tile_y)}] $y
}]]

# Create each cluster's cells in two rows around its place, every input on one tie cell
# The kinds cover a small fix: gates, an and-or-invert, inverters and buffers of two strengths and a scan
# flop. The flop's clock is tied low with its other inputs, so that the tree and the chains never take it.
set kinds {
    nand2_0 NAND2x1_ASAP7_75t_L
    nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0 NOR2x1_ASAP7_75t_L
    nor2_1 NOR2x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    inv1 INVx1_ASAP7_75t_L
    inv4 INVx4_ASAP7_75t_L
    buf2 BUFx2_ASAP7_75t_L
    buf4 BUFx4_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
}
lassign $tie_low tie_master tie_pin
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spares 0
set index 0
foreach cluster $clusters {
    lassign $cluster x band y
    set cluster_name [format %02d $index]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${cluster_name}_tielo]
    set net [odb::dbNet_create $block spare_${cluster_name}_low]
    [$tie findITerm $tie_pin] connect $net
    set members [list $tie]
    foreach {kind master_name} $kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "place: no master $master_name for the spare cells"
        }
        set inst [odb::dbInst_create $block $master spare_${cluster_name}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
        lappend members $inst
        incr spares
    }

    set offset 0
    set row 0
    set half [expr {[llength $members] / 2}]
    foreach inst $members {
        if {$row == 0 && [lsearch -exact $members $inst] == $half} {
            set offset 0
            set row 1
        }
        $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr offset [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
    }
    puts [format "place: spare cluster %s at (%.2f, %.2f) with %d cells and a tie cell" $cluster_name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[llength $members] - 1}]]
    incr index
}

# Connect the supplies, then hold the spares and their tie nets
# Global connection skips dont_touch cells (ODB-0383), so it must come first.
global_connect
check_supplies
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts [format "place: %d spare cells in %d clusters, %.2f%% of %d logic cells, every logic cell within %.1f um of a cluster" \
    $spares [llength $clusters] [expr {100.0 * $spares / $logic_cells}] $logic_cells $worst]
