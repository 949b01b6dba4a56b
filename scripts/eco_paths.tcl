# Paths that the ECO changes

proc fail {message} {
    puts "eco_paths: FAIL $message"
    exit 1
}

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Pick the inputs
source flow/config.tcl
set corner [input CHECK_CORNER SS]
set database [input CHECK_DATABASE ""]
set spef [input CHECK_SPEF ""]
set report_file [input CHECK_REPORT build/checks/eco_paths_$corner.txt]
if {$corner ni {SS TT FF}} {
    fail "CHECK_CORNER SS, TT or FF, not '$corner'"
}
foreach file [list $database $spef] {
    if {$file eq "" || ![file exists $file]} {
        fail "no file '$file' (set CHECK_DATABASE and CHECK_SPEF)"
    }
}

# Read the corner alone, with the functional constraints
suppress_message STA 1212
if {$corner eq "TT"} {
    set libs [concat [kit_libs L TT] [kit_libs SL TT]]
} else {
    set libs [dict get $corner_libs [dict get {SS slow FF fast} $corner]]
}
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "eco_paths: $database at $corner"

# Find the redirect register and any used spare flop
set block [ord::get_db_block]
set endpoints {}
set redirect [$block findInst {u_provider/tage_redirect$_SDFF_PP0_}]
if {$redirect eq "NULL"} {
    fail "no register u_provider/tage_redirect"
}
lappend endpoints tage_redirect [$redirect getName] D
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_flop$} [$inst getName]] && [[$inst findITerm QN] getNet] ne "NULL"} {
        lappend endpoints [$inst getName] [$inst getName] D [$inst getName] [$inst getName] SI
    }
}

# Report the worst setup and hold path to each endpoint, and to each used flop's loads
file mkdir [file dirname $report_file]
close [open $report_file w]
foreach {label inst pin} $endpoints {
    set endpoint [get_pins "$inst/$pin"]
    set setup [get_property $endpoint slack_max]
    set hold [get_property $endpoint slack_min]
    puts [format "eco_paths: %s %s/%s setup %.1f ps hold %.1f ps" $corner $label $pin $setup $hold]
    report_checks -path_delay max -to $endpoint -fields {slew cap fanout} -digits 1 >> $report_file
    report_checks -path_delay min -to $endpoint -fields {slew cap fanout} -digits 1 >> $report_file
}
foreach {label inst pin} $endpoints {
    if {$label ne "tage_redirect" && $pin eq "D"} {
        set from [get_pins "$inst/CLK"]
        foreach check {max min} {
            report_checks -path_delay $check -from $from -fields {slew cap fanout} -digits 1 >> $report_file
        }
        puts [format "eco_paths: %s %s clock pin slew %.1f ps" $corner $label [get_property $from slew_max]]
    }
}
puts "eco_paths: wrote $report_file"
