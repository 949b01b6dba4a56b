# Mannheim-BPU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Threads of every stage and of the sign-off run. The results repeat exactly at a fixed
# count, and the signed-off database was built at this one.
NUM_THREADS ?= 8
export NUM_THREADS

# Flow settings, each 0 or 1 and on by default: spare cell clusters at placement, early SRAM clocks at
# the clock tree, padding around the clock trunk's cells from the clock tree on, staggered trunk cells at
# the clock tree, decaps at global routing, hold buffers of the timing ECO after the second route. Each
# enters the input hash of the stages that it changes. With the first five at 0 the stages up to global
# routing run the commands of release 1.0.1.
SPARE_CELLS ?= 1
EARLY_SRAM_CLOCKS ?= 1
TRUNK_PADDING ?= 1
TRUNK_STAGGER ?= 1
DECAP_CELLS ?= 1
TIMING_ECO ?= 1
export SPARE_CELLS EARLY_SRAM_CLOCKS TRUNK_PADDING TRUNK_STAGGER DECAP_CELLS TIMING_ECO
$(foreach setting,SPARE_CELLS EARLY_SRAM_CLOCKS TRUNK_PADDING TRUNK_STAGGER DECAP_CELLS TIMING_ECO,\
	$(if $(filter-out 0 1,$($(setting)))$(filter-out 1,$(words $($(setting)))),$(error $(setting) must be 0 or 1, not '$($(setting))')))

# Yosys's abc hangs with a long temporary path.
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

FLOW := build/flow
LOGS := $(FLOW)/logs
STAMPS := $(FLOW)/stamps
OPENROAD := openroad -no_init -no_splash -exit
SIGNOFF_CONFIG := signoff/mannheim_bpu.toml

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
COMMON := flow/config.tcl flow/load.tcl

.PHONY: all synth floorplan pdn gpl place cts route gds views report image check-floorplan check-floorplan-case \
	early signoff ci clean xcheck xcheck-case conformance slvt utilization scan-shift scan-timing spares \
	own-checks own-checks-cases trunk-diagnosis shift-diagnosis hold-skew hold-classes hold-classes-case FORCE

all: gds views

# Rewrite a stage's stamp only when the hash of its inputs, and of the flow settings named second, changes
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(1);$(foreach setting,$(2), echo $(setting)=$($(setting));) } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "make: inputs of $(@F) changed"; fi
endef

# Synthesis
SYNTH_INPUTS := design.json $(DESIGN_FILES) flow/config.tcl flow/synth.tcl
$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(FLOW)/1_synth.v: $(STAMPS)/synth.hash
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	@grep -A16 "design hierarchy" $(FLOW)/reports/synth_stat.txt
synth: $(FLOW)/1_synth.v

# Floorplan, scan replacement, macros, pins and taps
FLOORPLAN_INPUTS := $(FLOW)/1_synth.v $(COMMON) flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl \
	flow/pins.tcl flow/pin_order.tcl flow/pin_order.cfg
$(STAMPS)/floorplan.hash: $(FLOW)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(FLOW)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log | grep -E "^(scan|floorplan|macros|pins|flow):"
floorplan: $(FLOW)/2_floorplan.odb

# Power grid and reserved tracks
PDN_INPUTS := $(FLOW)/2_floorplan.odb $(COMMON) flow/tracks.tcl flow/pdn.tcl
$(STAMPS)/pdn.hash: $(FLOW)/2_floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS))
$(FLOW)/2_pdn.odb: $(STAMPS)/pdn.hash
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_pdn.log | grep -E "^(tracks|pdn|flow):|PSM-0040"
pdn: $(FLOW)/2_pdn.odb

# Global placement and scan stitching
GPL_INPUTS := $(FLOW)/2_pdn.odb $(COMMON) flow/global_place.tcl flow/scan_stitch.tcl constraints/func.sdc
$(STAMPS)/gpl.hash: $(FLOW)/2_pdn.odb FORCE
	$(call stamp,$(GPL_INPUTS))
