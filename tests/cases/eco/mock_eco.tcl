# Mock of the release 1.2 ECO
# Takes spare_10_flop as a new register on the nearest leaf net of the register tree and puts it into
# the nearest chain, between a chain flop and the next one. Its D comes from spare_10_nand2_0, whose
# inputs are the D nets of those two flops. The cells and nets keep the dont_touch that they had, but
# the database refuses to rewire either while it is set (ODB-0370, ODB-0372), so it is cleared around
# each change.

set spare [$block findInst spare_10_flop]
set gate [$block findInst spare_10_nand2_0]
if {$spare eq "NULL" || $gate eq "NULL"} {
    error "case: no spare_10_flop or spare_10_nand2_0"
}
lassign [$spare getLocation] spare_x spare_y

# Connect a pin to a net, clearing dont_touch on the cell, the old net and the new one
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
            lappend held $object
        }
    }
    foreach object $held {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne ""} {
        $iterm connect $net
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# Return the distance from the spare flop to a cell
proc distance {inst} {
    lassign [$inst getLocation] x y
    return [expr {hypot($x - $::spare_x, $y - $::spare_y)}]
}

# Find the nearest leaf net of the register tree
set leaf ""
set nearest 1e12
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_regs [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[distance [$iterm getInst]] < $nearest} {
            set nearest [distance [$iterm getInst]]
            set leaf $net
        }
    }
}
if {$leaf eq ""} {
    error "case: no clknet_leaf_*_clk_regs net"
}

# Find the nearest chain flop and the one after it
set handle [open build/flow/reports/scan_chains.txt]
set order {}
foreach line [split [read $handle] \n] {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        dict lappend order $chain $name
    }
}
close $handle
set nearest 1e12
dict for {chain names} $order {
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [distance $inst] < $nearest} {
            set nearest [distance $inst]
            set found [list $chain [lsearch -exact $names $name]]
        }
    }
}
lassign $found chain position
set names [dict get $order $chain]
if {$position == [llength $names] - 1} {
    incr position -1
}
set before [$block findInst [lindex $names $position]]
set after [$block findInst [lindex $names $position+1]]

# Hang the spare on the clock, scan enable and the chain
set link [[$after findITerm SI] getNet]
set scan_out [odb::dbNet_create $block eco_override_scan]
set data [odb::dbNet_create $block eco_override_d]
rewire $spare CLK $leaf
rewire $spare SE [[$before findITerm SE] getNet]
rewire $after SI $scan_out
rewire $spare SI $link
rewire $spare QN $scan_out

# Feed D from the spare NAND2
rewire $gate A [[$before findITerm D] getNet]
rewire $gate B [[$after findITerm D] getNet]
rewire $gate Y $data
rewire $spare D $data
puts "case: spare_10_flop clocked from [$leaf getName], scan enable on [[[$spare findITerm SE] getNet] getName]"
puts "case: spare_10_flop in chain $chain between [$before getName] and [$after getName], D from spare_10_nand2_0"
