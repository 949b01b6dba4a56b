include = "signoff/mannheim_bpu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement, and the RTL ties scan_out low until then"

[[allow]]
what = "unread_input"
names = ["req_addr[33]", "req_addr[34]", "req_addr[35]", "req_addr[36]", "req_addr[37]", "req_addr[38]", "req_addr[39]", "req_addr[40]", "req_addr[41]",
         "upd_addr[33]", "upd_addr[34]", "upd_addr[35]", "upd_addr[36]", "upd_addr[37]", "upd_addr[38]", "upd_addr[39]", "upd_addr[40]", "upd_addr[41]"]
reason = "the index and tag hashes use block address bits 32 to 0, as the specification's hash table states"

[[allow]]
what = "unread_input"
names = ["upd_meta[6]", "upd_meta[7]", "upd_meta[8]", "upd_meta[9]", "upd_meta[10]", "upd_meta[11]", "upd_meta[12]", "upd_meta[13]", "upd_meta[14]",
         "upd_meta[15]", "upd_meta[16]", "upd_meta[17]", "upd_meta[18]", "upd_meta[19]", "upd_meta[20]", "upd_meta[21]", "upd_meta[22]", "upd_meta[23]"]
reason = "the update engine reads only the fetch tag of the returned metadata, and the other fields are for the back end's statistics"

# Own checks on their bad inputs, planted in the copy of the project and its build
[[fault]]
name = "conformance_reserved_track_wire"
build = "scripts/plant_case.sh --in-copy tests/cases/conformance/reserved_track_wire.tcl"
command = "make conformance"
says = "conformance: FAIL"
needs = ["build/flow/6_final.odb"]
release = true

[[fault]]
name = "conformance_clock_trunk_m3"
build = "scripts/plant_case.sh --in-copy tests/cases/conformance/clock_trunk_m3.tcl"
command = "make conformance"
says = "conformance: FAIL"
needs = ["build/flow/6_final.odb"]
release = true

[[fault]]
name = "conformance_gate_feed_m3"
build = "scripts/plant_case.sh --in-copy tests/cases/conformance/gate_feed_m3.tcl"
command = "make conformance"
says = "conformance: FAIL"
needs = ["build/flow/6_final.odb"]
release = true

[[fault]]
name = "conformance_padding_lost"
build = "scripts/plant_case.sh --in-copy tests/cases/conformance/padding_lost.tcl"
command = "make conformance"
says = "conformance: FAIL"
needs = ["build/flow/6_final.odb"]
release = true

[[fault]]
name = "slvt_share_swap_to_slvt"
build = "scripts/plant_case.sh --in-copy tests/cases/slvt_share/swap_to_slvt.tcl"
command = "make slvt"
says = "slvt_share: FAIL"
needs = ["build/flow/6_final.odb"]
release = true

[[fault]]
name = "start_utilization_extra_flops"
build = "scripts/plant_case.sh --in-copy tests/cases/start_utilization/extra_flops.tcl"
command = "make utilization"
says = "start_utilization: FAIL"
needs = ["build/flow/2_floorplan.odb"]
release = true

[[fault]]
name = "scan_shift_cut_scan_in"
build = "scripts/plant_case.sh --in-copy tests/cases/scan_shift/cut_scan_in.awk"
command = "make scan-shift"
says = "scan_shift: FAIL"
needs = ["build/flow/6_final.v"]
release = true

[[fault]]
name = "scan_timing_disabled_link"
build = "scripts/plant_case.sh --in-copy tests/cases/scan_timing/disabled_link.tcl"
command = "make scan-timing"
says = "scan_timing: FAIL"
needs = ["build/flow/6_final.odb", "build/flow/views/mannheim_bpu.spef", "build/flow/reports/scan_chains.txt"]
release = true

[[fault]]
name = "xcheck_unreset_flag"
build = "scripts/plant_case.sh --in-copy tests/cases/xcheck_unreset_flag.sv"
command = "make xcheck"
says = "XCHECK FAIL"
release = true
