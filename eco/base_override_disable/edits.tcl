# Base override disable on the release 1.1 netlist
# Sourced by flow/eco_metal.tcl, which supplies use_spare, connect_pin, new_net and the lookups.

# Spare cells by function
# The and-or-inverts, the flop and the inverter come one to a cluster, so each one taken leaves a gap in the
# spare coverage. The first mux stage taps the queue head, whose nets already drive 14 and 19 loads, and the
# clusters far enough off to keep the coverage within 30 um put those taps out of timing. It therefore takes
# cluster 02 beside the queue, and the other and-or-inverts come from clusters whose loss costs no more than
# 02's. The register sits at cluster 16, near a leaf buffer of the register tree, which the clusters nearer
# the queue lack. The two-input gates come two to a cluster and are taken one from each.
set spare_cells {
    head_low        spare_02_aoi22
    head_high       spare_10_aoi22
    head_select     spare_08_aoi22
    next_select     spare_15_aoi22
    next_invert     spare_16_inv1
    next_reset      spare_16_nor2_0
    register        spare_16_flop
    no_low_hit      spare_09_nor2_0
    no_high_hit     spare_11_nor2_0
    any_hit         spare_10_nand2_0
    base_answer     spare_10_nor2_0
    allowed         spare_03_nor2_0
}
foreach {function name} $spare_cells {
    set spare($function) [use_spare $name]
}

# Index the registers by their RTL names
# The netlist names a register after its signal, with escaped brackets and a suffix of the mapped flop.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] -> base]} {
        dict set registers [string map {\\ {}} $base] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $::registers $name]
}

# Return the root of a net through buffers, and the copy of a net nearest a cell
proc buffer_root {net} {
    while 1 {
        set driver [[net_driver $net] getInst]
        if {![regexp {^BUF} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [pin_net $driver A]
    }
}

proc nearest_copy {net inst} {
    lassign [centre $inst] x y
    set best $net
    set best_distance Inf
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lassign [centre [[net_driver $net] getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$load getMaster] getName]]} {
                lappend pending [pin_net $load Y]
            }
        }
    }
    return $best
}

# Find the queue head in both polarities and bit 2 of each entry's address
foreach bit {0 1} {
    set flop [register u_update/queue_head\[$bit\]]
    set head_n($bit) [pin_net $flop QN]
    set head($bit) [eco_net u_update/queue_head\\\[$bit\\\]]
    set driver [[net_driver $head($bit)] getInst]
    if {![regexp {^INV} [[$driver getMaster] getName]] || [pin_net $driver A] ne $head_n($bit)} {
        error "eco: u_update/queue_head\[$bit\] is not the inverse of its register"
    }
}
foreach entry {0 1 2 3} {
    set address_n($entry) [pin_net [register u_update/entry\[$entry\].address\[2\]] QN]
}

# Find the config decision in both polarities at the override enable register
# Its next state is an AO21 whose A1 is the decision, driven by an AND2, and a NAND2 of the same inputs gives
# the inverse.
set enable_flop [register u_update/override_enable]
set next_cell [[net_driver [pin_net $enable_flop D]] getInst]
if {![regexp {^AO21} [[$next_cell getMaster] getName]]} {
    error "eco: the override enable register's next state is not an AO21"
}
set decide [pin_net $next_cell A1]
set decide_cell [[net_driver $decide] getInst]
if {![regexp {^AND2} [[$decide_cell getMaster] getName]]} {
    error "eco: the config decision is not driven by an AND2"
}
set decide_inputs [lsort [list [pin_net $decide_cell A] [pin_net $decide_cell B]]]
set decide_n ""
foreach iterm [[pin_net $decide_cell A] getITerms] {
    set cell [$iterm getInst]
    if {[regexp {^NAND2} [[$cell getMaster] getName]] && [lsort [list [pin_net $cell A] [pin_net $cell B]]] eq $decide_inputs} {
        set decide_n [pin_net $cell Y]
    }
}
if {$decide_n eq ""} {
    error "eco: no inverse of the config decision"
}
set enable_n [pin_net $enable_flop QN]

# Find the ORs of hits that the provider select already forms
proc hit_or {first second} {
    set wanted [lsort [list result_hit\\\[$first\\\] result_hit\\\[$second\\\]]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^OR2} [[$inst getMaster] getName]]} {
            set roots [lsort [list [[buffer_root [pin_net $inst A]] getName] [[buffer_root [pin_net $inst B]] getName]]]
            if {$roots eq $wanted} {
                return [pin_net $inst Y]
            }
        }
    }
    error "eco: no OR2 of result_hit\[$first\] and result_hit\[$second\]"
}
set hit_0 [eco_net result_hit\\\[0\\\]]
set hit_12 [hit_or 1 2]
set hit_34 [hit_or 3 4]
set hit_56 [hit_or 5 6]

