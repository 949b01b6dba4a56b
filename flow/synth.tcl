# Mannheim-BPU synthesis
yosys -import
source flow/config.tcl
package require json
file mkdir $results_dir $reports_dir

# Read the source list
set handle [open $design_json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
puts "synth: $top from [llength [dict get $design files]] files of $design_json"

# Read cell and macro views as black boxes
foreach lib [concat $synth_libs $macro_libs] {
    read_liberty -lib $lib
}

# Read the RTL
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# Keep the unit modules and flatten the rest
# read_slang gives each instance its own module, named after the module and the instance path.
foreach module $keep_modules {
    select -assert-min 1 $module\$*
    setattr -mod -set keep_hierarchy 1 $module\$*
}
synth -top $top -flatten -noabc -run begin:check
opt -purge

# Name each register after the signal that it holds
splitnets
yosys rename -wire {t:$_*FF*}

# Map flops, then logic
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt
set lib_args {}
foreach lib $synth_libs {
    lappend lib_args -liberty $lib
}
abc {*}$lib_args {*}$dont_use_args -D $synth_period_ps
setundef -zero
splitnets
opt_clean -purge

# Tie constants and buffer pass-through wires
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Report cells by module
check -mapped -assert
tee -o $reports_dir/synth_stat.txt stat -top $top {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1] -liberty [lindex $macro_libs 2]
write_verilog -noattr -noexpr -nohex -nodec $results_dir/1_synth.v
puts "synth: wrote $results_dir/1_synth.v"
