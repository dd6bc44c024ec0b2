SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 8
BUILD_DIR ?= build/itm
export FLOW_HOME NUM_THREADS BUILD_DIR

DEFAULT_RTL := $(addprefix rtl/,itm_sram_256x128.sv itm_clock_gate.sv itm_sync.sv itm_reset_sync.sv \
	itm_pwl_expander.sv itm_gain_apply.sv itm_chroma_scale.sv itm_color_matrix.sv itm_lane.sv \
	itm_window_filter.sv itm_luma_linebuf.sv itm_pixel_linebuf.sv itm_frame_timing.sv itm_ring_node.sv \
	itm_shadow_bank.sv itm_table_bank.sv itm_fabric_pipe.sv itm.sv)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo $(DEFAULT_RTL))
export RTL_FILES

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
SIGNOFF := signoff

B := $(BUILD_DIR)
COMMON := flow/itm/setup.tcl flow/lib/common.tcl constraints/itm_func.sdc
MODES := flow/lib/modes.tcl constraints/itm_shift.sdc

SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/abc_delay.script flow/itm/setup.tcl
FLOORPLAN_INPUTS := $(B)/synth/itm.v flow/floorplan.tcl flow/itm/floorplan.tcl flow/itm/pins.tcl $(COMMON)
PLACE_INPUTS := $(B)/floorplan/itm.odb flow/place.tcl flow/lib/scan.tcl flow/itm/pins.tcl flow/itm/pins_release_1.2.tsv $(COMMON)
CLONE_INPUTS := $(B)/place/itm.odb flow/clone.tcl $(COMMON)
CTS_INPUTS := $(B)/clone/itm.odb flow/cts.tcl flow/cts_hold.tcl flow/itm/clock.tcl flow/lib/clock_balance.tcl flow/lib/gate_split.tcl \
	flow/lib/scan.tcl flow/lib/scan_leaf.tcl flow/lib/corner.tcl $(COMMON) $(MODES)
ROUTE_INPUTS := $(B)/cts/itm.odb flow/route.tcl flow/route_hold.tcl flow/lib/corner.tcl $(COMMON) $(MODES)
ECO_INPUTS := $(B)/route/itm.odb flow/eco.tcl flow/eco_hold.tcl flow/extract.tcl flow/lib/eco.tcl flow/lib/corner.tcl \
	flow/itm/clock.tcl $(COMMON) $(MODES)
TRIM_INPUTS := $(B)/eco/itm.odb flow/lib/trim.tcl flow/trim_hold.tcl flow/trim_setup.tcl flow/trim_apply.tcl \
	flow/lib/corner.tcl $(COMMON) $(MODES)
FINAL_INPUTS := $(B)/trim/itm.odb flow/finish.tcl flow/lib/gds.py $(COMMON) $(MODES)

# the layout that is handed off and signed off
F := $(B)/final
VIEWS_INPUTS := $(F)/itm.odb flow/views.tcl flow/lib/corner.tcl $(COMMON) $(MODES)

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place clone cts route eco trim finish views ci-flow early checks png FORCE

# every result: the layout, its views, the whole sign-off and the project's own checks
all: signoff

synth: $(B)/synth/itm.v
floorplan: $(B)/floorplan/itm.odb
place: $(B)/place/itm.odb
clone: $(B)/clone/itm.odb
cts: $(B)/cts/itm.odb
route: $(B)/route/itm.odb
eco: $(B)/eco/itm.odb
trim: $(B)/trim/itm.odb
finish: $(B)/final/itm.odb
views: $(B)/views/itm.lef
png: $(B)/place/itm.png

