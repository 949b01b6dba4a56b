# Scan flop replacement
# scan_replace crashes on ASAP7, so each DFFHQNx* is swapped by hand for the SDFHx* of the same size and flavour.
# Both keep IQN = !D in functional mode, so QN needs no new inverter. Scan data also arrives inverted at QN,
# so every chain inverts once per flop.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "scan: no net $scan_enable_port"
}

# Collect the plain flops
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size flavour]} {
            error "scan: [$inst getName] is a $master, which has no scan twin"
        }
        lappend plain [list $inst SDFHx${size}_ASAP7_75t_$flavour]
    }
}

# Swap each one, keeping its name and nets
foreach entry $plain {
    lassign $entry inst scan_master_name
    set scan_master [$db findMaster $scan_master_name]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
}
puts "scan: replaced [llength $plain] flops with $scan_master_name and its sizes"
