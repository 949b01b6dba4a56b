# ECO layout picture
source flow/config.tcl
set eco_dir $::env(ECO_DIR)
set database [expr {[info exists ::env(ECO_IMAGE_DATABASE)] ? $::env(ECO_IMAGE_DATABASE) : "$eco_dir/7_eco.odb"}]
read_db $database
set block [ord::get_db_block]

# Mark the used spares and the nets that the ECO routed again
set used 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]] || [string match CORE_TIE* [[$inst getMaster] getType]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            gui::highlight_inst [$inst getName] 0
            incr used
            break
        }
    }
}
set handle [open $eco_dir/reports/changed_nets.txt]
set nets [split [string trim [read $handle]] "\n"]
close $handle
foreach name $nets {
    gui::highlight_net $name 1
}
puts "image: marked $used used spares and [llength $nets] nets"

# Draw the cells and macros, and of the wiring only the marked nets
set args {}
foreach option {{Nets/Signal false} {Nets/Power false} {Nets/Ground false} {Nets/Clock false}
        {Nets/Reset false} {Layers/M1 false} {Layers/M8 false} {Layers/M9 false}
        {Misc/Instances/Pins false} {Misc/Instances/Blockages false}} {
    lappend args -display_option $option
}
save_image -width 1600 {*}$args $eco_dir/reports/7_eco.png
puts "image: wrote $eco_dir/reports/7_eco.png"
