# Manufacturability conformance report

proc fail {message} {
    puts "conformance: $message"
    puts "conformance: FAIL"
    exit 1
}

# Take the rules from the specification and only the phase of the reserved tracks from the flow
set reserved_layers {M6 M7}
set reserved_every 4
set clock_layers {M6 M7}
set padded_min_pins 5
set config [interp create]
if {[catch {$config eval {source flow/config.tcl}} message]} {
    fail "cannot read flow/config.tcl: $message"
}
foreach {name rule} [list reserved_layers $reserved_layers reserved_every $reserved_every \
        clock_layers $clock_layers padded_min_pins $padded_min_pins] {
    if {[$config eval [list set $name]] ne $rule} {
        fail "flow/config.tcl sets $name to '[$config eval [list set $name]]', the rule is '$rule'"
    }
}
set reserved_phase [$config eval {set reserved_phase}]
interp delete $config

# Read the database and the options
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
set placed_only [expr {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED) eq "1"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/conformance.txt"}]
if {$database eq "" || ![file exists $database]} {
    fail "no database '$database' (set CHECK_DATABASE)"
}
puts "conformance: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    if {![file exists $::env(CHECK_CASE)]} {
        fail "no case file $::env(CHECK_CASE)"
    }
    puts "conformance: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Tell a routed database from a placed one
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
set routed [expr {$routed_nets > 0}]
if {!$routed && !$placed_only} {
    fail "$database has no routed wire; set CHECK_PLACED=1 to judge the padding alone"
}
puts "conformance: $routed_nets nets carry routed wires"

# Find the reserved tracks of each layer from the database's track grid
# The flow takes the reserved tracks out of the kit grid, so they are the missing phase of the patterns
# left behind. A grid that is still whole is cut by the rule instead.
set reserved {}
foreach name $reserved_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "no layer $name in the technology"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "no track grid on $name"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set patterns {}
    set pattern_count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    for {set index 0} {$index < $pattern_count} {incr index} {
        lappend patterns [expr {$horizontal ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}]
    }
    set patterns [lsort -integer -index 0 $patterns]
    if {[llength $patterns] == 1} {
        lassign [lindex $patterns 0] origin count step
        set first [expr {$origin + $reserved_phase * $step}]
        puts "conformance: $name track grid is whole, reserving phase $reserved_phase of $reserved_every by rule"
    } elseif {[llength $patterns] == $reserved_every - 1} {
        set wide [lindex $patterns 0 2]
        foreach pattern $patterns {
            if {[lindex $pattern 2] != $wide} {
                fail "$name track patterns differ in step: $patterns"
            }
        }
        if {$wide % $reserved_every != 0} {
            fail "$name track step $wide is not $reserved_every kit pitches"
        }
        set step [expr {$wide / $reserved_every}]
        set origins [lmap pattern $patterns {lindex $pattern 0}]

        # Try each kit origin that could leave one phase out, and keep the one that leaves out the flow's phase
        set first ""
        foreach origin [list [lindex $origins 0] [expr {[lindex $origins 0] - $step}]] {
            set missing {}
            for {set phase 0} {$phase < $reserved_every} {incr phase} {
                if {[expr {$origin + $phase * $step}] ni $origins} {
                    lappend missing $phase
                }
            }
            if {$missing eq [list $reserved_phase]} {
                set first [expr {$origin + $reserved_phase * $step}]
                break
            }
        }
        if {$first eq ""} {
            fail "$name track patterns $patterns do not leave out phase $reserved_phase of $reserved_every"
        }
    } else {
        fail "$name has [llength $patterns] track patterns, expected 1 or [expr {$reserved_every - 1}]"
    }

    # List the reserved centre lines across the die
    set die [$block getDieArea]
    set low [expr {$horizontal ? [$die yMin] : [$die xMin]}]
    set high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
    set wide [expr {$reserved_every * $step}]
    while {$first - $wide >= $low} {
        set first [expr {$first - $wide}]
    }
    set count [expr {($high - $first) / $wide + 1}]
    set half [expr {[$layer getWidth] / 2}]
    dict set reserved $name [list $first $count $wide $half $horizontal]
    puts "conformance: $name reserves $count tracks from [um $first] um every [um $wide] um, half width [um $half] um"
}

