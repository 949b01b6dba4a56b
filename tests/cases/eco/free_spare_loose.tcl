# Free spare left without dont_touch
# expect: loose used, [0-9]+ unplaced, ([0-9]+) without dont_touch
# Clears dont_touch on spare_10_nand2_1, the free NAND2 beside the used cells of cluster 10, as an ECO
# that released the whole cluster for its edits and held only the cells that it used would.

set inst [$block findInst spare_10_nand2_1]
if {$inst eq "NULL"} {
    error "case: no spare_10_nand2_1"
}
$inst setDoNotTouch 0
puts "case: dont_touch cleared on [$inst getName]"
