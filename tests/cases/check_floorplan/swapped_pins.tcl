# Swapped fast answer pins

# Exchange the places of fast_valid and fast_tag[0]
set first [lindex [[$block findBTerm fast_valid] getBPins] 0]
set second [lindex [[$block findBTerm {fast_tag[0]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_rect [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
set first [odb::dbBPin_create [$block findBTerm fast_valid]]
odb::dbBox_create $first {*}$second_rect
$first setPlacementStatus PLACED
set second [odb::dbBPin_create [$block findBTerm {fast_tag[0]}]]
odb::dbBox_create $second {*}$first_rect
$second setPlacementStatus PLACED
