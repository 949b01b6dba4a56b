# Clock port renamed
# expect: clk of group clock is not a signal pin of the block
# Renames the clk port of the database in memory, as a netlist edit that missed the pin order file
# would. The figures must stop at the pin table instead of timing a clock that no port carries.

set port [$block findBTerm clk]
if {$port eq "NULL"} {
    error "case: no clk port to rename"
}
$port rename core_clk
puts "case: renamed clk to core_clk"
