# Mannheim-BPU clock tree
source flow/load.tcl
source flow/clock_trunk.tcl

read_stage 3_place
read_constraints
set_parasitics
puts "cts: padding [pad_cells] cell masters"
set block [ord::get_db_block]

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

# Give each SRAM an insertion delay of its own for the tree builder
# The builder's latency balancing pads each SRAM clock pin up to the register latency, which leaves the
# SRAM inputs short of their 50 ps hold. With a clock tree path on the macro's clk pin it stops that much
# earlier. It reads the path from the macro's Liberty cell, so each SRAM is swapped to a copy of its master
# and cell under a name of its own while the tree is built, and back to the kit's master before the
# repair. The timer leaves a clock tree path out of propagated clocks, so the repair times the SRAMs as
# sign-off does. The values are in ps at the slow corner, where the balancer works.
# Banks 0 to 3 and u_base take the most that keeps them below the latest register subtree in the balancer's
# log (u_history/buffer[0], 364.9 ps). Any more moves its target and adds a delay buffer ahead of every
# register, while these five SRAMs have no delay buffer to give up and come no earlier.
if {$early_sram_clocks} {
    set sram_insertion {
        {bank\[0\].u_bank/u_table.u_macro} 53
        {bank\[1\].u_bank/u_table.u_macro} 66
        {bank\[2\].u_bank/u_table.u_macro} 68
        {bank\[3\].u_bank/u_table.u_macro} 56
        {bank\[4\].u_bank/u_table.u_macro} 70
        {bank\[5\].u_bank/u_table.u_macro} 70
        {bank\[6\].u_bank/u_table.u_macro} 70
        u_base/u_table.u_macro 87
        u_fast/u_table.u_macro 100
        u_history/u_checkpoint.u_macro 75
    }
    set views_dir $results_dir/cts_views
    file mkdir $views_dir
    set kit_masters {}
    foreach {name delay} $sram_insertion {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "cts: no SRAM $name"
        }
        set macro [[$inst getMaster] getName]
        set copy ${macro}_cts[expr {[llength $kit_masters] / 2}]

        # Copy the physical view under the new name
        set file [open $lef_dir/$macro.lef]
        set text [string map [list $macro $copy] [read $file]]
        close $file
        set file [open $views_dir/$copy.lef w]
        puts -nonewline $file $text
        close $file
        read_lef -library $views_dir/$copy.lef

        # Copy the timing view with the clock tree path on clk
        set file [open $lib_dir/$macro.lib]
        set text [string map [list $macro $copy] [read $file]]
        close $file
        set value [format %.3f [expr {$delay / 1000.0}]]
        set arcs ""
        foreach type {max_clock_tree_path min_clock_tree_path} {
            append arcs "\n        timing() {\n            timing_type : $type ;\n            timing_sense : positive_unate ;\n"
            append arcs "            cell_rise(scalar) { values (\"$value\") ; }\n            cell_fall(scalar) { values (\"$value\") ; }\n        }"
        }
        if {[regsub {(\n\s*pin\(clk\)\s*\{)} $text "\\1$arcs" text] != 1} {
            error "cts: $macro.lib has no single clk pin"
        }
        set file [open $views_dir/$copy.lib w]
        puts -nonewline $file $text
        close $file
        foreach corner {slow fast} {
            read_liberty -corner $corner $views_dir/$copy.lib
        }

        lappend kit_masters $inst [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster $copy]
        puts "cts: $name clock insertion delay $value ns for the tree builder"
    }

    # Log the balancer's sink arrivals and delay buffer chains
    # The values above hold only while every SRAM's arrival plus its value stays below the latest register
    # subtree in these lines. One of them has a bad format, so the log holds a harmless LOG ERROR line.
    set_debug_level CTS "insertion delay" 3
}

estimate_parasitics -placement

# Build the tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 -repair_clock_nets

# Give the SRAMs the kit's masters back and drop the copies
if {$early_sram_clocks} {
    foreach {inst master} $kit_masters {
        $inst swapMaster $master
    }
    foreach lib [[ord::get_db] getLibs] {
        if {[regexp {_cts\d+$} [$lib getName]]} {
            odb::dbLib_destroy $lib
        }
    }
}

