# Supply shape on a reserved track

# Lay a short VDD strap along the first reserved M6 track
lassign [reserved_pattern M6] origin count step
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set layer [$tech findLayer M6]
odb::dbSBox_create $swire $layer 20000 [expr {$origin + 40 * $step - 16}] 21000 [expr {$origin + 40 * $step + 16}] STRIPE
