# Spare cell list and coverage

proc fail {message} {
    puts "spare_list: $message"
    puts "spare_list: FAIL"
    exit 1
}

# Read the database
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
set list_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/spare_list.txt"}]
if {$database eq "" || ![file exists $database]} {
    fail "no database '$database' (set CHECK_DATABASE)"
}
puts "spare_list: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    if {![file exists $::env(CHECK_CASE)]} {
        fail "no case file $::env(CHECK_CASE)"
    }
    puts "spare_list: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

# Count a cluster only while it keeps one free cell of each kind, by master family
# The and-or-invert may be replaced by a mux, and inverters and buffers come in two strengths each.
set kinds {
    nand2 {^NAND2x}
    nor2 {^NOR2x}
    aoi {^(AOI2|MUX2)}
    inv_weak {^INVx[12]_}
    inv_strong {^INVx([3-9]|1[0-9])_}
    buf_weak {^BUFx[23]_}
    buf_strong {^BUFx([4-9]|1[0-9])f?_}
    flop {^SDFH}
}
set reach 30.0

# Sort the spares into clusters by name, and find the logic cells
# A spare is free while every input sits on a net driven by a tie cell and no output has a net.
set clusters [dict create]
set logic {}
set unplaced {}
set loose {}
set unpowered {}
set spare_count 0
set tie_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_(\w+)$} $name -> cluster kind]} {
        if {![$master isBlock] && [$master getType] eq "CORE"} {
            set box [$inst getBBox]
            lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
        }
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced $name
        continue
    }
    if {![$inst isDoNotTouch]} {
        lappend loose $name
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered $name
            break
        }
    }
    if {[string match CORE_TIE* [$master getType]]} {
        incr tie_count
        continue
    }
    incr spare_count
    set free 1
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set free 0
            }
            continue
        }
        set tied 0
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match CORE_TIE* [[[$driver getInst] getMaster] getType]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            set free 0
        }
    }
    set box [$inst getBBox]
    dict lappend clusters $cluster [list $kind [$master getName] [$box xMin] [$box yMin] $free]
}
if {$spare_count == 0} {
    fail "$database holds no spare cell (spare_<cluster>_<kind>)"
}
if {[llength $logic] == 0} {
    fail "$database holds no logic cell"
}

# List the spares and judge each cluster
file mkdir [file dirname $list_file]
set handle [open $list_file w]
puts $handle "# spare cells of $database"
puts $handle "# cluster kind master x_um y_um state"
set centres {}
set incomplete {}
set used 0
set spread 0.0
dict for {cluster members} [lsort -stride 2 -dictionary $clusters] {
    set sum_x 0
    set sum_y 0
    set found [dict create]
    foreach member $members {
        lassign $member kind master x y free
        puts $handle [format "%s %-8s %-22s %8s %8s %s" $cluster $kind $master [um $x] [um $y] [expr {$free ? "free" : "used"}]]
        incr sum_x $x
        incr sum_y $y
        if {!$free} {
            incr used
            continue
        }
        dict for {family pattern} $kinds {
            if {[regexp $pattern $master]} {
                dict set found $family 1
            }
        }
    }
    set cx [expr {$sum_x / [llength $members]}]
    set cy [expr {$sum_y / [llength $members]}]
    foreach member $members {
        lassign $member kind master x y
        set spread [expr {max($spread, hypot($x - $cx, $y - $cy) / $dbu)}]
    }
    set missing {}
    foreach family [dict keys $kinds] {
        if {![dict exists $found $family]} {
            lappend missing $family
        }
    }
    if {[llength $missing]} {
        lappend incomplete "$cluster lacks [join $missing {, }]"
    } else {
        lappend centres [list $cx $cy $cluster]
    }
}
foreach line $incomplete {
    puts "spare_list: cluster $line"
}

# Measure the coverage from every logic cell to the nearest complete cluster
set worst -1.0
set worst_cell ""
set nearest_cluster ""
foreach cell $logic {
    lassign $cell x y name
    set nearest 1e12
    set by ""
    foreach centre $centres {
        lassign $centre cx cy cluster
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set by $cluster
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell $name
        set nearest_cluster $by
    }
}
set worst [expr {[llength $centres] ? $worst / $dbu : Inf}]
set figures [format "%d spare cells and %d tie cells in %d clusters, %d incomplete clusters, %d used, worst distance %s (limit %.0f um)" \
    $spare_count $tie_count [dict size $clusters] [llength $incomplete] $used \
    [expr {[llength $centres] ? [format "%.1f um" $worst] : "unbounded, no complete cluster"}] $reach]
puts $handle ""
puts $handle "# $figures"
if {[llength $centres]} {
    puts $handle [format "# farthest logic cell %s, %.1f um from cluster %s; cells at most %.1f um from their cluster's centre" \
        $worst_cell $worst $nearest_cluster $spread]
}
close $handle
puts "spare_list: wrote $list_file"
if {[llength $centres]} {
    puts [format "spare_list: farthest logic cell %s, %.1f um from cluster %s" $worst_cell $worst $nearest_cluster]
    puts [format "spare_list: cells at most %.1f um from their cluster's centre" $spread]
}

# Give the verdict
if {[llength $unplaced]} {
    puts "spare_list: [llength $unplaced] spares unplaced, such as [lindex $unplaced 0]"
}
if {[llength $loose]} {
    puts "spare_list: [llength $loose] spares without dont_touch, such as [lindex $loose 0]"
}
if {[llength $unpowered]} {
    puts "spare_list: [llength $unpowered] spares with an open supply pin, such as [lindex $unpowered 0]"
}
if {[llength $unplaced] == 0 && [llength $loose] == 0 && [llength $unpowered] == 0 && $worst <= $reach} {
    puts "spare_list: PASS $figures"
    exit 0
}
puts "spare_list: FAIL $figures"
exit 1
