# Clock gate feed routed on M3
# expect: trunk_off_layers trunk_off_layers ([0-9]+)
# Adds a 3-um M3 segment to a net whose only loads are clock gates that drive buffers of their own
# subtree. Such a net lies above the last buffer level of the flops behind the gates, so the
# conformance check must count the segment as trunk off the clock layers.

# Find a gate feed whose loads are all clock gates with a subtree
proc has_subtree {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$load getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

set feed ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set gates 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [has_subtree $inst]} {
            incr gates
        } else {
            incr others
        }
    }
    if {$gates && !$others} {
        set feed $net
        set gate $inst
        break
    }
}
if {$feed eq ""} {
    error "no net feeds only clock gates with a subtree"
}

# Append the segment beside the gate
lassign [$gate getLocation] x y
set x [expr {$x - ($x - 18) % 36}]
set encoder [odb::dbWireEncoder]
set wire [$feed getWire]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $feed]
} else {
    $encoder append $wire
}
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 3000}]
$encoder end
puts "case: added a 3-um M3 segment to [$feed getName] at x = $x dbu, next to [$gate getName]"