# Return how many reserved centre lines a box on a layer comes within half a width of
proc reserved_hits {layer_name xmin ymin xmax ymax} {
    if {![dict exists $::reserved $layer_name]} {
        return 0
    }
    lassign [dict get $::reserved $layer_name] first count wide half horizontal
    set low [expr {$horizontal ? $ymin : $xmin}]
    set high [expr {$horizontal ? $ymax : $xmax}]
    set hits 0
    set start [expr {max(0, int(floor(($low - $half - $first) / double($wide))))}]
    for {set index $start} {$index < $count} {incr index} {
        set track [expr {$first + $index * $wide}]
        if {$track - $half >= $high} {
            break
        }
        if {$track + $half > $low} {
            incr hits
        }
    }
    return $hits
}

# Record one offending shape
set listed 1000
set reserved_count 0
set reserved_lines {}
set reserved_examined 0
proc reserved_shape {net kind layer_name xmin ymin xmax ymax} {
    if {![dict exists $::reserved $layer_name]} {
        return
    }
    incr ::reserved_examined
    if {[reserved_hits $layer_name $xmin $ymin $xmax $ymax] == 0} {
        return
    }
    incr ::reserved_count
    if {[llength $::reserved_lines] < $::listed} {
        lappend ::reserved_lines [format "%-8s %-4s %s (%s %s) (%s %s)" $kind $layer_name [$net getName] \
            [um $xmin] [um $ymin] [um $xmax] [um $ymax]]
    }
}

# Record every layer box of a via placed at x, y
proc reserved_via {net kind via x y} {
    foreach box [$via getBoxes] {
        set layer_name [[$box getTechLayer] getName]
        reserved_shape $net $kind $layer_name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

# Return the routed shapes of a net as {wire LAYER XMIN YMIN XMAX YMAX LENGTH}, {patch LAYER ...} and {via VIA X Y}
# The path iterator of the database skips the router's patch rectangles and the decoder cannot return
# their corners, so the corners are read from the raw wire encoding, where each patch is a RECT opcode
# (14) followed by three operands.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set layer ""
    set rule ""
    set previous ""
    set patches ""
    set patch_index 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set rule ""
            set previous ""
            if {$opcode == $odb::dbWireDecoder_JUNCTION} {
                lassign [$wire getCoord [$decoder getJunctionValue]] x y
                set previous [list $x $y ""]
            }
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set extension ""
            } else {
                lassign [$decoder getPoint_ext] x y extension
            }
            set width [$layer getWidth]
            if {$rule ne "" && [$rule getLayer] eq $layer} {
                set width [$rule getWidth]
            }
            set half [expr {$width / 2}]
            if {$previous ne ""} {
                lassign $previous x0 y0 extension0
                if {$extension0 eq ""} {
                    set extension0 $half
                }
                set extension1 [expr {$extension eq "" ? $half : $extension}]
                if {$x0 > $x || $y0 > $y} {
                    lassign [list $x $y $extension1 $x0 $y0 $extension0] x0 y0 extension0 x1 y1 extension1
                } else {
                    lassign [list $x $y] x1 y1
                }
                if {$y0 == $y1} {
                    set box [list [expr {$x0 - $extension0}] [expr {$y0 - $half}] [expr {$x1 + $extension1}] [expr {$y1 + $half}]]
                } else {
                    set box [list [expr {$x0 - $half}] [expr {$y0 - $extension0}] [expr {$x1 + $half}] [expr {$y1 + $extension1}]]
                }
                lappend shapes [list wire [$layer getName] {*}$box [expr {$x1 - $x0 + $y1 - $y0}]]
            }
            set previous [list $x $y $extension]
        } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign $previous x y
            lappend shapes [list via $via $x $y]
            set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            set previous [list $x $y ""]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            if {$patches eq ""} {
                set patches {}
                for {set index 0} {$index < [$wire length]} {incr index} {
                    if {([$wire getOpcode $index] & 0x1f) == 14} {
                        lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
                    }
                }
            }
            if {$patch_index >= [llength $patches]} {
                fail "cannot read the patch rectangles of [$net getName]"
            }
            lassign [lindex $patches $patch_index] dx0 dy0 dx1 dy1
            incr patch_index
            lassign $previous x y
            lappend shapes [list patch [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                [expr {max($dx1 - $dx0, $dy1 - $dy0)}]]
        }
    }
    if {$patches ne "" && $patch_index != [llength $patches]} {
        fail "[$net getName] has [llength $patches] patch rectangles in its encoding, the decoder found $patch_index"
    }
    return $shapes
}

# Test every routed shape of a net against the reserved tracks
proc reserved_net {net} {
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            reserved_via $net via $via $x $y
        } else {
            lassign $shape kind layer_name xmin ymin xmax ymax
            reserved_shape $net $kind $layer_name $xmin $ymin $xmax $ymax
        }
    }
}