# a stage reruns when the hash of its inputs changes, whatever their dates; the earlier stage is brought up to date before hashing
define input_hash
$(B)/$(1)/inputs.sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(sort $(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call input_hash,synth,$(SYNTH_INPUTS),))
$(eval $(call input_hash,floorplan,$(FLOORPLAN_INPUTS),$(B)/synth/itm.v))
$(eval $(call input_hash,place,$(PLACE_INPUTS),$(B)/floorplan/itm.odb))
$(eval $(call input_hash,clone,$(CLONE_INPUTS),$(B)/place/itm.odb))
$(eval $(call input_hash,cts,$(CTS_INPUTS),$(B)/clone/itm.odb))
$(eval $(call input_hash,route,$(ROUTE_INPUTS),$(B)/cts/itm.odb))
$(eval $(call input_hash,eco,$(ECO_INPUTS),$(B)/route/itm.odb))
$(eval $(call input_hash,trim,$(TRIM_INPUTS),$(B)/eco/itm.odb))
$(eval $(call input_hash,final,$(FINAL_INPUTS),$(B)/trim/itm.odb))
$(eval $(call input_hash,views,$(VIEWS_INPUTS),$(F)/itm.odb))

# run a stage, keep its log and its wall time
define run_stage
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(B)/$(2)/$(2).log; \
	echo $$(( $$(date +%s) - start )) > $(B)/$(2)/seconds
endef

$(B)/synth/itm.v: $(B)/synth/inputs.sha256
	$(call run_stage,$(YOSYS) -c flow/synth.tcl,synth)

$(B)/floorplan/itm.odb: $(B)/floorplan/inputs.sha256
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(B)/place/itm.odb: $(B)/place/inputs.sha256
	$(call run_stage,$(OPENROAD) flow/place.tcl,place)

$(B)/clone/itm.odb: $(B)/clone/inputs.sha256
	$(call run_stage,$(OPENROAD) flow/clone.tcl,clone)
	$(OPENROAD) scripts/clone_report.tcl 2>&1 | tee $(B)/clone/clone_report.log

