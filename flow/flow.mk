# Flow rules: kit, lane stages and the macro check

BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
KIT_DIR := $(BUILD)/kit
STAMP := $(PYTHON) flow/common/stamp.py
MACROS := fakeram7_128x64 fakeram_256x128

LANE := $(BUILD)/dateline_lane
LANE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_PARAMS ?=
LANE_UTIL ?= 0.53
LANE_SDC := flow/sdc/dateline_lane.func.sdc
LANE_SHIFT_SDC := flow/sdc/dateline_lane.shift.sdc
CLOCK_PS := 937.5
SESSION := flow/common/load.tcl $(KIT_DIR)/manifest.txt
TIMING := flow/common/rc.tcl flow/common/read_sdc.tcl /opt/signoff/sdc.tcl $(LANE_SDC)

.PHONY: kit synth-lane floorplan-lane pdn-lane global-place-lane place-lane views-lane ci-flow-lane \
	check-withdrawn-macro FORCE
FORCE:

# Run one OpenROAD stage with its log; $(1) stage, $(2) script, $(3) settings
define openroad_stage
	@mkdir -p $(LANE)/logs $(LANE)/reports
	@echo "flow: lane $(1), log $(LANE)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! env KIT_DIR=$(KIT_DIR) REPORT_DIR=$(LANE)/reports $(3) \
		$(OPENROAD) -no_init -exit $(2) > $(LANE)/logs/$(1).log 2>&1; then \
		tail -n 30 $(LANE)/logs/$(1).log; echo "flow: lane $(1) failed"; exit 1; fi; \
	echo "$$(( $$(date +%s) - start ))" > $(LANE)/logs/$(1).seconds; \
	echo "flow: lane $(1) done in $$(cat $(LANE)/logs/$(1).seconds) s"
endef

# Macro set
kit: $(KIT_DIR)/manifest.txt

$(BUILD)/stamps/kit: FORCE
	@$(STAMP) $@ flow/common/kit.py -- "$(MACROS)" "$(FLOW_HOME)"

$(KIT_DIR)/manifest.txt: $(BUILD)/stamps/kit
	MACROS="$(MACROS)" KIT_DIR=$(KIT_DIR) $(PYTHON) flow/common/kit.py

# Synthesis
synth-lane: $(LANE)/synth.v

$(LANE)/stamps/synth: $(KIT_DIR)/manifest.txt FORCE
	@$(STAMP) $@ $(LANE_RTL) flow/common/synth.tcl flow/common/synth_report.py $(KIT_DIR)/manifest.txt \
		-- "$(LANE_PARAMS)" $(CLOCK_PS)

$(LANE)/synth.v: $(LANE)/stamps/synth
	@mkdir -p $(LANE)/logs $(LANE)/reports
	@echo "flow: lane synthesis, log $(LANE)/logs/synth.log"
	@start=$$(date +%s); \
	if ! env DESIGN=dateline_lane RTL_FILES="$(LANE_RTL)" MACROS="$(MACROS)" PARAMS="$(LANE_PARAMS)" \
		CLOCK_PS=$(CLOCK_PS) OUT_DIR=$(LANE) KIT_DIR=$(KIT_DIR) \
		$(YOSYS) -q -l $(LANE)/logs/synth.log -c flow/common/synth.tcl > /dev/null 2>&1; then \
		tail -n 30 $(LANE)/logs/synth.log; echo "flow: lane synthesis failed"; exit 1; fi; \
	echo "$$(( $$(date +%s) - start ))" > $(LANE)/logs/synth.seconds
	KIT_DIR=$(KIT_DIR) $(PYTHON) flow/common/synth_report.py $(LANE)/synth_stat.json $(LANE)/reports/synth.txt
	@echo "flow: lane synthesis done in $$(cat $(LANE)/logs/synth.seconds) s"

# Floorplan: outline, macros, rows, taps and pins
floorplan-lane: $(LANE)/floorplan.odb

