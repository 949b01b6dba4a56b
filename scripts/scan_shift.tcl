# Scan shift simulation

proc fail {message} {
    puts "scan_shift: $message"
    puts "scan_shift: FAIL"
    exit 1
}

# Read the options
set options [dict create \
    -netlist build/flow/6_final.v \
    -report build/flow/reports/scan_chains.txt \
    -case "" \
    -out build/checks/scan_shift]
foreach {key value} $argv {
    if {![dict exists $options $key]} {
        fail "unknown option '$key', expected [join [dict keys $options] {, }]"
    }
    dict set options $key $value
}
set netlist [dict get $options -netlist]
set report [dict get $options -report]
set case [dict get $options -case]
set out [dict get $options -out]
set started [clock seconds]

# Run a tool under a time limit, keeping its output in a log
proc run {seconds log args} {
    set status [catch {exec timeout $seconds {*}$args >& $log} result options]
    if {$status} {
        set code [lindex [dict get $options -errorcode] end]
        if {$code == 124} {
            fail "[lindex $args 0] timed out after $seconds s, see $log"
        }
        fail "[lindex $args 0] failed ($result), see $log"
    }
}

# Check the tools and inputs
foreach tool {timeout yosys iverilog vvp awk} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool not found"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
if {[catch {source flow/config.tcl} message]} {
    fail "cannot read flow/config.tcl: $message"
}
if {$scan_chains != 8} {
    fail "flow/config.tcl stitches $scan_chains chains, the specification has 8"
}
set models [concat [glob -nocomplain models/fakeram*.v] models/ICGx1_ASAP7_75t_L.v]
foreach file [concat [list $netlist $report tests/scan_shift_tb.sv] $models [kit_libs L TT] [kit_libs SL TT]] {
    if {![file exists $file]} {
        fail "$file not found"
    }
}
if {$case ne "" && ![file exists $case]} {
    fail "$case not found"
}
file mkdir $out
puts "scan_shift: netlist $netlist, chains from $report"

# Read the chain order
set handle [open $report]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set header [lindex $lines 0]
if {![string match "#*" $header]} {
    fail "$report has no header line"
}

# Every SDFH stage has only QN, so a chain inverts once for each flop it holds.
if {![string match "*QN = !SI*" $header]} {
    fail "$report states no inversion convention that this check knows: $header"
}
set lengths {}
set chain_flops {}
foreach line [lrange $lines 1 end] {
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        fail "cannot parse '$line' in $report"
    }
    if {$chain >= $scan_chains} {
        fail "$report names chain $chain, but the flow has $scan_chains"
    }
    if {$position != [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]} {
        fail "$report lists chain $chain out of order at position $position"
    }
    dict incr lengths $chain
    dict set chain_flops [string map {\\ {}} $name] $chain
}
if {[dict size $lengths] != $scan_chains} {
    fail "$report lists [dict size $lengths] chains, the flow stitches $scan_chains"
}

# Read the pins of every scan flop and the nets of the tie cells
set handle [open $netlist]
set text [read $handle]
close $handle
set flop_count 0
set gate_masters {}
foreach {line master name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s+\(} $text] {
    if {[string match SDFH* $master]} {
        incr flop_count
    } elseif {[string match ICG* $master]} {
        dict set gate_masters $master 1
    }
}
if {$flop_count == 0} {
    fail "$netlist holds no scan flop"
}
set tie_nets {}
set flop_pins {}
foreach {statement master name connections} [regexp -all -inline \
        {\n\s*((?:SDFH|TIELO|TIEHI)\w*)\s+\\?(\S+)\s+\(([^;]*)\);} $text] {
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
        dict set pins $pin [string trimleft [string trim $net] \\]
    }
    if {[string match SDFH* $master]} {
        dict set flop_pins $name $pins
    } else {
        foreach net [dict values $pins] {
            dict set tie_nets $net 1
        }
    }
}
if {[dict size $flop_pins] != $flop_count} {
    fail "read the pins of [dict size $flop_pins] of $flop_count scan flops in $netlist"
}