$(FLOW)/3_1_global.odb: $(STAMPS)/gpl.hash
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global.log | grep -E "^(scan|place|flow):"
gpl: $(FLOW)/3_1_global.odb

# Spare cells, timing repair and detailed placement
PLACE_INPUTS := $(FLOW)/3_1_global.odb $(COMMON) flow/detail_place.tcl constraints/func.sdc \
	$(if $(filter 1,$(SPARE_CELLS)),flow/spare_cells.tcl)
$(STAMPS)/place.hash: $(FLOW)/3_1_global.odb FORCE
	$(call stamp,$(PLACE_INPUTS),SPARE_CELLS)
$(FLOW)/3_place.odb: $(STAMPS)/place.hash
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_place.log | grep -E "^(place|flow):"
	REPORT_STAGE=3_place $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/3_place_report.log | grep -E "^report:"
place: $(FLOW)/3_place.odb

# Clock tree
CTS_INPUTS := $(FLOW)/3_place.odb $(COMMON) flow/cts.tcl flow/clock_trunk.tcl constraints/func.sdc
$(STAMPS)/cts.hash: $(FLOW)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS),EARLY_SRAM_CLOCKS TRUNK_PADDING TRUNK_STAGGER)
$(FLOW)/4_cts.odb: $(STAMPS)/cts.hash
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log | grep -E "^(cts|flow):"
	REPORT_STAGE=4_cts $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/4_cts_report.log | grep -E "^report:"
cts: $(FLOW)/4_cts.odb

# Global routing, decaps and pin access
GROUTE_INPUTS := $(FLOW)/4_cts.odb $(COMMON) flow/tracks.tcl flow/clock_trunk.tcl flow/global_route.tcl constraints/func.sdc \
	$(if $(filter 1,$(DECAP_CELLS)),flow/decap_cells.tcl)
$(STAMPS)/groute.hash: $(FLOW)/4_cts.odb FORCE
	$(call stamp,$(GROUTE_INPUTS),DECAP_CELLS TRUNK_PADDING)
$(FLOW)/5_1_global_route.odb: $(STAMPS)/groute.hash
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log | grep -E "^(route|flow):"

# Clock trunk alone, between walls on M2 to M5
# Each detailed route runs in a session of its own, because the router keeps the design that it read first.
TRUNK_INPUTS := $(FLOW)/5_1_global_route.odb $(COMMON) flow/tracks.tcl flow/clock_trunk.tcl flow/route_trunk.tcl
$(STAMPS)/trunk.hash: $(FLOW)/5_1_global_route.odb FORCE
	$(call stamp,$(TRUNK_INPUTS))
$(FLOW)/5_2_clock_trunk.odb: $(STAMPS)/trunk.hash
	rm -f $@ $(FLOW)/5_2_trunk_mend_*.odb $(FLOW)/reports/5_2_trunk_mend_*
	TRUNK_PASS=walls $(OPENROAD) flow/route_trunk.tcl 2>&1 | tee $(LOGS)/5_2_trunk_walls.log \
		| grep -E "^(clock trunk|tracks|flow):"
	for round in 1 2 3; do \
		TRUNK_PASS=mend TRUNK_ROUND=$$round $(OPENROAD) flow/route_trunk.tcl 2>&1 \
			| tee $(LOGS)/5_2_clock_trunk$$([ $$round = 1 ] || echo _$$round).log | grep -E "^(clock trunk|tracks|flow):"; \
		[ -f $@ ] && break; \
		[ -f $(FLOW)/5_2_trunk_mend_$$round.odb ] || exit 1; \
	done; [ -f $@ ]

# Every other net in detail, with the trunk held
ROUTE_INPUTS := $(FLOW)/5_2_clock_trunk.odb $(COMMON) flow/tracks.tcl flow/clock_trunk.tcl flow/detail_route.tcl \
	constraints/func.sdc
