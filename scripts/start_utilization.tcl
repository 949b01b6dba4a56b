# Starting utilization and core shape

proc fail {message} {
    puts "start_utilization: $message"
    puts "start_utilization: FAIL"
    exit 1
}

# Read the floorplan database
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
if {$database eq "" || ![file exists $database]} {
    fail "no database '$database' (set CHECK_DATABASE)"
}
puts "start_utilization: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    if {![file exists $::env(CHECK_CASE)]} {
        fail "no case file $::env(CHECK_CASE)"
    }
    puts "start_utilization: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Add up the cells and macros
# Taps and end caps go in after the core is sized, so they are left out like fill.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set placed_cells 0
set plain_flops 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$inst isPlaced]} {
        incr placed_cells
    }
    if {[regexp {^DFF} [$master getName]]} {
        incr plain_flops
    }
}
puts [format "start_utilization: %d cells of %.1f um2 and %d macros of %.1f um2, %d taps and end caps left out" \
    $cells $cell_area $macros $macro_area $physical]
if {$cells == 0 || $macros == 0} {
    fail "$database has $cells cells and $macros macros"
}
if {$plain_flops} {
    fail "$plain_flops flops are not yet scan flops, so this is not the floorplan after scan replacement"
}
if {$placed_cells} {
    fail "$placed_cells cells are already placed, so this is not the floorplan database"
}

# Measure the core
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
if {$width <= 0 || $height <= 0} {
    fail "$database has no core area"
}
set ratio [expr {$width / $height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set target 52.0
puts [format "start_utilization: core %.3f x %.3f um, %.1f um2, width to height %.3f" $width $height [expr {$width * $height}] $ratio]

# Judge the specification's 52% within half a point and its 2:1 shape within 0.5%
set shape_ok [expr {abs($ratio - 2.0) <= 0.01 && $width > $height}]
set utilization_ok [expr {abs($utilization - $target) <= 0.5}]
set figures [format "utilization %.2f%% (target %.0f%% +- 0.5), core %.3f x %.3f um, ratio %.3f:1" \
    $utilization $target $width $height $ratio]
if {$shape_ok && $utilization_ok} {
    puts "start_utilization: PASS $figures"
    exit 0
}
puts "start_utilization: FAIL $figures"
exit 1