# Match the report against every flop that is not a free spare
# A free spare has every input on a tie net and no net on QN, so it belongs on no chain.
set flops 0
set free_flops 0
set unlisted {}
set listed_free {}
dict for {name pins} $flop_pins {
    set free [expr {![dict exists $pins QN] || [dict get $pins QN] eq ""}]
    foreach pin {CLK D SE SI} {
        if {![dict exists $pins $pin] || ![dict exists $tie_nets [dict get $pins $pin]]} {
            set free 0
        }
    }
    if {$free} {
        incr free_flops
        if {[dict exists $chain_flops $name]} {
            lappend listed_free $name
        }
        continue
    }
    incr flops
    if {![dict exists $chain_flops $name]} {
        set clock [expr {[dict exists $pins CLK] && [dict get $pins CLK] ne "" ? "on [dict get $pins CLK]" : "open"}]
        lappend unlisted "$name (CLK $clock)"
    }
}
foreach flop [lrange $unlisted 0 4] {
    puts "scan_shift: flop $flop is not a free spare and is on no chain"
}
foreach flop [lrange $listed_free 0 4] {
    puts "scan_shift: free spare flop $flop is listed on a chain"
}
if {[llength $unlisted] || [llength $listed_free] || $flops != [dict size $chain_flops]} {
    fail "$report does not match $netlist: $flops chain flops in the netlist, [dict size $chain_flops] in the report, [llength $unlisted] of them on no chain, [llength $listed_free] free spares listed"
}
puts "scan_shift: $flops chain flops in $scan_chains chains of [join [dict values $lengths] {, }], $free_flops free spare flops left out"

# Write the cell models from the kit's Liberty, which leaves the clock gates out
set script [open $out/cells.ys w]
foreach lib [concat [kit_libs L TT] [kit_libs SL TT]] {
    puts $script "read_liberty -ignore_miss_func $lib"
}
puts $script "write_verilog -noattr $out/cells.v"
close $script
puts "scan_shift: writing cell models from the kit's Liberty"
run 120 $out/cells.log yosys -q -s $out/cells.ys

# Map other clock gate sizes and flavours onto the project's gate model
set mapping [open $out/gates.v w]
foreach master [dict keys $gate_masters] {
    if {$master eq "ICGx1_ASAP7_75t_L"} {
        continue
    }
    puts $mapping "module $master (output GCLK, input ENA, input SE, input CLK);"
    puts $mapping "  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
    puts $mapping "endmodule"
}
close $mapping

# Apply a bad input to a copy of the netlist
set design $netlist
if {$case ne ""} {
    set design $out/[file tail $netlist]
    puts "scan_shift: applying $case to a copy in $design"
    run 60 $design awk -f $case $netlist
    if {[file size $design] == 0} {
        fail "$case wrote an empty netlist"
    }
}

# Compile
set plusargs {}
dict for {chain length} $lengths {
    lappend plusargs +length$chain=$length +invert$chain=[expr {$length % 2}]
}
puts "scan_shift: compiling with Icarus"
run 120 $out/compile.log iverilog -g2012 -s scan_shift_tb -o $out/scan_shift.vvp \
    tests/scan_shift_tb.sv $design $out/cells.v $out/gates.v {*}$models

# Shift
puts "scan_shift: simulating"
run 300 $out/simulation.log vvp -n $out/scan_shift.vvp {*}$plusargs
set handle [open $out/simulation.log]
set log [read $handle]
close $handle
puts -nonewline $log

# Judge every chain from the log
set compared 0
set wrong 0
set seen 0
foreach {line chain length bits errors unknown} [regexp -all -inline -line \
        {^scan_shift: chain (\d+) length (\d+) invert \d+, (\d+) bits compared, (\d+) wrong, (\d+) unknown$} $log] {
    incr seen
    incr compared $bits
    incr wrong $errors
    if {$length != [dict get $lengths $chain] || $bits <= 0} {
        fail "chain $chain was shifted as $length flops over $bits bits"
    }
}
if {$seen != $scan_chains} {
    fail "the simulation reported $seen of $scan_chains chains"
}
set elapsed [expr {[clock seconds] - $started}]
if {$wrong == 0 && [regexp -line {^SCAN SHIFT PASS$} $log]} {
    puts "scan_shift: PASS $seen chains, $compared bits back at scan_out, 0 wrong ($elapsed s)"
    exit 0
}
puts "scan_shift: FAIL $seen chains, $compared bits back at scan_out, $wrong wrong ($elapsed s)"
exit 1
