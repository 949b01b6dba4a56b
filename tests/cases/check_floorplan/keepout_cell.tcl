# Cell in front of the checkpoint pins

# Move one flop into the keep-out and turn the checkpoint table round
foreach inst [$block getInsts] {
    if {[string match *checkpoint* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set checkpoint_macro $inst
        set box [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMin] - 5000}] [expr {[$box yMin] + 5400}]
        break
    }
}
$checkpoint_macro setPlacementStatus PLACED
$checkpoint_macro setOrient MY
