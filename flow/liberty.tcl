# Clock gate Liberty for test mode

# Return the Liberty list with each sequential library of the kit replaced by a copy in dir
# The kit's ICG cells give the rising CLK to GCLK delay only on an unconditional arc. Beside it stands a
# falling arc with the condition (ENA) + (!ENA * SE), and OpenSTA drops an unconditional arc once a
# conditional arc between the same pins is certain. With test_mode at 1 every gate's SE is 1, so no rising
# edge reaches a gated register and its checks go unclocked. The copy clears that one condition, as the
# sign-off command does in its own copy, and keeps every other line.
proc test_mode_libs {libs dir} {
    file mkdir $dir
    set result {}
    foreach lib $libs {
        if {![string match *_SEQ_* [file tail $lib]]} {
            lappend result $lib
            continue
        }
        set copy $dir/[file tail $lib]
        lappend result $copy
        set file [open $lib]
        set lines [split [read $file] \n]
        close $file

        # Clear the condition of the falling arc on each GCLK pin
        set cells 0
        set cleared 0
        set pin ""
        set group ""
        set index 0
        foreach line $lines {
            if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
                if {[string match ICG* $cell]} {
                    incr cells
                }
                set pin ""
            } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
            } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
            } elseif {$pin eq "GCLK" && $group eq "timing" && [string match ICG* $cell] \
                    && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
                lset lines $index ""
                incr cleared
            }
            incr index
        }
        if {$cells == 0 || $cleared != $cells} {
            error "liberty: $lib has $cells ICG cells and $cleared conditions cleared, one each expected"
        }

        # Write through a temporary name, since sessions side by side write the same copy
        set temporary $copy.[pid]
        set file [open $temporary w]
        puts -nonewline $file [join $lines \n]
        close $file
        file rename -force $temporary $copy
        puts "liberty: $copy with the GCLK condition of $cleared ICG cells cleared"
    }
    return $result
}
