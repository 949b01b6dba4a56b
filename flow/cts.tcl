# Mannheim-BPU clock tree
source flow/load.tcl

# Give the SRAM views an insertion delay for the tree builder alone
# The builder's latency balancing pads each SRAM clock pin up to the register latency, which leaves the
# SRAM inputs short of their 50 ps hold. With a clock tree path on the macro's clk pin it stops that much
# earlier. The copies are read in this session only, and the timer leaves a clock tree path out of
# propagated clocks, so the repair below times the SRAMs as sign-off does. The values are in ps at the
# slow corner, where the balancer works. An instance's own value, keyed by its hierarchical name without
# escapes (bank[3].u_bank/u_table.u_macro), overrides its macro's.
if {$early_sram_clocks} {
    set sram_insertion_macros {fakeram_256x128 70 fakeram_256x64 100 fakeram7_64x256 75}
    set sram_insertion_instances {}
    set views_dir $results_dir/cts_views
    file mkdir $views_dir
    set macro_libs {}
    foreach macro $macro_names {
        set file [open $lib_dir/$macro.lib]
        set text [read $file]
        close $file
        set delay [format %.3f [expr {[dict get $sram_insertion_macros $macro] / 1000.0}]]
        set arcs ""
        foreach type {max_clock_tree_path min_clock_tree_path} {
            append arcs "\n        timing() {\n            timing_type : $type ;\n            timing_sense : positive_unate ;\n"
            append arcs "            cell_rise(scalar) { values (\"$delay\") ; }\n            cell_fall(scalar) { values (\"$delay\") ; }\n        }"
        }
        if {[regsub {(\n\s*pin\(clk\)\s*\{)} $text "\\1$arcs" text] != 1} {
            error "cts: $macro.lib has no single clk pin"
        }
        set file [open $views_dir/$macro.lib w]
        puts -nonewline $file $text
        close $file
        lappend macro_libs $views_dir/$macro.lib
        puts "cts: $macro clock insertion delay $delay ns for the tree builder"
    }
}

read_stage 3_place
read_constraints
set_parasitics
puts "cts: padding [pad_cells] cell masters"
set block [ord::get_db_block]

# Check each SRAM's own insertion delay against the copy of its macro's view
# The tree builder reads the delay from the macro's Liberty cell, so every instance of one macro gets the
# same value until each has a view of its own.
if {$early_sram_clocks} {
    set sram_insertion {}
    set srams {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set macro [[$inst getMaster] getName]
        set value [dict get $sram_insertion_macros $macro]
        if {[dict exists $sram_insertion_instances $name]} {
            set value [dict get $sram_insertion_instances $name]
        }
        if {$value != [dict get $sram_insertion_macros $macro]} {
            error "cts: $name asks for $value ps, but the view of $macro gives every instance [dict get $sram_insertion_macros $macro] ps"
        }
        dict set sram_insertion [$inst getName] $value
        lappend srams $name
    }
    foreach name [dict keys $sram_insertion_instances] {
        if {$name ni $srams} {
            error "cts: no SRAM instance $name for its insertion delay"
        }
    }
}

# Upsize the clock gates, which drive whole subtrees
# An ICGx1 at the root of a 200-sink subtree left 120 ps of skew at the fast corner, ICGx4 about 85.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $strong_gate
        incr upsized
    }
}
puts "cts: upsized $upsized clock gates to ICGx4"
detailed_placement

estimate_parasitics -placement

# Build the tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 -repair_clock_nets

# Legalize the tree, letting buffers dropped over the checkpoint and its keep-out travel further
detailed_placement -max_displacement {100 60}
check_placement -verbose

# Split the far sinks of long leaf nets onto a buffer of their own
# Legalization pushes a few leaf buffers off their cluster, around a macro, and the flops at the far end
# then see over 60 ps of clock slew at TT (the update engine's training registers, 55 um from their
# buffer). Splitting every long clock wire instead unbalanced the tree by up to 100 ps, so only the
# sinks of leaf nets more than 35 um from their driver move to a new buffer at their centroid.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(35.0 * $dbu)}]
set long_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
                set leaf 0
            }
            lappend loads $iterm
        }
    }
    if {!$leaf || $driver eq ""} {
        continue
    }
    lassign [$driver getAvgXY] found x0 y0
    set far {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $x0) + abs($y - $y0) > $reach} {
            lappend far [list $iterm $x $y]
        }
    }
    if {[llength $far] >= 2} {
        lappend long_leaves $far
    }
}
set split 0
foreach far $long_leaves {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $far {
        lassign $load iterm x y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0] -load_pins $pins -location $location \
        -buffer_name clkbuf_split_$split -net_name clknet_split_$split
    incr split
}
puts "cts: split $split long leaf nets"
detailed_placement
check_placement -verbose

# Count the sinks on each clock net level
set trunk 0
set leaf 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set drives_register 1
        }
    }
    incr [expr {$drives_register ? "leaf" : "trunk"}]
}
puts "cts: $trunk trunk nets and $leaf leaf nets"

# Read the constraints again with the built tree, as the port budgets now count from the mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports_dir/4_cts.skew.rpt

# Print each SRAM clock pin's arrival against the mean register arrival
if {$early_sram_clocks} {
    lassign [::clock_arrival::measure clk] clock_name registers means
    dict for {name value} $sram_insertion {
        set arrival [dict get [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/clk] vertices] 0] rise] clk]
        set offsets {}
        foreach corner {slow fast} {
            lappend offsets [format "%s %+.1f ps" $corner [expr {([dict get $arrival $corner] - [dict get $means $corner]) * 1e12}]]
        }
        puts "cts: $name clock [join $offsets {, }] from the register mean, insertion delay $value ps"
    }
}
report_stage_timing 4_1_tree
save_stage 4_1_tree

# Repair setup, then hold at the fast corner, with margins for routing and extraction
# Setup lost 27 ps from the tree's estimate to the routed design in the first passes.
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained
report_stage_timing 4_cts
save_stage 4_cts
