# Own check case planted into a database
source flow/config.tcl
set database $::env(PLANT_DATABASE)
set case $::env(PLANT_CASE)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "plant_case: applying $case to $database"
source $case
write_db $database
puts "plant_case: wrote $database"
