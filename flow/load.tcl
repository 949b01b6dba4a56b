# Mannheim-BPU OpenROAD session set-up
source flow/config.tcl
set_thread_count $threads
file mkdir $results_dir $reports_dir

# Read a saved stage, or the synthesized netlist on the kit's physical views
proc read_stage {stage} {
    read_timing_views
    if {$stage eq ""} {
        read_lef $::tech_lef
        foreach lef [concat $::cell_lefs $::macro_lefs] {
            read_lef $lef
        }
        read_verilog $::results_dir/1_synth.v
        link_design $::design_name
    } else {
        read_db $::results_dir/$stage.odb
    }
    foreach pattern $::dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# Read Liberty at both corners, cells ahead of macros so that the SDC units are ps and fF
# Each SRAM view is typical only and serves both corners, which STA-1140 reports for the second.
# STA-1212 flags timing groups on output pins throughout the kit's Liberty.
proc read_timing_views {} {
    suppress_message STA 1212
    suppress_message STA 1140
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [dict get $::corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
        foreach lib $::macro_libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Write a stage's database
proc save_stage {stage} {
    write_db $::results_dir/$stage.odb
    puts "flow: wrote $::results_dir/$stage.odb"
}

# Read the functional constraints and stop on any warning
# The flow frees scan_en so that hold repair covers the shift paths as well. Paths from scan_en get
# eight cycles, as the shift mode's 10 ns period gives them, and keep their hold check at the launch edge.
proc read_constraints {} {
    tee -quiet -variable messages {read_sdc constraints/func.sdc}
    if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages line]} {
        error "flow: constraints/func.sdc: $line"
    }
    unset_case_analysis [get_ports $::scan_enable_port]
    set_multicycle_path -setup 8 -from [get_ports $::scan_enable_port]
    set_multicycle_path -hold 7 -from [get_ports $::scan_enable_port]
    puts "flow: read constraints/func.sdc"
}

# Set wire parasitics for estimates before routing
# The platform's clock wire (51 ohm/um) is far above M6, where the tree is routed.
proc set_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M6
}

# Stop on an endpoint that no constraint reaches
proc check_constrained {} {
    set spares 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_\d+_} [$inst getName]]} {
            incr spares
        }
    }
    if {$spares == 0} {
        tee -quiet -variable messages {check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
        set lines [string trim $messages]
        if {$lines ne ""} {
            puts $lines
            error "flow: check_setup found unconstrained or unclocked points"
        }
        puts "flow: check_setup clean"
        return
    }

    # List the pins of each finding, and drop a finding that lists only spare cell pins
    # The spare flops' clock pins are tied low on purpose, so the timer sees them unclocked.
    tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    set findings {}
    foreach line [split [string trim $messages] "\n"] {
        if {$line eq ""} {
            continue
        }
        if {![regexp {^\s} $line] || [llength $findings] == 0} {
            lappend findings [list $line {} 0]
        } elseif {[regexp {^\s+spare_\d+_} $line]} {
            lset findings end 2 [expr {[lindex $findings end 2] + 1}]
        } else {
            lset findings end 1 [concat [lindex $findings end 1] [list $line]]
        }
    }
    set spare_pins 0
    set lines {}
    foreach finding $findings {
        lassign $finding header details spare_lines
        incr spare_pins $spare_lines
        if {$spare_lines == 0 || [llength $details]} {
            lappend lines $header {*}$details
        }
    }
    if {[llength $lines]} {
        puts [join $lines "\n"]
        error "flow: check_setup found unconstrained or unclocked points"
    }
    puts "flow: check_setup clean, $spare_pins spare cell pins left out"
}

# Stop on a cell whose supply pin has no net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
            }
        }
    }
    if {$open} {
        error "flow: $open supply pins unconnected"
    }
    puts "flow: every supply pin connected"
}

# Report timing at the slow corner into a stage report
proc report_stage_timing {stage} {
    set file $::reports_dir/$stage.timing.rpt
    report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "flow: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $stage \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

# Return the masters of flops, clock gates and cells with five or more signal pins
proc padded_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] || [$master getType] ne "CORE"} {
                continue
            }
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            set name [$master getName]
            if {$signals >= $::padded_min_pins || [string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]} {
                lappend masters $name
            }
        }
    }
    return $masters
}

# Pad those masters by one site on each side
proc pad_cells {} {
    set masters [padded_masters]
    set_placement_padding -masters $masters -left 1 -right 1
    return [llength $masters]
}
