# Timing repair that leans on SLVT
# expect: share SLVT ([0-9.]+)%
# Swaps LVT cells for their SLVT twins until 30% of the standard cells are SLVT, as an
# unrestrained repair could. The share then exceeds 25% and the check must fail.

set db [ord::get_db]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
        lappend cells $inst
    }
}
set goal [expr {int(0.3 * [llength $cells])}]
set swapped 0
foreach inst $cells {
    if {$swapped >= $goal} {
        break
    }
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr swapped
        }
    }
}
puts "case: swapped $swapped of [llength $cells] cells to SLVT"
