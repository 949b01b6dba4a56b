# Mannheim-BPU hand-off views
source flow/load.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne "" ? $::env(VIEWS_DIR) : "$results_dir/views"}]
set database [expr {[info exists ::env(VIEWS_DATABASE)] && $::env(VIEWS_DATABASE) ne "" ? $::env(VIEWS_DATABASE) : "$results_dir/6_final.odb"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
file mkdir $views_dir

# Stop on a view that was not written
proc check_view {file} {
    if {![file exists $file] || [file size $file] == 0} {
        error "views: $file is missing or empty"
    }
    puts "views: wrote $file ([file size $file] bytes)"
}

# Abstract and parasitics
if {$corner eq ""} {
    read_db $database
    puts "views: read $database"

    # Write the abstract
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    set file [open $views_dir/$design_name.lef]
    set abstract [read $file]
    close $file

    # Open the reserved M6 and M7 tracks in the abstract
    # The bloated obstruction covers each layer whole, which would keep the core off the tracks that the
    # block leaves free for it. The obstruction is split into strips that end at the facing edges of the
    # wires beside each reserved track, so a wire on that track keeps the spacing that the block's router kept.
    source flow/tracks.tcl
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set number {(-?[0-9.]+)}
    foreach name $reserved_layers {
        if {![regexp "\n( +)LAYER $name ;\n( +)RECT +$number +$number +$number +$number ;\n" $abstract whole indent rect_indent xmin ymin xmax ymax]} {
            error "views: the abstract has no single $name obstruction to split"
        }
        set layer [[ord::get_db_tech] findLayer $name]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        lassign [reserved_pattern $name] origin count step
        set reach [expr {$step / $reserved_every - [$layer getWidth] / 2}]
        set start [expr {round(($horizontal ? $ymin : $xmin) * $dbu)}]
        set end [expr {round(($horizontal ? $ymax : $xmax) * $dbu)}]
        set strips "\n${indent}LAYER $name ;\n"
        set cuts 0
        for {set index 0} {$index <= $count} {incr index} {
            set track [expr {$origin + $index * $step}]
            if {$index < $count && ($track - $reach <= $start || $track + $reach >= $end)} {
                continue
            }
            set stop [expr {$index < $count ? $track - $reach : $end}]
            set from [format %.3f [expr {$start / double($dbu)}]]
            set to [format %.3f [expr {$stop / double($dbu)}]]
            append strips $rect_indent [expr {$horizontal ? "RECT  $xmin $from $xmax $to ;" : "RECT  $from $ymin $to $ymax ;"}] "\n"
            set start [expr {$track + $reach}]
            incr cuts
        }
        set abstract [string map [list $whole $strips] $abstract]
        puts "views: $name obstruction opened at [expr {$cuts - 1}] reserved tracks"
    }
    set file [open $views_dir/$design_name.lef w]
    puts -nonewline $file $abstract
    close $file
    check_view $views_dir/$design_name.lef

    # Extract and write the parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/$design_name.spef
    check_view $views_dir/$design_name.spef
    exit
}

# Read the corner's Liberty alone
# With the slow corner loaded as well, write_timing_model gives the fast view the slow clock-to-output
# delays, which would hide hold misses at the top level. Each corner therefore has a session of its own.
set corner_names {SS slow FF fast TT typical}
if {![dict exists $corner_names $corner]} {
    error "views: VIEW_CORNER must be one of [dict keys $corner_names], not '$corner'"
}
suppress_message STA 1212
define_corners [dict get $corner_names $corner]
if {$corner eq "TT"} {
    set libs [concat [kit_libs L TT] [kit_libs SL TT]]
} else {
    set libs [dict get $corner_libs [dict get $corner_names $corner]]
}
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
read_db $database
puts "views: read $database at $corner"

# Read the functional constraints without the fetch unit's driver and loads
# write_timing_model counts them into every arc and pin capacitance, so the set_driving_cell and
# set_load lines are dropped from a copy made here. The user applies their own to the Liberty pins.
set file [open constraints/func.sdc]
set constraints [read $file]
close $file
set dropped [regsub -all -line {^\s*(set_driving_cell|set_load)\s.*$} $constraints {} constraints]
if {$dropped == 0} {
    error "views: constraints/func.sdc has no set_driving_cell or set_load line to drop"
}
set model_sdc $views_dir/func_model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $constraints
close $file
set ::clock_tree_built 1
tee -quiet -variable messages [list read_sdc $model_sdc]
if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages line]} {
    error "views: $model_sdc: $line"
}
set_propagated_clock [all_clocks]
puts "views: read constraints/func.sdc without its $dropped port driver and load lines"

# Read the parasitics
read_spef $views_dir/$design_name.spef

# Write the timing view
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views_dir/${design_name}_$corner.lib
check_view $views_dir/${design_name}_$corner.lib