$(LANE)/stamps/floorplan: $(LANE)/synth.v FORCE
	@$(STAMP) $@ $< flow/lane/floorplan.tcl $(SESSION) -- $(LANE_UTIL)

$(LANE)/floorplan.odb: $(LANE)/stamps/floorplan
	$(call openroad_stage,floorplan,flow/lane/floorplan.tcl,DESIGN=dateline_lane NETLIST=$(LANE)/synth.v \
		TARGET_UTIL=$(LANE_UTIL) OUT_DB=$@)

# Power grid
pdn-lane: $(LANE)/pdn.odb

$(LANE)/stamps/pdn: $(LANE)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/lane/pdn.tcl flow/common/check_macros.tcl flow/common/check_supply.tcl $(SESSION)

$(LANE)/pdn.odb: $(LANE)/stamps/pdn
	$(call openroad_stage,pdn,flow/lane/pdn.tcl,IN_DB=$(LANE)/floorplan.odb OUT_DB=$@)

# Global placement, with scan flip-flops and strict constraints
global-place-lane: $(LANE)/global.odb

$(LANE)/stamps/global: $(LANE)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/lane/global_place.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl $(TIMING) \
		$(SESSION)

$(LANE)/global.odb: $(LANE)/stamps/global
	$(call openroad_stage,global_place,flow/lane/global_place.tcl,IN_DB=$(LANE)/pdn.odb SDC=$(LANE_SDC) OUT_DB=$@)

# Repair, detailed placement, reports and picture
place-lane: $(LANE)/place.odb $(LANE)/place.png

$(LANE)/stamps/place: $(LANE)/global.odb FORCE
	@$(STAMP) $@ $< flow/lane/place.tcl flow/common/report.tcl flow/common/picture.tcl $(TIMING) $(SESSION)

$(LANE)/place.odb: $(LANE)/stamps/place
	$(call openroad_stage,place,flow/lane/place.tcl,IN_DB=$(LANE)/global.odb SDC=$(LANE_SDC) \
		PICTURE_BOXES=$(LANE)/place.boxes OUT_DB=$@)

$(LANE)/place.png: $(LANE)/place.odb flow/common/picture.py
	$(KLAYOUT) -zz -r flow/common/picture.py -rd boxes=$(LANE)/place.boxes -rd png=$@

# Abstract for the top: LEF, and Liberty at each corner
LANE_VIEWS := $(LANE)/views
views-lane: $(LANE_VIEWS)/dateline_lane.lef $(LANE_VIEWS)/dateline_lane_SS.lib \
	$(LANE_VIEWS)/dateline_lane_FF.lib $(LANE_VIEWS)/dateline_lane_TT.lib

$(LANE)/stamps/views: $(LANE)/place.odb FORCE
	@$(STAMP) $@ $< flow/lane/views.tcl flow/common/rc.tcl $(LANE_SDC) /opt/signoff/sdc.tcl $(SESSION)

$(LANE_VIEWS)/dateline_lane.lef: $(LANE)/stamps/views
	$(call openroad_stage,views_lef,flow/lane/views.tcl,IN_DB=$(LANE)/place.odb SDC=$(LANE_SDC) \
		VIEW_DIR=$(LANE_VIEWS) VIEW=lef CORNERS=SS)

$(LANE_VIEWS)/dateline_lane_%.lib: $(LANE)/stamps/views
	$(call openroad_stage,views_$*,flow/lane/views.tcl,IN_DB=$(LANE)/place.odb SDC=$(LANE_SDC) \
		VIEW_DIR=$(LANE_VIEWS) VIEW=liberty CORNERS=$*)

# What CI runs: the lane through global placement, then the macro check on what it built
ci-flow-lane: $(LANE)/global.odb
	$(PYTHON) scripts/check_withdrawn_macro.py $(KIT_DIR) $(LANE)

check-withdrawn-macro:
	$(PYTHON) scripts/check_withdrawn_macro.py $(BUILD)