$(STAMPS)/route.hash: $(FLOW)/5_2_clock_trunk.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(FLOW)/5_route.odb: $(STAMPS)/route.hash
	ROUTE_INPUT=5_2_clock_trunk ROUTE_OUTPUT=5_route $(OPENROAD) flow/detail_route.tcl 2>&1 \
		| tee $(LOGS)/5_route.log | grep -E "^(route|tracks|flow):"
	REPORT_STAGE=5_route $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/5_route_report.log | grep -E "^report:"
route: $(FLOW)/5_route_mend.odb

# Hold and setup repair on the routed design
REPAIR_INPUTS := $(FLOW)/5_route.odb $(COMMON) flow/tracks.tcl flow/clock_trunk.tcl flow/route_repair.tcl \
	flow/detail_route.tcl constraints/func.sdc
$(STAMPS)/repair.hash: $(FLOW)/5_route.odb FORCE
	$(call stamp,$(REPAIR_INPUTS),TRUNK_PADDING)
$(FLOW)/5_route_repair.odb: $(STAMPS)/repair.hash
	$(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_4_repaired.log | grep -E "^(route|flow):"
	ROUTE_INPUT=5_4_repaired ROUTE_OUTPUT=5_route_repair $(OPENROAD) flow/detail_route.tcl 2>&1 \
		| tee $(LOGS)/5_route_repair.log | grep -E "^(route|tracks|flow):"
	REPORT_STAGE=5_route_repair $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/5_route_repair_report.log | grep -E "^report:"

# Timing ECO on the routed database: each corner timed in a session of its own with the constraints as
# written, as the sign-off times it, and each hold miss buffered and routed again with the trunk held
# TIMING_ECO=0 lists the misses and keeps the routed database unchanged. After an edit and its route, the
# last step times the result.
ECO_INPUTS := $(FLOW)/5_route_repair.odb $(FLOW)/reports/5_route_repair_drc.rpt $(COMMON) flow/tracks.tcl \
	flow/clock_trunk.tcl flow/liberty.tcl flow/timing_eco.tcl flow/detail_route.tcl constraints/func.sdc
ECO_CORNERS := SS TT FF
define eco_time
	@status=0; pids=""; \
	for corner in $(ECO_CORNERS); do \
		ECO_STEP=time ECO_INPUT=$(1) ECO_CORNER=$$corner $(OPENROAD) flow/timing_eco.tcl \
			> $(LOGS)/$(1)_eco_time_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(ECO_CORNERS); do grep -hE "^(eco|Error)" $(LOGS)/$(1)_eco_time_$$corner.log | grep -v wrote; done; \
	exit $$status
endef
# Each round after the first buffers the endpoints that the previous round's route left under the target,
# and the round after the last passes its input on unchanged. In run route-n7-13 the first round's route
# took 4 to 6 ps of hold from the input ports upd_addr[26] and upd_addr[28], which no round had buffered.
ECO_ROUNDS ?= 3
$(STAMPS)/eco.hash: $(FLOW)/5_route_repair.odb FORCE
	$(call stamp,$(ECO_INPUTS),TIMING_ECO TRUNK_PADDING ECO_ROUNDS)
$(FLOW)/5_route_eco.odb: $(STAMPS)/eco.hash
	rm -f $@ $(FLOW)/5_5_eco_edit.odb $(FLOW)/5_route_eco_*.odb
	ECO_STEP=extract ECO_INPUT=5_route_repair $(OPENROAD) flow/timing_eco.tcl 2>&1 \
		| tee $(LOGS)/5_5_eco_extract.log | grep -E "^(eco|flow):"
	$(call eco_time,5_route_repair)
	@input=5_route_repair; \
	for round in $$(seq 1 $$(($(ECO_ROUNDS) + 1))); do \
		rm -f $(FLOW)/5_5_eco_edit.odb; \
		echo "eco: round $$round on $$input"; \
		ECO_LAST=$$([ $$round -gt $(ECO_ROUNDS) ] && echo 1 || echo 0) ECO_STEP=edit ECO_INPUT=$$input \
			$(OPENROAD) flow/timing_eco.tcl 2>&1 | tee $(LOGS)/5_5_eco_edit_$$round.log \
			| grep -E "^(eco|flow):" | grep -v "^eco: setup at"; \
		[ -f $@ ] && exit 0; \
		[ -f $(FLOW)/5_5_eco_edit.odb ] || exit 1; \
		ROUTE_INPUT=5_5_eco_edit ROUTE_OUTPUT=5_route_eco_$$round $(OPENROAD) flow/detail_route.tcl 2>&1 \
			| tee $(LOGS)/5_route_eco_$$round.log | grep -E "^(route|tracks|flow):"; \
		[ -f $(FLOW)/5_route_eco_$$round.odb ] || exit 1; \
		$(MAKE) --no-print-directory eco-time ECO_STAGE=5_route_eco_$$round || exit 1; \
		input=5_route_eco_$$round; \
	done; exit 1

# Sign-off timing of a routed stage, one corner a session, such as make eco-time ECO_STAGE=5_route_mend
ECO_STAGE ?= 5_route_mend
.PHONY: eco-time
eco-time:
	ECO_STEP=extract ECO_INPUT=$(ECO_STAGE) $(OPENROAD) flow/timing_eco.tcl 2>&1 \
		| tee $(LOGS)/$(ECO_STAGE)_eco_extract.log | grep -E "^(eco|flow):"
	$(call eco_time,$(ECO_STAGE))

# The signal nets at the ECO route's violations routed again, or the routed database unchanged
MEND_INPUTS := $(FLOW)/5_route_eco.odb $(FLOW)/reports/5_route_eco_drc.rpt $(COMMON) flow/tracks.tcl \
	flow/clock_trunk.tcl flow/route_mend.tcl
$(STAMPS)/mend.hash: $(FLOW)/5_route_eco.odb FORCE
	$(call stamp,$(MEND_INPUTS))
$(FLOW)/5_route_mend.odb: $(STAMPS)/mend.hash
	$(OPENROAD) flow/route_mend.tcl 2>&1 | tee $(LOGS)/5_route_mend.log | grep -E "^(mend|flow):"

# Fill, netlist and GDS
GDS_INPUTS := $(FLOW)/5_route_mend.odb $(COMMON) flow/finish.tcl flow/gds.py
$(STAMPS)/gds.hash: $(FLOW)/5_route_mend.odb FORCE
	$(call stamp,$(GDS_INPUTS),DECAP_CELLS)
$(FLOW)/6_final.gds: $(STAMPS)/gds.hash
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log | grep -E "^(finish|flow):"
	klayout -zz -r flow/gds.py -rd design=mannheim_bpu -rd def=$(FLOW)/6_final.def \
		-rd out=$@ 2>&1 | tee $(LOGS)/6_gds.log | grep -E "^gds:"
gds: $(FLOW)/6_final.gds

# Hand-off views of a final database: views_rules builds them for a views folder, its stamp, database and
# netlist, and gds
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
view_tag = $(if $(filter func,$(1)),$(2),$(1)_$(2))
view_files = $(1)/mannheim_bpu.gds $(1)/mannheim_bpu.v $(1)/mannheim_bpu_pwr.v $(1)/mannheim_bpu.lef \
	$(1)/mannheim_bpu_pins.txt $(1)/mannheim_bpu.spef $(1)/func.sdc $(1)/shift.sdc \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/model_check_$(mode)_$(corner).txt \
		$(1)/mannheim_bpu_$(call view_tag,$(mode),$(corner)).lib $(1)/mannheim_bpu_$(call view_tag,$(mode),$(corner))_early.lib))
