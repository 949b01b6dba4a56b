include = "signoff/mannheim_bpu.limits.toml"
name = "mannheim_bpu_eco"
design = "build/eco/design.json"
patience = 4

# Release 1.2: release 1.1's database with base override disable made by a metal-only ECO
[files]
synth = "build/eco/src/build/flow/1_synth.v"
odb = "build/eco/flow/7_eco.odb"
gds = "build/eco/flow/7_eco.gds"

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

# The layout of release 1.1, changed only in signal metal
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_16_flop"]
reason = "the register of base override disable is the spare flop of cluster 16, which the ECO moves from its tie cell to clknet_leaf_0_clk_regs, the nearest leaf net of the register tree, as the one new sink"

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# Own checks of the ECO database on their bad inputs, planted in the copy of the project and its build
[[fault]]
name = "eco_spare_list_free_spare_loose"
build = "scripts/plant_case.sh --in-copy tests/cases/eco/free_spare_loose.tcl"
command = "make eco-spares"
says = "spare_list: FAIL"
needs = ["build/eco/flow/7_eco.odb"]
release = true

[[fault]]
name = "eco_scan_shift_unlisted_spare_flop"
build = "scripts/plant_case.sh --in-copy tests/cases/eco/unlisted_spare_flop.awk"
command = "make eco-scan-shift"
says = "scan_shift: FAIL"
needs = ["build/eco/flow/7_eco.v", "build/eco/flow/reports/scan_chains.txt"]
release = true

[[fault]]
name = "eco_scan_timing_unlisted_spare_flop"
build = "scripts/plant_case.sh --in-copy tests/cases/eco/unlisted_spare_flop.awk"
command = "make eco-scan-timing"
says = "scan_timing: FAIL"
needs = ["build/eco/flow/7_eco.odb", "build/eco/flow/views/mannheim_bpu.spef", "build/eco/flow/reports/scan_chains.txt"]
release = true