# Count wires, special wires, vias and pins on reserved tracks
if {$routed} {
    foreach net [$block getNets] {
        reserved_net $net
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] x y
                    reserved_via $net special_via $via $x $y
                } else {
                    reserved_shape $net special [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set net [$bterm getNet]
                if {$net ne "NULL"} {
                    reserved_shape $net pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    puts "conformance: reserved tracks hold $reserved_count of $reserved_examined shapes on [join $reserved_layers {, }]"
} else {
    puts "conformance: reserved tracks not applicable before routing"
}

# Tell a clock gate that drives buffers, inverters or gates of its own subtree
# The net into such a gate lies above the last buffer level of the flops behind it, so it is trunk.
proc drives_tree {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$load getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Trace the clock network from the clk port through buffers, inverters and clock gates
# A net whose loads are all clock pins of flops, macros or gates without a subtree of their own is a leaf
# and may use any layer. Every other net of the network is trunk. The tree's dummy loads drive nothing and
# count as sinks.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail "no net on port clk"
}
set pending [list [$clock_port getNet]]
set visited {}
set trunk_nets {}
set leaf_nets 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set outputs {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
            }
        }
        set sink [expr {[$master isBlock] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![drives_tree $inst])}]
        if {!$sink && [llength $outputs]} {
            set leaf 0
        }
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master_name]} {
            lappend pending {*}$outputs
        }
    }
    if {$leaf} {
        incr leaf_nets
    } else {
        lappend trunk_nets $net
    }
}
puts "conformance: clock network of [dict size $visited] nets, [llength $trunk_nets] trunk and $leaf_nets leaf"

# Count trunk wire segments off the clock layers
# A via stack from a cell pin on M1 or a macro pin on M4 up to M6 steps through M2 to M5 with
# pads and access jogs of a few 48-nm pitches, well under 0.5 um. A segment longer than that is routing.
set landing [expr {round(0.5 * $dbu)}]
set trunk_count 0
set trunk_lines {}
set unrouted_trunk 0
set trunk_length [dict create]
proc trunk_net {net} {
    foreach shape [wire_shapes $net] {
        lassign $shape kind layer_name xmin ymin xmax ymax length
        if {$kind eq "via"} {
            continue
        }
        dict incr ::trunk_length $layer_name $length
        if {$layer_name in $::clock_layers || $length <= $::landing} {
            continue
        }
        incr ::trunk_count
        if {[llength $::trunk_lines] < $::listed} {
            lappend ::trunk_lines [format "%-4s %8s um %s %s (%s %s) (%s %s)" $layer_name [um $length] $kind [$net getName] \
                [um $xmin] [um $ymin] [um $xmax] [um $ymax]]
        }
    }
}
if {$routed} {
    foreach net $trunk_nets {
        if {[$net getWire] eq "NULL"} {
            incr unrouted_trunk
            lappend trunk_lines "unrouted trunk net [$net getName]"
            continue
        }
        trunk_net $net
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] ni $clock_layers
                        && max([$box getDX], [$box getDY]) > $landing} {
                    incr trunk_count
                    lappend trunk_lines "special wire on [[$box getTechLayer] getName] of [$net getName]"
                }
            }
        }
    }
    set lengths {}
    foreach layer_name [lsort [dict keys $trunk_length]] {
        lappend lengths "$layer_name [um [dict get $trunk_length $layer_name]]"
    }
    puts "conformance: trunk wire length by layer (um): [join $lengths {, }]"
    puts "conformance: trunk nets have $trunk_count segments off [join $clock_layers {, }] longer than [um $landing] um"
    if {$unrouted_trunk} {
        puts "conformance: $unrouted_trunk trunk nets carry no routed wire"
    }
} else {
    puts "conformance: clock trunk layers not applicable before routing"
}

# Find the padded cells
# Flip-flops, clock gates and cells with enough signal pins need one free site on each side. Fill
# cells and macros do not take that site: fill is added after routing and a macro edge is a row end.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals >= $padded_min_pins || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
            dict set padded_masters [$master getName] 1
        }
    }
}

