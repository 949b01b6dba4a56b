# Core sized before the netlist grew
# expect: utilization utilization ([0-9.]+)%
# Adds 1,000 scan flops that the core was not sized for, as a netlist grown after the floorplan
# would. The starting utilization then rises by more than a point and the check must fail.

set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
for {set index 0} {$index < 1000} {incr index} {
    odb::dbInst_create $block $master "extra_flop_$index"
}
puts "case: added 1000 [$master getName] cells"
