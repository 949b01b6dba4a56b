# Mannheim-BPU fill and views
source flow/load.tcl
read_stage 5_route_mend

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Close the short M7 gaps between grid stacks of one net
# Two stacks on one M7 track can end 14 to 30 nm apart, under the deck's 40 nm (M7.S.2). The gap is
# filled at the stacks' width, where no routed wire can pass.
set m7 [$tech findLayer M7]
set closed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7} {
                dict lappend columns [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
            }
        }
    }
    set swire [lindex [$net getSWires] 0]
    dict for {span pieces} $columns {
        lassign $span xmin xmax
        set pieces [lsort -integer -index 0 $pieces]
        set top [lindex $pieces 0 1]
        foreach piece [lrange $pieces 1 end] {
            lassign $piece low high
            if {$low > $top && $low - $top < 40} {
                odb::dbSBox_create $swire $m7 $xmin $top $xmax $low STRIPE
                incr closed
            }
            set top [expr {max($top, $high)}]
        }
    }
}
puts "finish: closed $closed M7 gaps between grid stacks"

# Fill the empty sites
# Decaps go in before routing (flow/decap_cells.tcl) or not at all, because placed here their shapes broke
# spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# Write the database, DEF and netlist
save_stage 6_final
write_def $results_dir/6_final.def
set physical_cells {TAPCELL* FILLER*}
if {$decap_cells} {
    lappend physical_cells DECAP*
}
write_verilog -remove_cells $physical_cells $results_dir/6_final.v
puts "finish: wrote $results_dir/6_final.def and $results_dir/6_final.v"
