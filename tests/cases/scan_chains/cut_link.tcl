# Cut chain link
# Disconnects the SI pin of the first clocked flop that the database holds, so that the trace of its
# chain stops at the flop before it. The chain report must then not be written.

set cut ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [string match clknet_* [$clock getName]]} {
            set cut $inst
            break
        }
    }
}
if {$cut eq ""} {
    error "case: no clocked flop"
}
[$cut findITerm SI] disconnect
puts "case: SI of [$cut getName] disconnected"
