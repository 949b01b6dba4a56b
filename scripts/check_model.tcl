# Timing view against the flat timing
# Runs in sta: the view in a wrapper under the same port constraints, driver and load as the flat timing.

proc say {message} {
    puts "check_model: $message"
}

proc fail {message} {
    say "FAIL $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "no $name given"
    }
    return $::env($name)
}

set view [input CHECK_VIEW]
set early_view [input CHECK_EARLY_VIEW]
set flat_file [input CHECK_FLAT]
set netlist [input CHECK_NETLIST]
set constraints [input CHECK_SDC]
set corner [input CHECK_CORNER]
set work [input CHECK_WORK]
set limit 1.0
foreach file [list $view $early_view $flat_file $netlist $constraints] {
    if {![file exists $file] || [file size $file] == 0} {
        fail "no file $file"
    }
}
file mkdir $work

# Read the flat timing
set file [open $flat_file]
set flat_lines [split [read $file] \n]
close $file
set flat {}
set reference {}
set flat_clock {}
foreach line $flat_lines {
    switch -- [lindex $line 0] {
        arc {
            lassign $line - port kind edge slack
            dict set flat "$port $kind $edge" $slack
        }
        reference {
            dict set reference [lindex $line 2] [lindex $line 3]
        }
        clock {
            dict set flat_clock [lindex $line 1] [lrange $line 3 4]
        }
        slew - sink - # - "" {}
        default {
            fail "unparsed line in $flat_file: $line"
        }
    }
}
if {[dict size $flat] == 0 || ![dict exists $reference min] || ![dict exists $reference max] || [dict size $flat_clock] != 2} {
    fail "$flat_file lacks its arcs, reference arrivals or clock arrivals"
}
say "flat timing: [dict size $flat] port arcs, reference pin at [dict get $reference min] to [dict get $reference max] ps"

# Read the kit's cells for the driver, and the view
source flow/config.tcl
if {$corner eq "TT"} {
    set libs [concat [kit_libs L TT] [kit_libs SL TT]]
} else {
    set libs [dict get $corner_libs [dict get {SS slow FF fast} $corner]]
}
foreach lib $libs {
    read_liberty $lib
}
if {[catch {read_liberty -max $view} message] || [catch {read_liberty -min $early_view} message]} {
    fail "cannot read $view and $early_view: $message"
}
set cells [get_lib_cells -quiet */$design_name]
if {[llength $cells] != 2} {
    fail "$view and $early_view do not hold a cell $design_name each"
}
set cell [lindex $cells 0]
set libraries [lmap cell $cells {get_name [$cell liberty_library]}]

