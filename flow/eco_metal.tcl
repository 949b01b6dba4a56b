# Mannheim-BPU metal-only ECO
# The edits may only reconnect pins, of spare cells and of the cells that they join, so that every cell
# keeps its master and place. This stage checks that before it routes the changed nets on the routed
# database, with the clock trunk held and guarded and the reserved tracks blocked as in the first route.
source flow/load.tcl
source flow/tracks.tcl
source flow/clock_trunk.tcl
foreach name {ECO_EDITS ECO_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: set $name"
    }
}
set eco_dir $::env(ECO_DIR)
set eco_reports $eco_dir/reports
file mkdir $eco_reports
set stop_after [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]
read_stage 6_final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the instance or net of a name in the release 1.1 netlist
proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Return the net on a pin, which must have one
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

# Return the driving pin of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

# Return a cell's centre in database units
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record the nets whose pins change, which are routed again
set ::eco_changed {}
set ::eco_spares {}
proc mark_changed {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_changed $net] < 0} {
        lappend ::eco_changed $net
    }
}

# Take a spare cell off its tie net, and return it
# The spare and its tie net are dont_touch, so both are freed here and held again after the edits.
proc use_spare {name} {
    set inst [eco_inst $name]
    if {![regexp {^spare_\d+_} $name]} {
        error "eco: $name is not a spare cell"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "eco: spare $name is already used"
        }
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            $net setDoNotTouch 0
            mark_changed $net
            $iterm disconnect
        }
    }
    lappend ::eco_spares $inst
    return $inst
}

# Connect a pin to a net, moving it off any net that it had
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        mark_changed [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    mark_changed $net
}

# Create a new signal net
proc new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    mark_changed $net
    return $net
}

# Note every cell's master and place before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[centre $inst] [$inst getOrient]]
}

# Apply the edits on incremental global routing, so that the changed nets get new guides
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1
if {$stop_after ne "edits"} {
    global_route -start_incremental
}
puts "eco: applying $::env(ECO_EDITS)"
source $::env(ECO_EDITS)

# Hold the used spares and the tie nets again
foreach inst $::eco_spares {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_low$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Check that every cell keeps its master and place, and return their number
proc check_cells {before} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr count
        set name [$inst getName]
        if {![dict exists $before $name]} {
            error "eco: cell $name was added"
        }
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[centre $inst] [$inst getOrient]]} {
            error "eco: cell $name changed master or place"
        }
    }
    if {$count != [dict size $before]} {
        error "eco: [expr {[dict size $before] - $count}] cells were removed"
    }
    return $count
}
puts "eco: [check_cells $cells_before] cells keep their masters and places, [llength $::eco_spares] spares used"

# Write the changed nets
set handle [open $eco_reports/changed_nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::eco_changed] {
    puts $handle [$net getName]
}
close $handle
puts "eco: [llength $::eco_changed] nets change their pins, listed in $eco_reports/changed_nets.txt"
if {$stop_after eq "edits"} {
    write_db $eco_dir/7_eco_edits.odb
    puts "eco: wrote $eco_dir/7_eco_edits.odb without routing"
    exit
}

# Take also the nets of pins that an earlier round found without an access point
# The router can stop on a pin of a net that the edits left alone (DRT-1231) when that net lies in a
# region that it routes again. Routed from new guides with the changed nets, the net gets new access.
set rerouted $::eco_changed
set access_file $eco_reports/access_pins.txt
if {[file exists $access_file]} {
    set handle [open $access_file]
    foreach pin [split [string trim [read $handle]] "\n"] {
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
            error "eco: cannot read pin '$pin' in $access_file"
        }
        set net [pin_net [eco_inst $inst_name] $pin_name]
        if {$net ni $rerouted} {
            lappend rerouted $net
        }
        puts "eco: routing [$net getName] again for $pin, found without an access point"
    }
    close $handle
}

# Route those nets again from new guides
set trunk [trunk_nets clk]
foreach net $rerouted {
    if {$net in $trunk} {
        error "eco: the edits change clock trunk net [$net getName]"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Take the fill out for the route and note each cell, to put it back as it was
# The routes of release 1.1 ran before the fill, and this one keeps to that.
set fill {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fill] fill cells taken out for the route"

# Guard and hold the trunk, block the reserved tracks and route in detail
set guards [guard_shapes $trunk {M2 M3 M4 M5} 5]
set held [freeze_nets $trunk]
set obstructions [block_reserved_tracks]
detailed_route -output_drc $eco_reports/7_eco_drc.rpt -droute_end_iter 64 -no_pin_access -verbose 1
foreach obstruction [concat $obstructions $guards] {
    odb::dbObstruction_destroy $obstruction
}
release_nets $held

# Put the fill back
set db [ord::get_db]
foreach cell $fill {
    lassign $cell name master x y orient status
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
global_connect
check_supplies
puts "eco: [llength $fill] fill cells put back, [check_cells $cells_before] cells in their places"
set left [router_violations $eco_reports/7_eco_drc.rpt]
foreach violation $left {
    puts "eco: left $violation"
}
puts "eco: [llength $left] router violations left"

# Write the database, DEF and netlist
write_db $eco_dir/7_eco.odb
write_def $eco_dir/7_eco.def
set physical_cells {TAPCELL* FILLER*}
if {$decap_cells} {
    lappend physical_cells DECAP*
}
write_verilog -remove_cells $physical_cells $eco_dir/7_eco.v
puts "eco: wrote $eco_dir/7_eco.odb, 7_eco.def and 7_eco.v"
