# Disabled chain link
# expect: missing (\d+) missing
# Disable the SI checks of the second flop of chain 0, as a constraint that removes a chain path would.
set handle [open build/flow/reports/scan_chains.txt]
set flop ""
foreach line [split [read $handle] \n] {
    if {[regexp {^0 1 (\S+)$} $line -> flop]} {
        break
    }
}
close $handle
set cell [get_cells -of_objects [sta::find_pin $flop/SI]]
set_disable_timing -from CLK -to SI $cell
puts "case: SI checks of [get_full_name $cell] disabled"
