# Mannheim-BPU flow settings

# Design
set design_name mannheim_bpu
set design_json design.json
if {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne ""} {
    set design_json $::env(DESIGN_JSON)
}
set results_dir build/flow
set reports_dir build/flow/reports
set threads 4
if {[info exists ::env(NUM_THREADS)] && $::env(NUM_THREADS) ne ""} {
    set threads $::env(NUM_THREADS)
}

# Return a flow setting of the environment, 0 when unset
proc flow_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return 0
    }
    if {$::env($name) ni {0 1}} {
        error "flow: $name must be 0 or 1, not '$::env($name)'"
    }
    return $::env($name)
}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
    lappend macro_lefs $lef_dir/$macro.lef
    lappend macro_libs $lib_dir/$macro.lib
}

# Return the kit's Liberty files of one threshold flavour (L, SL) at one corner (SS, TT, FF)
proc kit_libs {flavour corner} {
    set vt [dict get {L LVT SL SLVT} $flavour]
    set dir $::lib_dir
    return [list \
        $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# Corners of the flow: slow for setup, fast for hold
set corner_libs [dict create \
    slow [concat [kit_libs L SS] [kit_libs SL SS]] \
    fast [concat [kit_libs L FF] [kit_libs SL FF]]]

# Synthesis
# Synthesis maps to LVT alone. SLVT cells come only from timing repair.
set synth_libs [kit_libs L SS]
set synth_flop_lib [lindex [kit_libs L SS] end]
set synth_period_ps 1176
# DFFHQx4 has no scan twin, so every flop must map to DFFHQNx* and become SDFH*.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICG*}
set keep_modules {bpu_lookup bpu_fast bpu_base bpu_tagged_bank bpu_provider bpu_history bpu_update}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Scan
set scan_chains 8
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out

# Floorplan
set site_name asap7sc7p5t
set core_utilization 0.52
set core_aspect 0.5
set core_margin 2.16
# The outline was sized at RTL freeze from the cells at the starting utilization and is kept since.
set core_rows 469
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0
set tagged_channel 16.0
set checkpoint_keepout 15.0
set checkpoint_clearance 20.0
set pin_order_file flow/pin_order.cfg
set pin_layer M5
set pin_depth 0.2

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M6 M7}
set supply_layers {M8 M9}
set reserved_layers {M6 M7}
set reserved_every 4
set reserved_phase 3

# Power grid
set strap_width 1.6
set strap_spacing 1.6
set strap_pitch_m9 8.0
set row_min_width 8.0

# Placement
set place_density 0.62
set padded_min_pins 5
set setup_target_ps -59
set spare_cells [flow_setting SPARE_CELLS]

# Clock tree
set early_sram_clocks [flow_setting EARLY_SRAM_CLOCKS]
set trunk_padding [flow_setting TRUNK_PADDING]
set trunk_padding_sites 3

# Global routing
set decap_cells [flow_setting DECAP_CELLS]
