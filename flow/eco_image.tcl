# ECO layout picture
# The picture is drawn as SVG from the database: the outline, the macros, the spare clusters with the used
# spares named, and the routed wires of the nets that the ECO rewired, coloured by layer.
source flow/config.tcl
source flow/clock_trunk.tcl
set eco_dir $::env(ECO_DIR)
set database [expr {[info exists ::env(ECO_IMAGE_DATABASE)] ? $::env(ECO_IMAGE_DATABASE) : "$eco_dir/7_eco.odb"}]
set image_file $eco_dir/reports/7_eco.svg
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set scale 6.0
set width [expr {round([$die dx] / 1000.0 * $scale)}]
set height [expr {round([$die dy] / 1000.0 * $scale)}]

# Return SVG coordinates of a point in database units, with y pointing down
proc x {value} {
    return [format %.1f [expr {$value / 1000.0 * $::scale}]]
}
proc y {value} {
    return [format %.1f [expr {$::height - $value / 1000.0 * $::scale}]]
}
proc rect {box style} {
    lassign $box xmin ymin xmax ymax
    return "<rect x=\"[x $xmin]\" y=\"[y $ymax]\" width=\"[format %.1f [expr {($xmax - $xmin) / 1000.0 * $::scale}]]\"\
        height=\"[format %.1f [expr {($ymax - $ymin) / 1000.0 * $::scale}]]\" $style/>"
}

# Draw the outline and the macros
set svg [list "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"[expr {$height + 40}]\">" \
    "<rect x=\"0\" y=\"0\" width=\"$width\" height=\"[expr {$height + 40}]\" fill=\"#101010\"/>" \
    [rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] "fill=\"#202020\" stroke=\"#808080\""]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend svg [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "fill=\"#383838\" stroke=\"#606060\""]
    }
}

# Draw the routed wires of the rewired nets, coloured by layer
set colours {M1 #909090 M2 #4080ff M3 #40c040 M4 #ff4040 M5 #ffa020 M6 #c040ff M7 #20d0d0}
set handle [open $eco_dir/reports/changed_nets.txt]
set nets [split [string trim [read $handle]] "\n"]
close $handle
set segments 0
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [routed_shapes $net] {
        if {[lindex $shape 0] eq "via"} {
            continue
        }
        lassign $shape kind layer xmin ymin xmax ymax
        set layer_name [$layer getName]
        if {![dict exists $colours $layer_name]} {
            continue
        }
        set colour [dict get $colours $layer_name]
        set grow [expr {round(0.15 * 1000 / $scale)}]
        if {$xmax - $xmin > $ymax - $ymin} {
            set box [list $xmin [expr {$ymin - $grow}] $xmax [expr {$ymax + $grow}]]
        } else {
            set box [list [expr {$xmin - $grow}] $ymin [expr {$xmax + $grow}] $ymax]
        }
        lappend svg [rect $box "fill=\"$colour\""]
        incr segments
    }
}

# Mark every spare cluster, and name the used spares
set used 0
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match CORE_TIE* [[$inst getMaster] getType]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict lappend used_kinds $cluster $kind
            incr used
            break
        }
    }
}
dict for {cluster boxes} $clusters {
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set label $cluster
    set style "fill=\"none\" stroke=\"#a0a0a0\" stroke-width=\"1\""
    if {[info exists used_kinds] && [dict exists $used_kinds $cluster]} {
        set label "$cluster: [join [dict get $used_kinds $cluster] {, }]"
        set style "fill=\"#ffff00\" stroke=\"#ffff00\" stroke-width=\"2\""
    }
    lappend svg [rect $box $style]
    lappend svg "<text x=\"[x [lindex $box 2]]\" y=\"[y [lindex $box 1]]\" dx=\"3\" fill=\"#ffff80\" font-family=\"DejaVu Sans\" font-size=\"11\">$label</text>"
}

# Write the legend and the file
set legend "Spare clusters (used ones in yellow with the kinds taken) and the $segments routed segments of the [llength $nets] rewired nets:"
set x 10
lappend svg "<text x=\"$x\" y=\"[expr {$height + 25}]\" fill=\"#e0e0e0\" font-family=\"DejaVu Sans\" font-size=\"12\">$legend</text>"
set x [expr {20 + 7 * [string length $legend]}]
dict for {layer colour} $colours {
    lappend svg "<text x=\"$x\" y=\"[expr {$height + 25}]\" fill=\"$colour\" font-family=\"DejaVu Sans\" font-size=\"12\">$layer</text>"
    incr x 30
}
lappend svg "</svg>"
set handle [open $image_file w]
puts $handle [join $svg "\n"]
close $handle
puts "image: marked $used used spares and $segments segments of [llength $nets] rewired nets"
puts "image: wrote $image_file"