VIEWS_INPUTS := $(COMMON) flow/tracks.tcl flow/views.tcl flow/timing_view.tcl flow/liberty.tcl scripts/check_model.tcl \
	constraints/func.sdc constraints/shift.sdc

# Timing views of each mode and corner, each timed flat first and then checked against that timing
# VIEW_NO_DERATE=1 leaves the derates out of the views, which the check must then fail.
define timing_view
$(4)/timing_$(1)_$(2).txt: $(5) $(4)/mannheim_bpu.spef
	VIEW_STEP=flat VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEWS_DIR=$(4) VIEWS_DATABASE=$(6) \
		$(OPENROAD) flow/timing_view.tcl 2>&1 | tee $(LOGS)/$(8)views_flat_$(1)_$(2).log | grep -E "^views:"
$(4)/mannheim_bpu_$(3).lib $(4)/mannheim_bpu_$(3)_early.lib &: $(4)/timing_$(1)_$(2).txt
	VIEW_STEP=model VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEWS_DIR=$(4) VIEWS_DATABASE=$(6) \
		$(OPENROAD) flow/timing_view.tcl 2>&1 | tee $(LOGS)/$(8)views_$(1)_$(2).log | grep -E "^views:"
$(4)/model_check_$(1)_$(2).txt: $(4)/mannheim_bpu_$(3).lib $(4)/mannheim_bpu_$(3)_early.lib
	CHECK_VIEW=$(4)/mannheim_bpu_$(3).lib CHECK_EARLY_VIEW=$(4)/mannheim_bpu_$(3)_early.lib \
		CHECK_FLAT=$(4)/timing_$(1)_$(2).txt CHECK_NETLIST=$(7) CHECK_SDC=constraints/$(1).sdc \
		CHECK_CORNER=$(2) CHECK_WORK=build/checks/$(8)model_$(1)_$(2) sta -no_init -exit scripts/check_model.tcl 2>&1 \
		| grep "^check_model:" > $$@.part || true
	@grep -E "arcs,|clk|PASS|FAIL" $$@.part | sed 's/^/$(1) /'
	@if grep -q "^check_model: PASS" $$@.part; then mv $$@.part $$@; else echo "model check: FAIL $(1) $(2), see $$@.part"; exit 1; fi
