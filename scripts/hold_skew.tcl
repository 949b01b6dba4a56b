# Hold misses against clock skew
# Reads the tree before its repair and counts the endpoints that miss hold by the flow's margin, and
# how many of them a smaller skew would have cleared. Each path's skew is its capture clock arrival less
# its launch clock arrival.

source flow/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_1_tree"}]
read_stage $stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement

# Collect the paths that miss hold at the fast corner with the flow's 10 ps margin
set margin 10.0
set ends [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
puts "hold_skew: [llength $ends] endpoints under $margin ps of hold slack on $stage"
if {[llength $ends] == 0} {
    puts "hold_skew: FAIL no path read"
    exit 1
}

# Take each register-to-register path's skew, in ps
# The timer's path objects give times in seconds. Paths from ports have no launch clock and are left out.
set skews {}
set from_ports 0
set at_macros 0
foreach end $ends {
    set inst [[$end pin] instance]
    if {$inst ne "NULL" && [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        incr at_macros
    }
    set start [[$end path] start_path]
    if {[get_property [$start pin] is_port]} {
        incr from_ports
        continue
    }
    set slack [expr {[$end slack] * 1e12}]
    set skew [expr {([[$end target_clk_path] arrival] - [$start arrival]) * 1e12}]
    lappend skews [list $slack $skew]
}
puts "hold_skew: $from_ports of them start at a port, $at_macros end at a macro pin"

# Scale each path's positive skew and count the endpoints that would then meet the margin
set total [llength $skews]
set positive [llength [lsearch -all -index 1 -regexp $skews {^[0-9]}]]
foreach scale {1.0 0.75 0.5 0.25 0.0} {
    set missing 0
    foreach entry $skews {
        lassign $entry slack skew
        if {$slack + max(0.0, $skew) * (1.0 - $scale) < $margin} {
            incr missing
        }
    }
    puts [format "hold_skew: skew x %.2f leaves %4d of %d endpoints under the margin" $scale $missing $total]
}
set sorted [lsort -real -index 1 $skews]
puts [format "hold_skew: path skew from %.1f to %.1f ps, median %.1f ps, %d paths with the capture clock later" \
    [lindex $sorted 0 1] [lindex $sorted end 1] [lindex $sorted [expr {$total / 2}] 1] $positive]
