# Mannheim-BPU floorplan
source flow/load.tcl
read_stage ""

# Swap every flop for its scan twin
source flow/scan_replace.tcl

# Measure the cells and macros against the frozen core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 0.27
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_height / $core_aspect}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $utilization]

# Make the die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place macros and pins
source flow/macros.tcl
source flow/pins.tcl

# Insert well taps and end caps
# Rows under 7 um could pass between two M9 straps of one net without a stack, so rows under 8 um are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Write the floorplan figures
set handle [open $reports_dir/floorplan.txt w]
puts $handle [format "cell_area_um2 %.3f\nmacro_area_um2 %.3f\ncore_width_um %.3f\ncore_height_um %.3f\nutilization_pct %.2f" \
    $cell_area $macro_area $core_width $core_height $utilization]
close $handle
save_stage 2_floorplan