# Sort the placed cells into rows
set rows {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
if {$unplaced} {
    fail "$unplaced cells are not placed"
}

# Count padded cells with another cell within a site on either side
set padded 0
set padding_count 0
set padding_lines {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set last [expr {[llength $cells] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        lassign [lindex $cells $index] xmin xmax inst
        if {![dict exists $padded_masters [[$inst getMaster] getName]]} {
            continue
        }
        incr padded
        set sides {}
        if {$index > 0 && $xmin - [lindex $cells $index-1 1] < $site_width} {
            lappend sides "west [[lindex $cells $index-1 2] getName]"
        }
        if {$index < $last && [lindex $cells $index+1 0] - $xmax < $site_width} {
            lappend sides "east [[lindex $cells $index+1 2] getName]"
        }
        if {[llength $sides]} {
            incr padding_count
            if {[llength $padding_lines] < $listed} {
                lappend padding_lines [format "%s (%s) at (%s %s) touches %s" [$inst getName] \
                    [[$inst getMaster] getName] [um $xmin] [um $y] [join $sides {, }]]
            }
        }
    }
}
puts "conformance: $padding_count of $padded padded cells lost their padding of [um $site_width] um"

# Judge the three counts
if {$routed} {
    set figures "reserved_tracks $reserved_count, trunk_off_layers $trunk_count, padding_lost $padding_count"
    set clean [expr {$reserved_count == 0 && $trunk_count == 0 && $padding_count == 0}]
} else {
    set figures "reserved_tracks n/a, trunk_off_layers n/a, padding_lost $padding_count"
    set clean [expr {$padding_count == 0}]
}
if {$unrouted_trunk} {
    append figures ", $unrouted_trunk trunk nets unrouted"
    set clean 0
}

# Write the report
file mkdir [file dirname $report_file]
set handle [open $report_file w]
if {[catch {exec git describe --always --dirty} commit]} {
    set commit "unknown (git describe failed)"
}
puts $handle "Conformance of $database"
puts $handle ""
puts $handle "Database: $database ([file size $database] bytes, written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}])"
puts $handle "Commit:   $commit"
puts $handle "Verdict:  [expr {$clean ? {PASS} : {FAIL}}] ($figures; each count must be zero)"
puts $handle ""
if {$routed} {
    puts $handle "reserved_track_shapes $reserved_count"
    puts $handle "trunk_segments_off_layers $trunk_count"
    if {$unrouted_trunk} {
        puts $handle "unrouted_trunk_nets $unrouted_trunk"
    }
} else {
    puts $handle "reserved_track_shapes n/a (not routed)"
    puts $handle "trunk_segments_off_layers n/a (not routed)"
}
puts $handle "padding_lost $padding_count"
puts $handle ""
dict for {name pattern} $reserved {
    lassign $pattern first count wide half
    puts $handle "$name reserved tracks: $count from [um $first] um every [um $wide] um"
}
puts $handle "clock network: [llength $trunk_nets] trunk nets, $leaf_nets leaf nets, landing limit [um $landing] um"
puts $handle "padded cells: $padded, site [um $site_width] um"
puts $handle ""
puts $handle "How each count is measured"
puts $handle ""
puts $handle "reserved_track_shapes: every routed wire, patch, via and special wire and every pin shape on\
    [join $reserved_layers { and }] that comes within half a wire width of the centre line of a reserved track.\
    The reserved tracks are the phase that the database's track grid leaves out, one in $reserved_every."
puts $handle "trunk_segments_off_layers: wire segments longer than [um $landing] um on a layer other than\
    [join $clock_layers { and }], on clock nets that are not leaves. The clock network is traced from the clk\
    port through buffers, inverters and clock gates, and a leaf net drives only clock pins of flops, gates and macros.\
    A via stack at a trunk pin is told from a segment by length: its pads and access jogs on M2 to M5 stay within\
    [um $landing] um, so every longer segment is counted as routing."
puts $handle "padding_lost: flops, clock gates and cells with $padded_min_pins or more signal pins that have another\
    cell less than one site ([um $site_width] um) away on either side in their row. Fill and macros are neither\
    padded cells nor neighbours."
foreach {title lines total} [list "Shapes on reserved tracks" $reserved_lines $reserved_count \
        "Trunk segments off the clock layers" $trunk_lines [expr {$trunk_count + $unrouted_trunk}] \
        "Cells without padding" $padding_lines $padding_count] {
    if {[llength $lines]} {
        puts $handle ""
        puts $handle "$title ([llength $lines] of $total listed)"
        foreach line $lines {
            puts $handle "  $line"
        }
    }
}
close $handle
puts "conformance: wrote $report_file"

# Give the verdict
if {$clean} {
    puts "conformance: PASS $figures"
    exit 0
}
puts "conformance: FAIL $figures"
exit 1
