# Layout picture
source flow/config.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $results_dir/$stage.odb

# Draw cells, macros and signal wiring without the power straps and the cells' insides
set options {}
foreach layer {M1 M8 M9 V7 V8} {
    lappend options [list Layers/$layer false]
}
lappend options {Misc/Instances/Pins false} {Misc/Instances/Blockages false}
set args {}
foreach option $options {
    lappend args -display_option $option
}
save_image -width 1600 {*}$args $reports_dir/$stage.png
puts "image: wrote $reports_dir/$stage.png"
