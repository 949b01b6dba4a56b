# SLVT share of the standard cells

proc fail {message} {
    puts "slvt_share: $message"
    puts "slvt_share: FAIL"
    exit 1
}

# Read the database
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
if {$database eq "" || ![file exists $database]} {
    fail "no database '$database' (set CHECK_DATABASE)"
}
puts "slvt_share: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set tech [ord::get_db_tech]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    if {![file exists $::env(CHECK_CASE)]} {
        fail "no case file $::env(CHECK_CASE)"
    }
    puts "slvt_share: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Count the standard cells by threshold flavour
# Macros, well taps, end caps, decaps, fill and the spare cells with their tie cells are left out, since
# they carry no logic of the design and no flavour choice.
set flavours [dict create L 0 SL 0 R 0]
set left_out [dict create macros 0 taps 0 fill 0 decaps 0 spares 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr left_out macros
        continue
    }
    if {[regexp {^spare_\d+_} [$inst getName]]} {
        dict incr left_out spares
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr left_out taps
        continue
    }
    if {[string match DECAP* [$master getName]]} {
        dict incr left_out decaps
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        dict incr left_out fill
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        fail "cannot tell the flavour of [$inst getName] ([$master getName])"
    }
    dict incr flavours $flavour
}
set counted [tcl::mathop::+ {*}[dict values $flavours]]
if {$counted == 0} {
    fail "$database holds no standard cell"
}
puts "slvt_share: [dict get $flavours L] LVT, [dict get $flavours SL] SLVT, [dict get $flavours R] RVT of $counted standard cells"
puts "slvt_share: left out [dict get $left_out macros] macros, [dict get $left_out taps] taps and end caps,\
    [dict get $left_out decaps] decaps, [dict get $left_out fill] fill cells, [dict get $left_out spares] spare and spare tie cells"

# Judge against the specification's 25%
set share [expr {100.0 * [dict get $flavours SL] / $counted}]
set figures [format "SLVT %.2f%% of %d standard cells (%d), limit 25%%" $share $counted [dict get $flavours SL]]
if {$share <= 25.0} {
    puts "slvt_share: PASS $figures"
    exit 0
}
puts "slvt_share: FAIL $figures"
exit 1