endef

# The other views of one database: 1 views folder, 2 stamp, 3 database, 4 netlist, 5 GDS, 6 log prefix
define views_rules
$(1)/mannheim_bpu.lef $(1)/mannheim_bpu.spef $(1)/mannheim_bpu_pins.txt $(1)/mannheim_bpu_pwr.v &: $(2)
	VIEWS_DIR=$(1) VIEWS_DATABASE=$(3) $(OPENROAD) flow/views.tcl 2>&1 \
		| tee $(LOGS)/$(6)views.log | grep -E "^views:"
$(1)/%.sdc: constraints/%.sdc
	@mkdir -p $(1)
	cp $$< $$@
$(1)/mannheim_bpu.gds: $(5)
	@mkdir -p $(1)
	cp $$< $$@
$(1)/mannheim_bpu.v: $(5)
	@mkdir -p $(1)
	cp $(4) $$@
endef

# Views of release 1.1's final database
VIEWS := $(FLOW)/views
VIEW_FILES := $(call view_files,$(VIEWS))
$(STAMPS)/views.hash: $(FLOW)/6_final.gds FORCE
	$(call stamp,$(FLOW)/6_final.odb $(VIEWS_INPUTS),DECAP_CELLS)
$(eval $(call views_rules,$(VIEWS),$(STAMPS)/views.hash,$(FLOW)/6_final.odb,$(FLOW)/6_final.v,$(FLOW)/6_final.gds,6_))
view_rules_1_1 = $(call timing_view,$(1),$(2),$(call view_tag,$(1),$(2)),$(VIEWS),$(STAMPS)/views.hash,$(FLOW)/6_final.odb,$(FLOW)/6_final.v,6_)
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules_1_1,$(mode),$(corner)))))

# The views of the six modes and corners are built side by side.
.PHONY: view-files
view-files: $(VIEW_FILES)
views: $(FLOW)/6_final.gds
	$(MAKE) --no-print-directory -j 6 view-files
	$(OPENROAD) -python scripts/check_views.py --database $(FLOW)/6_final.odb --views $(VIEWS) \
		--corners "$(VIEW_CORNERS)" 2>&1 | tee $(LOGS)/6_views_check.log | grep "^check_views:"

