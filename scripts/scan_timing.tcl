# Scan chain timing in shift mode

proc fail {message} {
    puts "scan_timing: FAIL $message"
    exit 1
}

proc say {message} {
    puts "scan_timing: $message"
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Pick the inputs
source flow/config.tcl
source flow/liberty.tcl
proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set corner [input CHECK_CORNER SS]
set liberty [input CHECK_LIBERTY test]
set database [input CHECK_DATABASE $results_dir/6_final.odb]
set spef [input CHECK_SPEF $results_dir/views/$design_name.spef]
set scan_report [input CHECK_SCAN_REPORT $reports_dir/scan_chains.txt]
set report_file [input CHECK_REPORT $reports_dir/scan_timing_$corner.txt]
set case [input CHECK_CASE ""]
set constraints constraints/shift.sdc
if {$corner ni {SS TT FF} || $liberty ni {test kit}} {
    fail "CHECK_CORNER SS, TT or FF and CHECK_LIBERTY test or kit, not '$corner' '$liberty'"
}
foreach file [list $database $spef $scan_report $constraints] {
    if {![file exists $file] || [file size $file] == 0} {
        fail "no file $file"
    }
}

# Read the corner alone
# CHECK_LIBERTY=kit reads the kit's sequential libraries as they are, as every shift mode session of
# release 1.0.1 did, and must fail.
suppress_message STA 1212
if {$corner eq "TT"} {
    set libs [concat [kit_libs L TT] [kit_libs SL TT]]
} else {
    set libs [dict get $corner_libs [dict get {SS slow FF fast} $corner]]
}
if {$liberty eq "test"} {
    set libs [test_mode_libs $libs $results_dir/liberty]
}
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
say "$database at $corner with the [dict get {test {test mode copies of the} kit {kit's}} $liberty] sequential libraries"

# Read the parasitics, the shift constraints and the parasitics again
# The parasitics come first, as in the sign-off's sessions, because the budgets' reference pin is the
# register nearest the mean clock arrival when the constraints are read. The constraints' port loads
# reach the timer only once the parasitics are read again.
if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
}
set ::clock_tree_built 1
tee -quiet -variable messages [list read_sdc $constraints]
if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages line]} {
    fail "$constraints: $line"
}
set_propagated_clock [all_clocks]
read_spef $spef
if {$case ne ""} {
    if {![file exists $case]} {
        fail "no case file $case"
    }
    say "applying $case"
    source $case
}

# List the chain flops from the stitching report
set file [open $scan_report]
set chain_of {}
set links {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        close $file
        fail "$scan_report: cannot read '$line'"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        close $file
        fail "$scan_report names $name, which $database lacks"
    }
    dict set chain_of [$inst getName] [list $chain $position]
    dict lappend links $chain [$inst getName]
}
close $file
if {[dict size $links] != $scan_chains} {
    fail "$scan_report lists [dict size $links] chains, not $scan_chains"
}

# Return whether a flop is a free spare, with every input on a tie cell's net and no output net
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
            continue
        }
        if {$net eq "NULL"} {
            return 0
        }
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match CORE_TIE* [[[$driver getInst] getMaster] getType]]} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    return 1
}

# Require every flop but the free spares on a chain, and no free spare on one
set unlisted 0
set free_flops 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[is_free $inst]} {
        incr free_flops
        if {[dict exists $chain_of $name]} {
            fail "$scan_report lists $name, a free spare flop"
        }
    } elseif {![dict exists $chain_of $name]} {
        incr unlisted
        if {$unlisted <= 5} {
            set clock [[$inst findITerm CLK] getNet]
            say "flop $name (CLK [expr {$clock eq "NULL" ? "open" : "on [$clock getName]"}]) is not a free spare and is on no chain"
        }
    }
}
if {$unlisted} {
    fail "$unlisted flops that are not free spares are on no chain in $scan_report"
}
say "$free_flops free spare flops left out, every other flop on a chain"
set si_pins {}
set place_of {}
set members {}
dict for {name place} $chain_of {
    set pin [sta::find_pin $name/SI]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "no pin $name/SI"
    }
    lappend si_pins $pin
    set flop [string range [get_full_name $pin] 0 end-3]
    dict set place_of $flop $place
    dict set members {*}$place $flop
}
say "[llength $si_pins] chain flops on [dict size $links] chains"

# Collect the worst setup and hold check at every SI pin
foreach {side check} {max setup min hold} {
    set found($check) {}
    set ends [find_timing_paths -to $si_pins -path_delay $side -group_path_count [expr {2 * [llength $si_pins]}] \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        if {![$end is_check]} {
            continue
        }
        set name [get_full_name [[$end vertex] pin]]
        if {![dict exists $found($check) $name]} {
            dict set found($check) $name [$end slack]
        }
    }
}