# Mux bit 2 of the head entry's address, from the inverted register outputs
set head_address_01 [new_net eco_head_address_01]
set head_address_23 [new_net eco_head_address_23]
set head_address_n [new_net eco_head_address_n]
foreach {function low high net} [list head_low 0 1 $head_address_01 head_high 2 3 $head_address_23] {
    connect_pin $spare($function) A1 $head_n(0)
    connect_pin $spare($function) A2 $address_n($low)
    connect_pin $spare($function) B1 $head(0)
    connect_pin $spare($function) B2 $address_n($high)
    connect_pin $spare($function) Y $net
}
connect_pin $spare(head_select) A1 $head_n(1)
connect_pin $spare(head_select) A2 $head_address_01
connect_pin $spare(head_select) B1 $head(1)
connect_pin $spare(head_select) B2 $head_address_23
connect_pin $spare(head_select) Y $head_address_n

# Load the bit on a config decision and clear it on the logic reset
set disable_n [new_net base_override_disable_n]
set next_mux [new_net eco_disable_next_mux]
set next_mux_n [new_net eco_disable_next_mux_n]
set next_state [new_net eco_disable_next]
connect_pin $spare(next_select) A1 $decide
connect_pin $spare(next_select) A2 $head_address_n
connect_pin $spare(next_select) B1 $decide_n
connect_pin $spare(next_select) B2 $disable_n
connect_pin $spare(next_select) Y $next_mux
connect_pin $spare(next_invert) A $next_mux
connect_pin $spare(next_invert) Y $next_mux_n
connect_pin $spare(next_reset) A [nearest_copy [eco_net logic_reset] $spare(next_reset)]
connect_pin $spare(next_reset) B $next_mux_n
connect_pin $spare(next_reset) Y $next_state

# Hang the register on the nearest leaf of the ungated register tree
lassign [centre $spare(register)] x y
set leaf ""
set leaf_distance Inf
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_clk_regs$} [$net getName]]} {
        lassign [centre [[net_driver $net] getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
}
if {$leaf eq ""} {
    error "eco: no leaf net of the register tree"
}
connect_pin $spare(register) CLK $leaf
connect_pin $spare(register) D $next_state
connect_pin $spare(register) QN $disable_n
puts [format "eco: register clocked by %s, its buffer %.1f um away" [$leaf getName] [expr {$leaf_distance / double($dbu)}]]

# Insert the register in the chain of the nearest chain flop, after that flop
# A chain link runs from a flop's QN through any hold buffers to the next flop's SI. The new register takes
# the link's end net on SI, and the next flop's SI takes the register's QN.
set previous ""
set previous_distance Inf
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![regexp {^spare_} [$inst getName]]} {
        lassign [centre $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $previous_distance} {
            set previous $inst
            set previous_distance $distance
        }
    }
}
set next ""
set pending [list [pin_net $previous QN]]
while {[llength $pending] && $next eq ""} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} [[$load getMaster] getName]]} {
            set next $load
            break
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
            lappend pending [pin_net $load Y]
        }
    }
}
if {$next eq ""} {
    error "eco: [$previous getName] ends its chain"
}
connect_pin $spare(register) SI [pin_net $next SI]
connect_pin $next SI $disable_n
connect_pin $spare(register) SE [pin_net $previous SE]
puts "eco: register joins the chain between [$previous getName] and [$next getName]"

# Clear the redirect of a base-table answer while the bit is set
# The override enable input of the provider's redirect gate takes the new term, which is ready early.
set no_low_hit [new_net eco_no_low_hit]
set no_high_hit [new_net eco_no_high_hit]
set any_hit [new_net eco_any_hit]
set base_answer [new_net eco_base_answer_disabled]
set allowed [new_net eco_override_allowed]
connect_pin $spare(no_low_hit) A [nearest_copy $hit_0 $spare(no_low_hit)]
connect_pin $spare(no_low_hit) B $hit_12
connect_pin $spare(no_low_hit) Y $no_low_hit
connect_pin $spare(no_high_hit) A $hit_34
connect_pin $spare(no_high_hit) B $hit_56
connect_pin $spare(no_high_hit) Y $no_high_hit
connect_pin $spare(any_hit) A $no_low_hit
connect_pin $spare(any_hit) B $no_high_hit
connect_pin $spare(any_hit) Y $any_hit
connect_pin $spare(base_answer) A $disable_n
connect_pin $spare(base_answer) B $any_hit
connect_pin $spare(base_answer) Y $base_answer
connect_pin $spare(allowed) A $enable_n
connect_pin $spare(allowed) B $base_answer
connect_pin $spare(allowed) Y $allowed
set gate_pins {}
foreach iterm [[eco_net override_enable] getITerms] {
    if {[$iterm isInputSignal] && [string match u_provider/* [[$iterm getInst] getName]]} {
        lappend gate_pins $iterm
    }
}
if {[llength $gate_pins] != 1} {
    error "eco: override_enable has [llength $gate_pins] loads in the provider, not one"
}
set gate_pin [lindex $gate_pins 0]
connect_pin [$gate_pin getInst] [[$gate_pin getMTerm] getName] $allowed
puts "eco: [[$gate_pin getInst] getName]/[[$gate_pin getMTerm] getName] takes the override enable gated by the new bit"
