# Stage report with the functional constraints as written
source flow/load.tcl
set stage $::env(REPORT_STAGE)
read_stage $stage
set block [ord::get_db_block]

# Read the constraints unchanged, with the built tree from the clock tree stage on
if {$stage ni {3_1_global 3_place}} {
    set ::clock_tree_built 1
}
tee -quiet -variable messages {read_sdc constraints/func.sdc}
if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages line]} {
    error "report: constraints/func.sdc: $line"
}
set_parasitics
if {[string match 5_route* $stage] || $stage eq "6_final"} {
    # Extract the routed wires once and give the parasitics to each corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results_dir/$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $results_dir/$stage.spef
    }
} else {
    estimate_parasitics -placement
}

# Write the worst paths at each corner
set file $reports_dir/$stage.func.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# Print slack at the slow and fast corners
proc slack {scene side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set setup [slack slow max]
puts [format "report: %s setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow)" \
    $stage $setup $tns [slack fast min] [slack slow min]]
puts [format "report: setup target %.0f ps %s" $setup_target_ps [expr {$setup >= $setup_target_ps ? "met" : "missed"}]]
puts "report: worst setup paths at the slow corner"
tee -quiet -variable summary {report_checks -path_delay max -scenes slow -group_path_count 5 -format summary -digits 1}
foreach line [split [string trim $summary] "\n"] {
    puts "report:   $line"
}

# Count the logic cells by unit and threshold flavour, with spares, decaps, taps and fill apart
set units {}
set flavours {}
set total 0
set logic_area 0.0
set apart [dict create spares 0 spare_ties 0 decaps 0 taps 0 fill 0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^spare_\d+_} $name]} {
        dict incr apart [expr {[string match CORE_TIE* [$master getType]] ? "spare_ties" : "spares"}]
        continue
    }
    if {[string match DECAP* [$master getName]]} {
        dict incr apart decaps
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        dict incr apart taps
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        dict incr apart fill
        continue
    }
    incr total
    set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[regexp {^(u_[a-z]+|bank\\?\[\d+\\?\])[./]} $name -> unit]} {
        regsub -all {\\} $unit {} unit
    } else {
        set unit top
    }
    dict incr units $unit
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
}

# Print the counts, naming what was left out when more than the taps were
set only_taps [expr {[tcl::mathop::+ {*}[dict values $apart]] == [dict get $apart taps]}]
if {$only_taps} {
    puts "report: $total placed cells without taps"
} else {
    puts "report: $total placed logic cells"
    puts [format "report: left out %d spare cells, %d spare tie cells, %d decaps, %d taps, %d fill cells" \
        [dict get $apart spares] [dict get $apart spare_ties] [dict get $apart decaps] [dict get $apart taps] [dict get $apart fill]]
}
dict for {unit count} [lsort -stride 2 $units] {
    puts [format "report:   %-12s %6d" $unit $count]
}
dict for {flavour count} $flavours {
    puts [format "report:   flavour %-3s %6d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
}

# Give the core utilization of the logic cells and macros
if {!$only_taps} {
    set core [$block getCoreArea]
    set macro_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
        }
    }
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    puts [format "report: logic cells %.1f um2 and macros %.1f um2, %.1f%% of the %.1f um2 core" \
        $logic_area $macro_area [expr {100.0 * ($logic_area + $macro_area) / $core_area}] $core_area]
}
