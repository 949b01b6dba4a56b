# Scan chain report from a database

proc fail {message} {
    puts "scan_chains: FAIL $message"
    exit 1
}

proc say {message} {
    puts "scan_chains: $message"
}

# Read the database
source flow/config.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" ? $::env(CHECK_REPORT) : "build/checks/scan_chains.txt"}]
set netlist_file [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : ""}]

# Remove the old outputs, so that a failed trace leaves none behind
file delete $report_file
if {$netlist_file ne ""} {
    file delete $netlist_file
}
if {$database eq "" || ![file exists $database]} {
    fail "no database '$database' (set CHECK_DATABASE)"
}
say "reading $database"
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    if {![file exists $::env(CHECK_CASE)]} {
        fail "no case file $::env(CHECK_CASE)"
    }
    say "applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc is_tie {inst} {
    return [string match CORE_TIE* [[$inst getMaster] getType]]
}

# Return the SI pins and scan_out ports that a net reaches through buffers
# Functional loads on the way are passed over, because a QN also feeds the logic.
proc chain_stops {net} {
    set stops {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_ports\\\[*" [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $stops
}

# Trace each chain from its scan_in port to its scan_out port
set chains {}
set on_chain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port "$scan_in_ports\[$chain\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on port $port"
    }
    set from $port
    set net [$bterm getNet]
    set flops {}
    while 1 {
        set stops [chain_stops $net]
        if {[llength $stops] != 1} {
            set names [lmap stop $stops {
                expr {[lindex $stop 0] eq "flop" ? "[[lindex $stop 1] getName]/SI" : [lindex $stop 1]}
            }]
            set listed [expr {[llength $names] ? " ([join [lrange $names 0 3] {, }])" : ""}]
            fail "chain $chain: $from reaches [llength $stops] SI pins or scan outputs$listed, not 1"
        }
        lassign [lindex $stops 0] kind stop
        if {$kind eq "port"} {
            if {$stop ne "$scan_out_ports\[$chain\]"} {
                fail "chain $chain ends at $stop"
            }
            break
        }
        set name [$stop getName]
        if {[dict exists $on_chain $name]} {
            fail "chain $chain reaches $name a second time, already at [dict get $on_chain $name]"
        }
        dict set on_chain $name "chain $chain position [llength $flops]"
        lappend flops $name
        set output [$stop findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            fail "chain $chain stops at $name, whose QN has no net"
        }
        set from $name/QN
        set net [$output getNet]
    }
    say "chain $chain has [llength $flops] flops"
    lappend chains $flops
}

# Sort the flops off the chains into free spares and the rest
# A free spare has every input on a net of a tie cell and no output net.
set free 0
set stray {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [dict exists $on_chain [$inst getName]]} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set tied 0
            }
            continue
        }
        set driven 0
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [is_tie [$driver getInst]]} {
                    set driven 1
                }
            }
        }
        if {!$driven} {
            set tied 0
        }
    }
    if {$tied} {
        incr free
    } else {
        set clock [[$inst findITerm CLK] getNet]
        lappend stray "[$inst getName] (CLK on [expr {$clock eq "NULL" ? "no net" : [$clock getName]}])"
    }
}
if {[llength $stray]} {
    foreach line [lrange $stray 0 4] {
        say "flop $line is on no chain"
    }
    fail "[llength $stray] flops that are not free spares are on no chain"
}

# Write the report in the order of the stitching
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle "# chain position flop (each flop inverts the shifted data: QN = !SI)"
set chain 0
foreach flops $chains {
    set position 0
    foreach name $flops {
        puts $handle "$chain $position $name"
        incr position
    }
    incr chain
}
close $handle
say "wrote $report_file"

# Write the netlist for the shift simulation, without taps, fill and decaps
if {$netlist_file ne ""} {
    file mkdir [file dirname $netlist_file]
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist_file
    say "wrote $netlist_file"
}
say "PASS [dict size $on_chain] chain flops in $scan_chains chains of [join [lmap flops $chains {llength $flops}] {, }], $free free spare flops off the chains"