# The model check seen failing on views computed without the derates
.PHONY: model-case
model-case: $(VIEWS)/timing_func_SS.txt
	@mkdir -p build/checks/model_case
	cp $(VIEWS)/mannheim_bpu.spef $(VIEWS)/timing_func_SS.txt build/checks/model_case/
	VIEW_NO_DERATE=1 VIEW_STEP=model VIEW_MODE=func VIEW_CORNER=SS VIEWS_DIR=build/checks/model_case \
		VIEWS_DATABASE=$(FLOW)/6_final.odb $(OPENROAD) flow/timing_view.tcl 2>&1 | grep -E "^views:"
	@CHECK_VIEW=build/checks/model_case/mannheim_bpu_SS.lib CHECK_EARLY_VIEW=build/checks/model_case/mannheim_bpu_SS_early.lib \
		CHECK_FLAT=$(VIEWS)/timing_func_SS.txt CHECK_NETLIST=$(FLOW)/6_final.v CHECK_SDC=constraints/func.sdc \
		CHECK_CORNER=SS CHECK_WORK=build/checks/model_case/work sta -no_init -exit scripts/check_model.tcl 2>&1 \
		| grep "^check_model:" > build/checks/model_case/check.txt || true
	@grep -E "arcs,|FAIL|PASS" build/checks/model_case/check.txt
	@if grep -q "^check_model: FAIL" build/checks/model_case/check.txt; then \
		echo "model-case: the view without derates failed as it must"; \
	else echo "model-case: FAIL the view without derates was not caught"; exit 1; fi

# The view check seen failing on damaged copies of the views
.PHONY: views-case handoff
views-case:
	scripts/check_view_cases.sh $(VIEWS) "$(VIEW_CORNERS)"

# Views, pin table and conformance report in one folder for chip integration
# The folder is written even when conformance fails, and the target then fails after it.
HANDOFF := build/handoff
handoff: views
	@status=0; \
	$(MAKE) --no-print-directory conformance || status=1; \
	scripts/handoff.sh $(VIEWS) $(HANDOFF) $(FLOW)/6_final.odb $(CONFORMANCE_REPORT) "$(VIEW_CORNERS)" || exit 1; \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL conformance fails, see $(HANDOFF)/conformance.txt"; fi; \
	exit $$status

# Figures for chip integration, read from the final database or CHECK_DATABASE with the views' parasitics or
# CHECK_SPEF, and the same script seen failing on bad inputs
# A Tcl error stops openroad without a verdict, so the recipe adds the FAIL line then.
.PHONY: integration-figures integration-figures-case
integration-figures:
	@mkdir -p $(LOGS); \
	CHECK_DATABASE=$(or $(CHECK_DATABASE),$(FINAL)) CHECK_SPEF=$(CHECK_SPEF) $(OPENROAD) scripts/integration_figures.tcl \
		> $(LOGS)/integration_figures.log 2>&1; \
	status=$$?; \
	grep "^integration:" $(LOGS)/integration_figures.log; \
	if [ $$status -ne 0 ] && ! grep -q "^integration: FAIL" $(LOGS)/integration_figures.log; then \
		echo "integration: FAIL openroad stopped ($$(grep -m1 -E '^(Error|\[ERROR)' $(LOGS)/integration_figures.log)), see $(LOGS)/integration_figures.log"; \
	fi; \
	exit $$status
integration-figures-case:
	scripts/integration_cases.sh

# Timing report of a saved stage, such as make report STAGE=5_route
STAGE ?= 3_place
report:
	REPORT_STAGE=$(STAGE) $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/$(STAGE)_report.log | grep -E "^report:"

# Layout picture of the latest stage
image:
	@stage=$$(for s in 6_final 5_route_mend 5_route_eco 5_route_repair 5_route 4_cts 3_place 3_1_global 2_pdn 2_floorplan; do \
		if [ -f $(FLOW)/$$s.odb ]; then echo $$s; break; fi; done); \
	IMAGE_STAGE=$$stage $(OPENROAD) flow/image.tcl 2>&1 | grep "^image:"

