# Scan chain stitching by location
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan: only $count scan flops"
}

# Cut the flops into column groups from west to east, equal within one flop
set flops [lsort -integer -index 1 $flops]
set groups {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
    lappend groups [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
}

# Return the clock gate or port that clocks a flop
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

# Order each group by clock gate, then in bands of 20 rows snaking north from the south edge
# Flops behind one gate share a branch of the tree, so few shift paths cross the skew between branches.
set band [expr {round(20 * 0.27 * $dbu)}]
set chains {}
foreach group $groups {
    set keyed {}
    foreach entry $group {
        lassign $entry inst x y
        set row_band [expr {$y / $band}]
        lappend keyed [list [clock_source $inst] $row_band [expr {$row_band % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set insts [lmap entry [lsort -index 0 $keyed] {lindex $entry 3}]

    # Keep the reset pipeline off the chain's end, where its output would leave the block
    if {[string match *reset* [[lindex $insts end] getName]]} {
        set insts [lreplace $insts end-1 end [lindex $insts end] [lindex $insts end-1]]
    }
    lappend chains $insts
}

# Return the net on an input port, making one if the port has none
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Remove a constant net left without loads, with the buffers and tie cell that drive it
proc remove_tie {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            return
        }
        if {![string match BUF* $master]} {
            error "scan: a scan output is driven by [$driver getName] ($master), not a tie cell"
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Stitch each chain from scan_in to scan_out
# The RTL ties scan_out low, so the port leaves its tie and joins the last flop's output.
set report [open $reports_dir/scan_chains.txt w]
puts $report "# chain position flop (each flop inverts the shifted data: QN = !SI)"
set chain 0
foreach insts $chains {
    set previous [port_net "$scan_in_ports\[$chain\]"]
    set position 0
    foreach inst $insts {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "scan: [$inst getName]/SI is already connected"
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            [$inst findITerm QN] connect $previous
        }
        puts $report "$chain $position [$inst getName]"
        incr position
    }
    set bterm [$block findBTerm "$scan_out_ports\[$chain\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
        $bterm disconnect
        remove_tie $tied
    }
    $bterm connect $previous
    puts "scan: chain $chain has [llength $insts] flops"
    incr chain
}
close $report