# Pad the trunk's cells, then legalize the tree, letting buffers dropped over the checkpoint and its keep-out travel further
if {$trunk_padding} {
    puts "cts: padding [pad_trunk_cells $trunk_padding_sites] clock trunk cells by $trunk_padding_sites sites"
}
detailed_placement -max_displacement {100 60}
check_placement -verbose

# Split the far sinks of long leaf nets onto a buffer of their own, or move a leaf buffer to its sinks
# Legalization pushes a few leaf buffers off their cluster, around a macro, and the flops at the far end
# then see over 60 ps of clock slew at TT (the update engine's training registers, 55 um from their
# buffer). Splitting every long clock wire instead unbalanced the tree by up to 100 ps, so only the
# sinks of leaf nets more than 35 um from their driver move to a new buffer at their centroid.
# The tree builder hangs dummy loads (clkload cells, buffers whose output drives nothing) on some leaf
# nets to balance them. Such a cell does not make the net a trunk net. In the update engine's gated
# subtrees the builder left whole leaf nets 40 to 90 um from their buffer: where every sink of a leaf
# net is far, the buffer and the net's dummy loads move to the sinks' centroid instead, which adds no
# buffer level and no trunk net (splitting them added 34 trunk nets there in run route-n7-11).
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(35.0 * $dbu)}]
set long_leaves {}
set dummy_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    set leaf 1
    set dummy 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![[$inst getMaster] isBlock]} {
                if {[drives_nothing $inst]} {
                    set dummy 1
                    continue
                }
                set leaf 0
            }
            lappend loads $iterm
        }
    }
    if {$leaf && $dummy} {
        incr dummy_leaves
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
        lappend long_leaves [list $driver $far [expr {[llength $far] == [llength $loads]}]]
    }
}
set split 0
set beside 0
set moved 0
foreach leaf $long_leaves {
    lassign $leaf driver far all_far
    set pins {}
    set sum_x 0
    set sum_y 0
    set sram_pins 0
    foreach load $far {
        lassign $load iterm x y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
        incr sram_pins [[[$iterm getInst] getMaster] isBlock]
    }

    set location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]]
    if {$all_far && $sram_pins == 0} {
        set x [expr {round($sum_x / [llength $far])}]
        set y [expr {round($sum_y / [llength $far])}]
        foreach iterm [[$driver getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && [drives_nothing $inst])} {
                $inst setLocation $x $y
            }
        }
        incr moved
        continue
    }

    # Hang the far sinks on the net that feeds their leaf buffer before they are split off, so that the new
    # buffer stands beside the leaf buffer rather than below it. Each SRAM clock pin is 25 fF, so a split
    # buffer below the leaf buffer would put two such heavily loaded stages ahead of the far SRAMs where the
    # builder balanced one (with early SRAM clocks, banks 0 and 1 came 60 ps behind banks 2 and 3 at SS that
    # way). Below the leaf buffer, the split also left the near registers on a net that drives a buffer,
    # which makes it a trunk net whose register clock pins the trunk must reach: 15 such nets in run
    # route-n7-12, among the clock buffers where its trunk mend rounds did not converge. Beside it, every
    # net below a split stays a leaf. A leaf net driven by a clock gate has no such feeding net, and its
    # far sinks are still split off below it.
    set feed [expr {[$driver getInst] ne "NULL" ? [[$driver getInst] findITerm A] : "NULL"}]
    if {$feed ne "NULL" && [$feed getNet] ne "NULL" && ($sram_pins == 0 || $early_sram_clocks)} {
        set upper [$feed getNet]
        incr beside
        foreach load $far {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $upper
        }
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0] -load_pins $pins -location $location \
        -buffer_name clkbuf_split_$split -net_name clknet_split_$split
    incr split
}
puts "cts: split $split long leaf nets ($beside beside their leaf buffer) and moved $moved leaf buffers to their sinks, of $dummy_leaves leaf nets with a dummy load"
detailed_placement
check_placement -verbose

# Stagger the trunk's via stacks
set trunk_stagger [flow_setting TRUNK_STAGGER]
if {$trunk_stagger} {
    set stacked [llength [stacked_trunk_pins 0.6]]
    set left [llength [stagger_trunk_cells 0.6 10]]
    puts "cts: $stacked pairs of trunk pins within 0.6 um in neighbouring rows, $left after staggering"
    check_placement -verbose
}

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