# Write the wrapper from the netlist's port list
set file [open $netlist]
set names {}
set declarations {}
set inside 0
while {[gets $file line] >= 0} {
    if {[regexp "^module $design_name " $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range $name;"
        lappend names $name
    } elseif {$inside && [regexp {^\s*(wire|endmodule)} $line]} {
        break
    }
}
close $file
if {[llength $names] == 0} {
    fail "$netlist has no ports of module $design_name"
}
set wrapper $work/wrapper.v
set file [open $wrapper w]
puts $file "module wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $design_name block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design wrapper

# Move the budgets from the reference pin to the clock edge
# The flat timing counts each port delay from the clock arrival at a register inside the block, which
# the wrapper does not have. That arrival, early or late as the flat timing took it, is added to the
# input delays and taken from the output delays.
set file [open $constraints]
set text [read $file]
close $file
set moved 0
if {[regsub -line {^source /opt/signoff/sdc.tcl$} $text {} text] != 1 ||
    [regsub -line {^set outside \[at_mean_arrival clk\]$} $text {set outside {-clock clk}} text] != 1} {
    fail "$constraints does not set its budgets with at_mean_arrival"
}
foreach {command sign} {set_input_delay + set_output_delay -} {
    foreach side {max min} {
        set offset [dict get $reference $side]
        incr moved [regsub -all "($command \\{\\*\\}\\\$outside -$side )(\[0-9.\]+)" $text \
            "\\1\[expr {\\2 $sign $offset}\]" text]
    }
}
set delays [regexp -all -line {^\s*set_(input|output)_delay} $text]
if {$moved != $delays} {
    fail "moved $moved of the $delays port delays of $constraints"
}
append text "\n# The view carries the derates\n"
foreach library $libraries {
    append text "set_timing_derate -early -cell_delay 1.0 \[get_lib_cells $library/$design_name\]\n"
    append text "set_timing_derate -late -cell_delay 1.0 \[get_lib_cells $library/$design_name\]\n"
}
set wrapper_sdc $work/wrapper.sdc
set file [open $wrapper_sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $wrapper_sdc
set_propagated_clock [all_clocks]
say "wrapper under $constraints with $moved port delays moved to the clock edge"

# Time every port arc of the wrapper
proc arc_slack {port kind edge} {
    lassign [dict get {setup {from max} hold {from min} late {to max} early {to min}} $kind] direction side
    set paths [find_timing_paths -${edge}_$direction [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

set wrapped {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set kinds [expr {[get_property $port direction] eq "input" ? {setup hold} : {late early}}]
    foreach kind $kinds {
        foreach edge {rise fall} {
            set slack [arc_slack $name $kind $edge]
            if {$slack ne ""} {
                dict set wrapped "$name $kind $edge" $slack
            }
        }
    }
}
say "wrapper timing: [dict size $wrapped] port arcs"

# Compare arc by arc
# A positive difference is optimism: the view's slack is larger than the flat timing's.
set failures 0
foreach kind {setup hold late early} {
    set worst_optimism ""
    set worst_pessimism ""
    set count 0
    dict for {key slack} $flat {
        if {[lindex $key 1] ne $kind} {
            continue
        }
        if {![dict exists $wrapped $key]} {
            say "no view arc for the flat arc $key"
            incr failures
            continue
        }
        incr count
        set difference [expr {[dict get $wrapped $key] - $slack}]
        if {$worst_optimism eq "" || $difference > [lindex $worst_optimism 0]} {
            set worst_optimism [list $difference $key]
        }
        if {$worst_pessimism eq "" || $difference < [lindex $worst_pessimism 0]} {
            set worst_pessimism [list $difference $key]
        }
        if {$difference > $limit} {
            say [format "optimistic by %.2f ps: %s (flat slack %.2f, view %.2f)" $difference $key $slack [dict get $wrapped $key]]
            incr failures
        }
    }
    dict for {key slack} $wrapped {
        if {[lindex $key 1] eq $kind && ![dict exists $flat $key]} {
            say "view arc $key has no flat counterpart"
            incr failures
        }
    }
    if {$count == 0} {
        say [format "%-5s %-5s no arcs" $corner $kind]
        continue
    }
    say [format "%-5s %-5s %4d arcs, worst optimism %7.2f ps (%s), worst pessimism %7.2f ps (%s)" $corner $kind $count \
        [lindex $worst_optimism 0] [lrange [lindex $worst_optimism 1] 0 0] [expr {-[lindex $worst_pessimism 0]}] \
        [lrange [lindex $worst_pessimism 1] 0 0]]
}

# Compare the clock tree's reach with the flat timing
# The wrapper's clock arrives at the view's pin through the driver; the view's clock tree path adds the
# block's own insertion delay.
set clock_pin [sta::find_pin block/clk]
set file [open $view]
set tree_type ""
set edge ""
set tree {}
foreach line [split [read $file] \n] {
    if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> side]} {
        set tree_type $side
    } elseif {[regexp {timing_type :} $line]} {
        set tree_type ""
    } elseif {$tree_type ne "" && [regexp {cell_(rise|fall) \(scalar\)} $line -> edge]} {
    } elseif {$tree_type ne "" && $edge ne "" && [regexp {values \("([0-9.eE+-]+)"\)} $line -> value]} {
        dict set tree $edge $tree_type $value
        set edge ""
    }
}
close $file
set falling [expr {[[sta::find_clock clk] time fall] * 1e12}]
foreach edge {rise fall} {
    if {![dict exists $tree $edge min] || ![dict exists $tree $edge max]} {
        fail "$view has no clock tree path values for a $edge of clk"
    }
    set offset [expr {$edge eq "rise" ? 0.0 : $falling}]
    set reach_early [expr {[get_property $clock_pin arrival_min_$edge] - $offset + [dict get $tree $edge min]}]
    set reach_late [expr {[get_property $clock_pin arrival_max_$edge] - $offset + [dict get $tree $edge max]}]
    lassign [dict get $flat_clock $edge] flat_early flat_late
    say [format "%-5s clk %-4s earliest clock pin %.2f ps through the view against %.2f flat, latest %.2f against %.2f" \
        $corner $edge $reach_early $flat_early $reach_late $flat_late]
    if {$reach_early - $flat_early > $limit || $flat_late - $reach_late > $limit} {
        say [format "clock tree path of the view is optimistic by %.2f ps early and %.2f ps late at the %s edge" \
            [expr {$reach_early - $flat_early}] [expr {$flat_late - $reach_late}] $edge]
        incr failures
    }
}

if {$failures} {
    fail "$failures arcs of $view disagree with the flat timing"
}
say "PASS $view agrees with the flat timing within $limit ps of optimism"
