# Mannheim-BPU hand-off views
source flow/load.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne "" ? $::env(VIEWS_DIR) : "$results_dir/views"}]
set database [expr {[info exists ::env(VIEWS_DATABASE)] && $::env(VIEWS_DATABASE) ne "" ? $::env(VIEWS_DATABASE) : "$results_dir/6_final.odb"}]
file mkdir $views_dir

# Stop on a view that was not written
proc check_view {file} {
    if {![file exists $file] || [file size $file] == 0} {
        error "views: $file is missing or empty"
    }
    puts "views: wrote $file ([file size $file] bytes)"
}

# Abstract and parasitics
read_db $database
puts "views: read $database"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Add the straps of every supply layer to the supply pins
# The database holds the supply pins on M9 alone. The M8 straps that cross the block are added as
# pin shapes in this session only, so the chip's grid can connect on either layer. The stack pads
# on M8 stay obstruction.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]] != 1} {
        continue
    }
    set bterm [lindex [$net getBTerms] 0]
    set pinned {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pinned [[$box getTechLayer] getName]
        }
    }
    foreach name $supply_layers {
        if {$name in $pinned} {
            continue
        }
        set layer [$tech findLayer $name]
        set bpin [odb::dbBPin_create $bterm]
        set straps 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer && max([$box getDX], [$box getDY]) > [$die dx] / 2} {
                    odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    incr straps
                }
            }
        }
        if {$straps == 0} {
            error "views: [$net getName] has no $name strap across the block"
        }
        $bpin setPlacementStatus FIRM
        puts "views: [$net getName] pin takes $straps $name straps"
    }
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
set file [open $views_dir/$design_name.lef]
set abstract [read $file]
close $file

# State the origin, which the abstract leaves out
set origin_line [format "ORIGIN %.3f %.3f ;" [expr {(0 - [$die xMin]) / double($dbu)}] [expr {(0 - [$die yMin]) / double($dbu)}]]
if {![regsub {\n( +)SIZE } $abstract "\n\\1$origin_line\n\\1SIZE " abstract]} {
    error "views: the abstract has no SIZE line"
}

# Open the reserved M6 and M7 tracks in the abstract
# The bloated obstruction covers each layer whole, which would keep the core off the tracks that the
# block leaves free for it. The obstruction is split into strips that end at the facing edges of the
# wires beside each reserved track, so a wire on that track keeps the spacing that the block's router kept.
source flow/tracks.tcl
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

# List the signal pins west to east
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [$bterm getName] [string tolower [$bterm getIoType]] [$box getTechLayer] $box]
        }
    }
}
set file [open $views_dir/${design_name}_pins.txt w]
puts $file "# Signal pins of $design_name from $database, west to east, centres in um"
puts $file [format "%-5s %-22s %-6s %-6s %-5s %10s %8s %6s" order port dir layer edge x y track]
set order 0
foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x y name direction layer box
    set edge ""
    foreach {side low high} [list south [$box yMin] [$die yMin] north [$die yMax] [$box yMax] \
            west [$box xMin] [$die xMin] east [$die xMax] [$box xMax]] {
        if {$low == $high} {
            set edge $side
        }
    }
    set grid [$block findTrackGrid $layer]
    set track -
    if {$grid ne "NULL"} {
        set centre [expr {[$layer getDirection] eq "VERTICAL" ? $x : $y}]
        set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
        set index [lsearch -exact -integer $tracks $centre]
        if {$index >= 0} {
            set track $index
        }
    }
    puts $file [format "%-5d %-22s %-6s %-6s %-5s %10.3f %8.3f %6s" [incr order] $name $direction \
        [$layer getName] [expr {$edge eq "" ? "-" : $edge}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $track]
}
close $file
check_view $views_dir/${design_name}_pins.txt

# Write the netlist with supply pins
# Well taps, fill and any decaps are left out as in the final netlist.
set physical_cells {TAPCELL* FILLER*}
if {$decap_cells} {
    lappend physical_cells DECAP*
}
write_verilog -include_pwr_gnd -remove_cells $physical_cells $views_dir/${design_name}_pwr.v
check_view $views_dir/${design_name}_pwr.v

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$design_name.spef
check_view $views_dir/$design_name.spef
