# Spare flops taken into the clock tree
# expect: incomplete clusters, ([0-9]+) incomplete clusters
# Moves every spare flop's clock pin from its tie cell to the clock net, as a tree builder that took
# them for sinks would. No cluster then keeps a free flop, and the check must fail. The database refuses
# to rewire a dont_touch cell or net (ODB-0370, ODB-0372), so both are released for the move and held again.

set clock_net [[$block findBTerm clk] getNet]
set moved 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm CLK]
        set tie_net [$pin getNet]
        $inst setDoNotTouch 0
        $tie_net setDoNotTouch 0
        $pin disconnect
        $pin connect $clock_net
        $tie_net setDoNotTouch 1
        $inst setDoNotTouch 1
        incr moved
    }
}
puts "case: clocked $moved spare flops from [$clock_net getName]"