# Keep the worst link between two flops, whose SI is past position 0
set worst_end {}
foreach check {setup hold} {
    dict for {name slack} $found($check) {
        set flop [string range $name 0 end-3]
        if {[lindex [dict get $place_of $flop] 1] == 0} {
            continue
        }
        if {![dict exists $worst_end link,$check] || $slack < [lindex [dict get $worst_end link,$check] 0]} {
            dict set worst_end link,$check [list $slack $name ""]
        }
    }
}
set missing 0
foreach pin $si_pins {
    set name [get_full_name $pin]
    foreach check {setup hold} {
        if {![dict exists $found($check) $name]} {
            incr missing
            if {$missing <= 10} {
                say "no $check check at $name"
            }
        }
    }
}

# Collect the paths of every scan port
set port_count 0
foreach {ports direction} [list $scan_in_ports from $scan_out_ports to] {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [get_ports "${ports}\[$chain\]"]
        if {$port eq ""} {
            fail "no port ${ports}\[$chain\]"
        }
        set complete 1
        foreach {side check} {max setup min hold} {
            set end [lindex [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
            if {$end eq "" || !([$end is_check] || [$end is_output_delay])} {
                incr missing
                set complete 0
                say "no $check path $direction [get_full_name $port]"
                continue
            }
            set slack [$end slack]
            if {![dict exists $worst_end $ports,$check] || $slack < [lindex [dict get $worst_end $ports,$check] 0]} {
                dict set worst_end $ports,$check [list $slack [get_full_name [[$end vertex] pin]] [get_full_name $port]]
            }
        }
        incr port_count $complete
    }
}
# Count the SI pins with both checks
set si_complete 0
foreach pin $si_pins {
    set name [get_full_name $pin]
    if {[dict exists $found(setup) $name] && [dict exists $found(hold) $name]} {
        incr si_complete
    }
}

# Print the worst slack of each group, with the chain around a link
set report [open $report_file w]
puts $report "# Scan chain timing in shift mode at $corner from [file tail $database], $constraints, ps"
foreach {key label} [list link "chain links" $scan_in_ports "from $scan_in_ports" $scan_out_ports "to $scan_out_ports"] {
    foreach check {setup hold} {
        if {![dict exists $worst_end $key,$check]} {
            continue
        }
        lassign [dict get $worst_end $key,$check] slack pin port
        set where [expr {$port ne "" && $key eq $scan_in_ports ? " from $port" : ""}]
        set flop [string range $pin 0 end-3]
        if {[dict exists $place_of $flop]} {
            lassign [dict get $place_of $flop] chain position
            set last [expr {[dict size [dict get $members $chain]] - 1}]
            set before [expr {$position == 0 ? "${scan_in_ports}\[$chain\]" : [dict get $members $chain [expr {$position - 1}]]}]
            set after [expr {$position == $last ? "${scan_out_ports}\[$chain\]" : [dict get $members $chain [expr {$position + 1}]]}]
            append where " (chain $chain position $position of $last, after $before, before $after)"
        }
        say [format "%s at %s: worst %s slack %s ps at %s%s" $label $corner $check [ps $slack] $pin $where]
        puts $report [format "worst %s %s %s %s%s" $key $check [ps $slack] $pin $where]
    }
}
close $report

# Write the worst paths with their clock branches
foreach key [lsort [dict keys $worst_end]] {
    lassign [split $key ,] group check
    lassign [dict get $worst_end $key] slack pin port
    set options [list -path_delay [dict get {setup max hold min} $check] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1]
    if {$group eq $scan_in_ports} {
        lappend options -from [get_ports $port]
    }
    if {$group eq $scan_out_ports} {
        lappend options -to [get_ports $pin]
    } else {
        lappend options -to [sta::find_pin $pin]
    }
    tee -quiet -variable text [list report_checks {*}$options]
    set file [open $report_file a]
    puts $file "\n# Worst $check path of $group at $corner\n$text"
    close $file
}

# Judge that every link and port is timed
# Slack is judged by the sign-off; this check fails only where a check or path is missing.
set figures [format "%d of %d SI pins with setup and hold, %d of %d scan ports with both, %d missing" \
    $si_complete [llength $si_pins] $port_count [expr {2 * $scan_chains}] $missing]
say "wrote $report_file"
if {$missing == 0 && $si_complete == [llength $si_pins] && $port_count == 2 * $scan_chains} {
    say "PASS $corner $figures"
    exit 0
}
say "FAIL $corner $figures"
exit 1