# tree, scan regrouping and setup at SS, then hold at FF, each corner in a session of its own
$(B)/cts/itm.odb: $(B)/cts/inputs.sha256
	$(call run_stage,{ $(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/cts_hold.tcl; },cts)

$(B)/route/itm.odb: $(B)/route/inputs.sha256
	$(call run_stage,{ $(OPENROAD) flow/route.tcl && $(OPENROAD) flow/route_hold.tcl; },route)

# A half whose detailed route stops on a pin without an access point (DRT-1231) runs once more, and
# routes the nets of the named pins again too.
define access_retry
( rm -f $(B)/eco/access_$(2).txt; \
	if $(OPENROAD) $(1) > $(B)/eco/$(2)_first.log 2>&1; then cat $(B)/eco/$(2)_first.log; else \
		cat $(B)/eco/$(2)_first.log; \
		grep -o 'DRT-1231\] Pin [^ ]* does not' $(B)/eco/$(2)_first.log | cut -d' ' -f3 > $(B)/eco/access_$(2).txt; \
		test -s $(B)/eco/access_$(2).txt; \
		$(OPENROAD) $(1); \
	fi )
endef

# setup half at SS and hold half at FF, each routing only the nets it touched, each on the extraction
# of the routing before it
$(B)/eco/itm.odb: $(B)/eco/inputs.sha256
	$(call run_stage,{ $(call access_retry,flow/eco.tcl,setup) && \
		EXTRACT_STAGE=eco EXTRACT_NAME=setup $(OPENROAD) flow/extract.tcl && \
		$(call access_retry,flow/eco_hold.tcl,hold) && \
		EXTRACT_STAGE=eco EXTRACT_NAME=itm $(OPENROAD) flow/extract.tcl; },eco)

$(B)/trim/itm.odb: $(B)/trim/inputs.sha256
	$(call run_stage,{ $(OPENROAD) flow/trim_hold.tcl && $(OPENROAD) flow/trim_setup.tcl && \
		$(OPENROAD) flow/trim_apply.tcl; },trim)

$(B)/final/itm.odb: $(B)/final/inputs.sha256
	$(call run_stage,$(OPENROAD) flow/finish.tcl,final)

# timing models and SDC for the top, one session for each mode and corner, and the LEF abstract last
$(B)/views/itm.lef: $(B)/views/inputs.sha256
	@start=$$(date +%s); \
	for mode in shift func; do \
		for corner in ss ff tt; do \
			VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_STAGE=final BUILD_DIR=$(B) $(OPENROAD) flow/views.tcl 2>&1 \
				| tee $(B)/views/views_$${mode}_$$corner.log; \
		done; \
	done; \
	echo $$(( $$(date +%s) - start )) > $(B)/views/seconds

$(B)/place/itm.png: $(B)/place/itm.odb scripts/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py \
		-rd layout_def=$(B)/place/itm.def -rd image=$@ -rd platform=$(FLOW_HOME)/platforms/asap7

# project checks
checks: $(B)/place/itm.odb
	$(OPENROAD) scripts/floorplan_check.tcl 2>&1 | tee $(B)/place/floorplan_check.log
	python3 scripts/slvt_share.py $(B)/place/itm.v | tee $(B)/place/slvt_share.txt
	$(OPENROAD) scripts/stage_report.tcl 2>&1 | tee $(B)/place/stage_report.log

ci-flow: place checks

early: $(B)/place/itm.odb
	$(SIGNOFF) run signoff/itm.toml --early $(B)/place/itm.odb --out $(B)/early

# test command of the README: every step runs, and the last line counts them
CI_CORES ?= 8
CI_STEPS := ci-model ci-cases ci-function ci-prove ci-flow ci-early
.PHONY: ci $(CI_STEPS) signoff own-checks own-negative

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q model/test_model.py

ci-cases:
	python3 model/make_cases.py --check

ci-function:
	$(SIGNOFF) run signoff/itm.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out build/signoff/ci

ci-prove: prove

ci-early: $(B)/place/itm.odb
	$(SIGNOFF) run signoff/itm.toml --early $(B)/place/itm.odb --out build/signoff/early

# every stage to GDS, the whole sign-off, the project's own checks, the records and the hand-off folder
signoff: $(F)/itm.odb $(B)/views/itm.lef
	@status=0; \
	$(SIGNOFF) run signoff/itm.toml -j $(CI_CORES) --out build/signoff/itm || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory records || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory own-negative || status=1; \
	exit $$status

own-checks: $(F)/itm.odb $(B)/views/itm.lef
	python3 scripts/scan_flush.py $(F)/itm.v $(B)/cts/scan_chains.txt --work $(B)/sim/scan 2>&1 | tee $(F)/scan_flush.log
	python3 scripts/reset_xcheck.py $(F)/itm.v --work $(B)/sim/reset 2>&1 | tee $(F)/reset_xcheck.log
	STAGE_DB=$(F)/itm.odb STAGE_SPEF=$(F)/itm.spef $(OPENROAD) scripts/stage_report.tcl 2>&1 | tee $(F)/stage_report.log
	python3 scripts/slvt_share.py $(F)/itm.v | tee $(F)/slvt_share.txt
	python3 scripts/route_diff.py $(B)/route/itm.def $(B)/eco/itm.def $(B)/eco/touched_setup.txt $(B)/eco/touched_hold.txt \
		--list 0 --max-changed-pct 0.5 | tee $(B)/eco/route_diff.txt
	python3 scripts/views_check.py --netlist $(F)/itm.v --def $(F)/itm.def --lef $(B)/views/itm.lef \
		--ss $(B)/views/itm_ss.lib --tt $(B)/views/itm_tt.lib --ff $(B)/views/itm_ff.lib \
		--shift-ss $(B)/views/itm_shift_ss.lib --shift-tt $(B)/views/itm_shift_tt.lib --shift-ff $(B)/views/itm_shift_ff.lib \
		--func-source constraints/itm_func.sdc --func-sdc $(foreach corner,ss tt ff,$(B)/views/itm_func_$(corner).sdc) \
		--shift-source constraints/itm_shift.sdc --shift-sdc $(foreach corner,ss tt ff,$(B)/views/itm_shift_$(corner).sdc) \
		| tee $(B)/views/views_check.txt

# each own check on a deliberately broken copy of the results must fail
own-negative: $(B)/clone/itm.odb $(B)/views/itm.lef
	python3 tests/own/negative.py --build $(B) --final final --work build/own_negative

# targets kept beside this file, one file a topic
include $(sort $(wildcard mk/*.mk))
