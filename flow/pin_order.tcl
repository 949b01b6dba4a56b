# Pin order reader

# Return {group {pin ...} ...} from the pin order file, each bus expanded LSB first
proc read_pin_order {file} {
    set groups {}
    set handle [open $file]
    set group ""
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^group\s+(\S+)$} $line -> name]} {
            set group $name
            dict set groups $group {}
        } elseif {$group eq ""} {
            error "pin order: $file: '$line' comes before any group"
        } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus msb lsb]} {
            for {set bit $lsb} {$bit <= $msb} {incr bit} {
                dict lappend groups $group "$bus\[$bit\]"
            }
        } elseif {[regexp {^\w+$} $line]} {
            dict lappend groups $group $line
        } else {
            error "pin order: $file: cannot read '$line'"
        }
    }
    close $handle
    return $groups
}
