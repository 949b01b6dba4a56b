# Spare cell list and coverage

proc fail {message} {
    puts "spare_list: $message"
    puts "spare_list: FAIL"
    exit 1
}

# Read the database
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
set list_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/spare_list.txt"}]
set mode [expr {[info exists ::env(CHECK_SPARE_MODE)] && $::env(CHECK_SPARE_MODE) ne "" ? $::env(CHECK_SPARE_MODE) : "release"}]
if {$mode ni {release eco}} {
    fail "CHECK_SPARE_MODE must be release or eco, not '$mode'"
}
if {$database eq "" || ![file exists $database]} {
    fail "no database '$database' (set CHECK_DATABASE)"
}
puts "spare_list: reading $database[expr {$mode eq "eco" ? " as an ECO database" : ""}]"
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
set untied {}
set half_connected {}
set used_spares {}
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
    if {![$inst isDoNotTouch] && $mode eq "release"} {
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
        if {![$inst isDoNotTouch] && $mode eq "eco"} {
            lappend loose $name
        }
        continue
    }
    incr spare_count
    set free 1
    set pins {}
    set floating 0
    set driving 0
    set tie_nets {}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set free 0
                set driving 1
            }
            continue
        }
        if {$net eq "NULL"} {
            set floating 1
        } else {
            dict set tie_nets [$net getName] $net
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

    # Hold a free spare and its tie net, and take down how a used one is wired
    if {$mode ne "eco"} {
        continue
    }
    if {$free} {
        if {![$inst isDoNotTouch]} {
            lappend loose $name
        }
        foreach net [dict values $tie_nets] {
            if {![$net isDoNotTouch]} {
                lappend untied "$name on [$net getName]"
            }
        }
    } else {
        lappend used_spares [list $name [$master getName] [$box xMin] [$box yMin] $pins]
        if {$floating || !$driving} {
            lappend half_connected $name
        }
    }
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
set holders {}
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
    foreach family [dict keys $found] {
        dict lappend holders $family [list $cx $cy $cluster]
    }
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

# Return the farthest logic cell from its nearest centre, with its distance in um and that centre's cluster
proc farthest {cells centres} {
    set worst -1.0
    set worst_cell ""
    set nearest_cluster ""
    foreach cell $cells {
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
    return [list [expr {$worst / $::dbu}] $worst_cell $nearest_cluster]
}

# List the used spares of an ECO database and measure what each kind still covers
# The 30 um rule is not judged here, because every used spare leaves a hole in its kind's coverage.
if {$mode eq "eco"} {
    puts $handle ""
    puts $handle "# used spares: name master x_um y_um pins"
    foreach spare $used_spares {
        lassign $spare name master x y pins
        puts $handle [format "%s %s %s %s %s" $name $master [um $x] [um $y] [join $pins " "]]
        puts [format "spare_list: used %s %s at (%s, %s) %s" $name $master [um $x] [um $y] [join $pins " "]]
    }
    puts $handle ""
    puts $handle "# coverage by kind: family clusters_with_a_free_cell farthest_um logic_cell cluster"
    set worst_family ""
    set worst_coverage -1.0
    foreach family [dict keys $kinds] {
        set centres [expr {[dict exists $holders $family] ? [dict get $holders $family] : {}}]
        if {[llength $centres] == 0} {
            puts $handle "$family 0 none - -"
            puts "spare_list: coverage $family: no cluster holds a free one"
            set worst_family $family
            set worst_coverage Inf
            continue
        }
        lassign [farthest $logic $centres] distance cell cluster
        puts $handle [format "%s %d %.1f %s %s" $family [llength $centres] $distance $cell $cluster]
        puts [format "spare_list: coverage %s: %d clusters with a free one, farthest logic cell %s %.1f um from cluster %s" \
            $family [llength $centres] $cell $distance $cluster]
        if {$distance > $worst_coverage} {
            set worst_family $family
            set worst_coverage $distance
        }
    }
    set figures [format "%d spare cells and %d tie cells in %d clusters, %d used, %d unplaced, %d without dont_touch, %d on a tie net without dont_touch, %d half connected, %d with an open supply pin, widest coverage %s" \
        $spare_count $tie_count [dict size $clusters] [llength $used_spares] [llength $unplaced] [llength $loose] \
        [llength $untied] [llength $half_connected] [llength $unpowered] \
        [expr {$worst_coverage == Inf ? "none left of $worst_family" : [format "%.1f um of %s" $worst_coverage $worst_family]}]]
    puts $handle ""
    puts $handle "# $figures"
    close $handle
    puts "spare_list: wrote $list_file"

    # Judge the free spares and the wiring of the used ones
    foreach {names label} [list $unplaced "spares unplaced" $loose "free spares or tie cells without dont_touch" \
            $untied "free spares on a tie net without dont_touch" $half_connected "used spares with an open input or no output net" \
            $unpowered "spares with an open supply pin"] {
        if {[llength $names]} {
            puts "spare_list: [llength $names] $label, such as [lindex $names 0]"
        }
    }
    if {[llength $unplaced] + [llength $loose] + [llength $untied] + [llength $half_connected] + [llength $unpowered] == 0} {
        puts "spare_list: PASS $figures"
        exit 0
    }
    puts "spare_list: FAIL $figures"
    exit 1
}

# Measure the coverage from every logic cell to the nearest complete cluster
lassign [farthest $logic $centres] worst worst_cell nearest_cluster
if {[llength $centres] == 0} {
    set worst Inf
}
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

# Allow no used spare before an ECO, where one can only be a cell that the flow took by mistake
if {$used} {
    puts "spare_list: $used spares used, which only an ECO database may hold (CHECK_SPARE_MODE=eco)"
}
if {[llength $unplaced] == 0 && [llength $loose] == 0 && [llength $unpowered] == 0 && $used == 0 && $worst <= $reach} {
    puts "spare_list: PASS $figures"
    exit 0
}
puts "spare_list: FAIL $figures"
exit 1