# Floorplan and scan targets on the placed design, and the same check seen failing on a bad input
PLACED ?= $(FLOW)/3_place.odb
check-floorplan: $(PLACED)
	CHECK_DATABASE=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E "^check|Error"
check-floorplan-case: $(PLACED)
	@for case in tests/cases/check_floorplan/*.tcl; do \
		if CHECK_DATABASE=$(PLACED) CHECK_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E "^check|Error"; then \
			echo "check-floorplan-case: $$case passed but must fail"; exit 1; \
		else echo "check-floorplan-case: $$case failed as it must"; fi; \
	done

# Four-state check of the control outputs after reset, and the same check seen failing on a bad input
xcheck:
	scripts/xcheck.sh
xcheck-case:
	@if scripts/xcheck.sh tests/cases/xcheck_unreset_flag.sv; then \
		echo "xcheck-case: the unreset flag passed but must fail"; exit 1; \
	else echo "xcheck-case: the unreset flag failed as it must"; fi

# Own checks of what sign-off does not measure, each with the bad inputs that it must fail on
# They read the built files as they are and never start a flow stage, so that a planted fault is judged.
FINAL := $(FLOW)/6_final.odb
CONFORMANCE_REPORT := $(FLOW)/reports/conformance.txt
conformance: $(FINAL)
	CHECK_DATABASE=$(FINAL) CHECK_REPORT=$(CONFORMANCE_REPORT) $(OPENROAD) scripts/conformance.tcl 2>&1 \
		| grep "^conformance"
slvt: $(FINAL)
	CHECK_DATABASE=$(FINAL) $(OPENROAD) scripts/slvt_share.tcl 2>&1 | grep "^slvt_share"
utilization:
	CHECK_DATABASE=$(FLOW)/2_floorplan.odb $(OPENROAD) scripts/start_utilization.tcl 2>&1 | grep "^start_utilization"
scan-shift: $(FINAL)
	tclsh scripts/scan_shift.tcl -netlist $(FLOW)/6_final.v -report $(FLOW)/reports/scan_chains.txt
# Setup and hold at every chain link and scan port in shift mode, one session a corner side by side
# A session that stops without a verdict fails, since only a PASS line passes.
SCAN_TIMING_CORNERS := SS TT FF
scan-timing: $(FINAL)
	@mkdir -p $(LOGS); \
	for corner in $(SCAN_TIMING_CORNERS); do \
		CHECK_CORNER=$$corner $(OPENROAD) scripts/scan_timing.tcl > $(LOGS)/scan_timing_$$corner.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for corner in $(SCAN_TIMING_CORNERS); do \
		grep -E "^scan_timing: (chain|from|to|PASS|FAIL)" $(LOGS)/scan_timing_$$corner.log; \
		if ! grep -q "^scan_timing: PASS" $(LOGS)/scan_timing_$$corner.log; then \
			status=1; \
			grep -q "^scan_timing: FAIL" $(LOGS)/scan_timing_$$corner.log || echo "scan_timing: FAIL $$corner stopped \
				($$(grep -m1 -E '^(Error|\[ERROR|Signal)' $(LOGS)/scan_timing_$$corner.log)), see $(LOGS)/scan_timing_$$corner.log"; \
		fi; \
	done; \
	exit $$status
# Spare cells by cluster and place with their coverage, in build/flow/reports/spare_list.txt
# A Tcl error stops openroad without a verdict, so the recipe adds the FAIL line then.
SPARES_DATABASE ?= $(FINAL)
spares:
	@mkdir -p $(LOGS); \
	CHECK_DATABASE=$(SPARES_DATABASE) CHECK_REPORT=$(FLOW)/reports/spare_list.txt $(OPENROAD) scripts/spare_list.tcl \
		> $(LOGS)/spare_list.log 2>&1; \
	status=$$?; \
	grep "^spare_list:" $(LOGS)/spare_list.log; \
	if ! grep -qE "^spare_list: (PASS|FAIL)" $(LOGS)/spare_list.log; then \
		echo "spare_list: FAIL openroad stopped ($$(grep -m1 -E '^(Error|\[ERROR)' $(LOGS)/spare_list.log)), see $(LOGS)/spare_list.log"; \
		status=1; \
	fi; \
	exit $$status
own-checks:
	$(MAKE) -k xcheck utilization slvt scan-shift conformance scan-timing $(if $(filter 1,$(SPARE_CELLS)),spares)
own-checks-cases: $(FINAL)
	scripts/check_cases.sh

# Diagnoses: where the clock trunk leaves M6 and M7, and how much of the hold repair the tree's skew causes
# The conformance check runs here only for its list of segments, which it writes whether it passes or not.
trunk-diagnosis: $(FINAL)
	CHECK_DATABASE=$(FINAL) CHECK_REPORT=build/checks/trunk_conformance.txt $(OPENROAD) scripts/conformance.tcl \
		2>&1 | grep "^conformance" || true
	CHECK_DATABASE=$(FINAL) CHECK_REPORT=build/checks/trunk_conformance.txt $(OPENROAD) scripts/trunk_diagnosis.tcl \
		2>&1 | grep "^trunk_diagnosis"
# Constants, clock gate arcs and chain ends under the shift constraints, with the kit's sequential libraries
# (CHECK_LIBERTY=kit, as release 1.0.1 read them) or the test mode copies (CHECK_LIBERTY=test)
shift-diagnosis: $(FINAL)
	CHECK_LIBERTY=$(or $(CHECK_LIBERTY),kit) CHECK_SDC=$(or $(CHECK_SDC),constraints/shift.sdc) \
		$(OPENROAD) scripts/shift_diagnosis.tcl 2>&1 | grep -vE "^\[WARNING|^  \S+_ASAP7_75t_R$$"
hold-skew: $(FLOW)/4_cts.odb
	$(OPENROAD) scripts/hold_skew.tcl 2>&1 | grep "^hold_skew"

# Hold buffers that each repair inserted, by the class of path that they serve, and the same count seen
# failing on bad inputs
# HOLD_STAGES names the repairing stages to read, such as HOLD_STAGES="4_cts 5_1_global_route" before the
# detailed route. A Tcl error stops openroad without a verdict, so the recipe adds the FAIL line then.
HOLD_STAGES ?= 4_cts 5_1_global_route 5_4_repaired 5_route_eco
hold-classes:
	@mkdir -p $(LOGS); \
	HOLD_STAGES="$(HOLD_STAGES)" $(OPENROAD) scripts/hold_classes.tcl > $(LOGS)/hold_classes.log 2>&1; \
	status=$$?; \
	grep "^hold_classes:" $(LOGS)/hold_classes.log; \
	if [ $$status -ne 0 ] && ! grep -q "^hold_classes: FAIL" $(LOGS)/hold_classes.log; then \
		echo "hold_classes: FAIL openroad stopped ($$(grep -m1 -E '^(Error|\[ERROR)' $(LOGS)/hold_classes.log)), see $(LOGS)/hold_classes.log"; \
	fi; \
	exit $$status
hold-classes-case:
	scripts/hold_classes_cases.sh

# Sign-off runs
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out build/signoff/mannheim_bpu.early
# Builds the design and its views, and fails when the sign-off run or an own check fails; both go ahead
# either way. make signoff SIGNOFF_ARGS=--record also renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_ARGS) || { status=1; echo "signoff: sign-off run failed"; }; \
	$(MAKE) own-checks || { status=1; echo "signoff: an own check failed"; }; \
	exit $$status

# Continuous integration
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mannheim_bpu.function
	$(MAKE) xcheck xcheck-case
	$(MAKE) place
	$(MAKE) early check-floorplan check-floorplan-case PLACED=$(FLOW)/3_place.odb

clean:
	rm -rf $(FLOW)

FORCE:
