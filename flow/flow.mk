# Flow rules: kit, lane stages, the CI flow and the macro check

BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
KIT_DIR := $(BUILD)/kit
STAMP := $(PYTHON) flow/common/stamp.py
MACROS := fakeram7_128x64 fakeram_256x128

LANE := $(BUILD)/dateline_lane
LANE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_PARAMS ?=
LANE_UTIL ?= 0.53
LANE_SDC := flow/sdc/dateline_lane.func.sdc
CLOCK_PS := 937.5
SESSION := flow/common/load.tcl $(KIT_DIR)/manifest.txt
TIMING := flow/common/rc.tcl flow/common/read_sdc.tcl /opt/signoff/sdc.tcl
SYNTH := flow/common/synth.tcl flow/common/synth_report.py $(KIT_DIR)/manifest.txt

.PHONY: kit synth-lane floorplan-lane pdn-lane global-place-lane place-lane cts-lane global-route-lane route-lane \
	eco-lane finish-lane gds-lane lane views-lane views-lane-early ci-flow-lane ci-flow \
	ci-flow-build ci-flow-early-lane ci-flow-early-top check-withdrawn-macro FORCE
FORCE:

# Run one OpenROAD stage with its log; $(1) level folder, $(2) stage, $(3) script, $(4) settings
define openroad_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "flow: $(notdir $(1)) $(2), log $(1)/logs/$(2).log"
	@start=$$(date +%s); \
	if ! env KIT_DIR=$(KIT_DIR) REPORT_DIR=$(1)/reports $(4) \
		$(OPENROAD) -no_init -exit $(3) > $(1)/logs/$(2).log 2>&1; then \
		tail -n 30 $(1)/logs/$(2).log; echo "flow: $(notdir $(1)) $(2) failed"; exit 1; fi; \
	echo "$$(( $$(date +%s) - start ))" > $(1)/logs/$(2).seconds; \
	echo "flow: $(notdir $(1)) $(2) done in $$(cat $(1)/logs/$(2).seconds) s"
endef

# Synthesize one level with its log and cell count; $(1) level folder, $(2) design, $(3) RTL, $(4) settings
define synth_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "flow: $(notdir $(1)) synthesis, log $(1)/logs/synth.log"
	@start=$$(date +%s); \
	if ! env DESIGN=$(2) RTL_FILES="$(3)" CLOCK_PS=$(CLOCK_PS) OUT_DIR=$(1) KIT_DIR=$(KIT_DIR) $(4) \
		$(YOSYS) -q -l $(1)/logs/synth.log -c flow/common/synth.tcl > /dev/null 2>&1; then \
		tail -n 30 $(1)/logs/synth.log; echo "flow: $(notdir $(1)) synthesis failed"; exit 1; fi; \
	echo "$$(( $$(date +%s) - start ))" > $(1)/logs/synth.seconds
	env KIT_DIR=$(KIT_DIR) $(4) $(PYTHON) flow/common/synth_report.py $(1)/synth_stat.json $(1)/reports/synth.txt
	@echo "flow: $(notdir $(1)) synthesis done in $$(cat $(1)/logs/synth.seconds) s"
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
	@$(STAMP) $@ $(LANE_RTL) $(SYNTH) -- "$(LANE_PARAMS)" $(CLOCK_PS)

$(LANE)/synth.v: $(LANE)/stamps/synth
	$(call synth_stage,$(LANE),dateline_lane,$(LANE_RTL),MACROS="$(MACROS)" PARAMS="$(LANE_PARAMS)")

# Floorplan: outline, macros, rows, taps and pins
floorplan-lane: $(LANE)/floorplan.odb

$(LANE)/stamps/floorplan: $(LANE)/synth.v FORCE
	@$(STAMP) $@ $< flow/lane/floorplan.tcl $(SESSION) -- $(LANE_UTIL)

$(LANE)/floorplan.odb: $(LANE)/stamps/floorplan
	$(call openroad_stage,$(LANE),floorplan,flow/lane/floorplan.tcl,DESIGN=dateline_lane NETLIST=$(LANE)/synth.v \
		TARGET_UTIL=$(LANE_UTIL) OUT_DB=$@)

# Power grid
pdn-lane: $(LANE)/pdn.odb

$(LANE)/stamps/pdn: $(LANE)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/lane/pdn.tcl flow/common/check_macros.tcl flow/common/check_supply.tcl $(SESSION)

$(LANE)/pdn.odb: $(LANE)/stamps/pdn
	$(call openroad_stage,$(LANE),pdn,flow/lane/pdn.tcl,IN_DB=$(LANE)/floorplan.odb OUT_DB=$@)

# Global placement, with scan flip-flops and strict constraints
global-place-lane: $(LANE)/global.odb

$(LANE)/stamps/global: $(LANE)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/lane/global_place.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl $(TIMING) \
		$(LANE_SDC) $(SESSION)

$(LANE)/global.odb: $(LANE)/stamps/global
	$(call openroad_stage,$(LANE),global_place,flow/lane/global_place.tcl,IN_DB=$(LANE)/pdn.odb SDC=$(LANE_SDC) \
		SCAN_CHAIN_FILE=$(LANE)/scan_chains.txt OUT_DB=$@)

# The lane's chain list, for the top's stitching
$(LANE)/scan_chains.txt: $(LANE)/global.odb ;

# Repair, detailed placement, reports and picture
place-lane: $(LANE)/place.odb $(LANE)/place.png

$(LANE)/stamps/place: $(LANE)/global.odb FORCE
	@$(STAMP) $@ $< flow/lane/place.tcl flow/common/report.tcl flow/common/picture.tcl $(TIMING) $(LANE_SDC) \
		$(SESSION)

$(LANE)/place.odb: $(LANE)/stamps/place
	$(call openroad_stage,$(LANE),place,flow/lane/place.tcl,IN_DB=$(LANE)/global.odb SDC=$(LANE_SDC) \
		PICTURE_BOXES=$(LANE)/place.boxes OUT_DB=$@)

$(LANE)/place.png: $(LANE)/place.odb flow/common/picture.py
	$(KLAYOUT) -zz -r flow/common/picture.py -rd boxes=$(LANE)/place.boxes -rd png=$@ -rd width=600

# Clock tree at SS
REPAIR_CORNERS := CORNERS="SS FF"
cts-lane: $(LANE)/cts.odb

$(LANE)/stamps/cts: $(LANE)/place.odb FORCE
	@$(STAMP) $@ $< flow/lane/cts.tcl flow/common/report.tcl flow/common/picture.tcl $(TIMING) $(LANE_SDC) $(SESSION)

$(LANE)/cts.odb: $(LANE)/stamps/cts
	$(call openroad_stage,$(LANE),cts,flow/lane/cts.tcl,IN_DB=$(LANE)/place.odb SDC=$(LANE_SDC) \
		REPORT_DIR=$(LANE)/reports/cts REPORT_STAGE=cts PICTURE_BOXES=$(LANE)/cts.boxes OUT_DB=$@)

# Timing repair at SS and FF, then global route with repair on its estimates. Hold is repaired from the scan
# enable port too, and with 15 ps of margin, because the extracted wires read up to 11 ps less than the estimates.
LANE_REPAIR := SCAN_ENABLE_HOLD=1 HOLD_MARGIN=15
global-route-lane: $(LANE)/global_route.odb

$(LANE)/stamps/global_route: $(LANE)/cts.odb FORCE
	@$(STAMP) $@ $< flow/common/global_route.tcl flow/common/report.tcl $(TIMING) $(LANE_SDC) $(SESSION) -- \
		$(LANE_REPAIR)

$(LANE)/global_route.odb: $(LANE)/stamps/global_route
	$(call openroad_stage,$(LANE),global_route,flow/common/global_route.tcl,IN_DB=$(LANE)/cts.odb SDC=$(LANE_SDC) \
		$(REPAIR_CORNERS) $(LANE_REPAIR) TOP_LAYER=M6 REPORT_DIR=$(LANE)/reports/global_route \
		REPORT_STAGE=global_route OUT_DB=$@)

# Detailed route, until no marker is left or after the lane's pass limit
ROUTE_THREADS ?= 8
LANE_ROUTE_ITERATIONS ?= 12
route-lane: $(LANE)/route.odb

$(LANE)/stamps/route: $(LANE)/global_route.odb FORCE
	@$(STAMP) $@ $< flow/common/detail_route.tcl $(SESSION) -- $(LANE_ROUTE_ITERATIONS)

$(LANE)/route.odb: $(LANE)/stamps/route
	$(call openroad_stage,$(LANE),route,flow/common/detail_route.tcl,IN_DB=$(LANE)/global_route.odb TOP_LAYER=M6 \
		ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_ITERATIONS=$(LANE_ROUTE_ITERATIONS) REPORT_DIR=$(LANE)/reports/route \
		OUT_DB=$@)

# ECO on the routed lane: a buffer beside each group of clock pins whose extracted slew is over 50 ps at TT, and
# the changed nets routed again. The wires are extracted in a session of their own.
eco-lane: $(LANE)/eco.odb

$(LANE)/stamps/route_spef: $(LANE)/route.odb FORCE
	@$(STAMP) $@ $< flow/lane/extract.tcl $(SESSION)

$(LANE)/route.spef: $(LANE)/stamps/route_spef
	$(call openroad_stage,$(LANE),extract,flow/lane/extract.tcl,IN_DB=$(LANE)/route.odb SPEF=$@)

$(LANE)/stamps/eco: $(LANE)/route.odb $(LANE)/route.spef FORCE
	@$(STAMP) $@ $< $(LANE)/route.spef flow/lane/eco.tcl $(TIMING) $(LANE_SDC) $(SESSION) -- $(LANE_ROUTE_ITERATIONS)

$(LANE)/eco.odb: $(LANE)/stamps/eco
	$(call openroad_stage,$(LANE),eco,flow/lane/eco.tcl,IN_DB=$(LANE)/route.odb SPEF=$(LANE)/route.spef \
		SDC=$(LANE_SDC) CORNERS=TT ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_ITERATIONS=$(LANE_ROUTE_ITERATIONS) \
		REPORT_DIR=$(LANE)/reports/eco OUT_DB=$@)

# Fill, final database, netlist, parasitics and picture
finish-lane: $(LANE)/final.odb

$(LANE)/stamps/finish: $(LANE)/eco.odb FORCE
	@$(STAMP) $@ $< flow/common/finish.tcl flow/common/report.tcl flow/common/picture.tcl $(TIMING) $(LANE_SDC) $(SESSION)

$(LANE)/final.odb: $(LANE)/stamps/finish
	$(call openroad_stage,$(LANE),finish,flow/common/finish.tcl,IN_DB=$(LANE)/eco.odb SDC=$(LANE_SDC) $(REPAIR_CORNERS) \
		OUT_DIR=$(LANE) REPORT_DIR=$(LANE)/reports/final REPORT_STAGE=final PICTURE_BOXES=$(LANE)/final.boxes)

$(LANE)/final.png: $(LANE)/final.odb flow/common/picture.py
	$(KLAYOUT) -zz -r flow/common/picture.py -rd boxes=$(LANE)/final.boxes -rd png=$@ -rd width=600

# Stream out, with the cells' own layouts; the SRAMs have abstracts only
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CELL_GDS = $(sort $(wildcard $(KIT_DIR)/gds/*.gds))
LANE_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_*.lef)) \
	$(addprefix $(KIT_DIR)/macros/,$(addsuffix .lef,$(MACROS)))
gds-lane: $(LANE)/final.gds

$(LANE)/final.gds: $(LANE)/final.odb flow/common/gds.py
	$(KLAYOUT) -zz -r flow/common/gds.py -rd in_def=$(LANE)/final.def -rd gds=$@ -rd top=dateline_lane \
		-rd tech=$(KLAYOUT_TECH) -rd lefs="$(abspath $(LANE_LEFS))" -rd cells="$(CELL_GDS)" -rd empty="fakeram.*" \
		> $(LANE)/logs/gds.log 2>&1 || { tail -n 20 $(LANE)/logs/gds.log; exit 1; }
	@tail -n 1 $(LANE)/logs/gds.log

lane: $(LANE)/final.gds $(LANE)/final.png views-lane

# Abstract for the top: LEF, and Liberty at each corner, each corner in a session of its own. CI writes them from
# the placed lane (LANE_VIEW_STAGE=place), to synthesize the top without routing the lane.
LANE_VIEWS := $(LANE)/views
LANE_VIEW_STAGE ?= final
LANE_VIEW_DB := $(LANE)/$(LANE_VIEW_STAGE).odb
LANE_VIEW_SPEF := $(if $(filter final,$(LANE_VIEW_STAGE)),$(LANE)/final.spef)
# The Liberty writer: corrected (the default, signed off in run R8) or stock (write_timing_model, as in run R4);
# flow/lane/views.tcl names what the corrected one corrects, and runs/lane_views.rst gives the runs on it
LANE_VIEW_WRITER ?= corrected
views-lane: $(LANE_VIEWS)/dateline_lane.lef $(LANE_VIEWS)/dateline_lane_SS.lib \
	$(LANE_VIEWS)/dateline_lane_FF.lib $(LANE_VIEWS)/dateline_lane_TT.lib

$(LANE)/stamps/views: $(LANE_VIEW_DB) FORCE
	@$(STAMP) $@ $< $(LANE_VIEW_SPEF) flow/lane/views.tcl $(TIMING) $(LANE_SDC) $(SESSION) -- $(LANE_VIEW_WRITER)

$(LANE_VIEWS)/dateline_lane.lef: $(LANE)/stamps/views
	$(call openroad_stage,$(LANE),views_lef,flow/lane/views.tcl,IN_DB=$(LANE_VIEW_DB) SDC=$(LANE_SDC) \
		VIEW_DIR=$(LANE_VIEWS) VIEW=lef CORNERS=SS)

$(LANE_VIEWS)/dateline_lane_%.lib: $(LANE)/stamps/views
	$(call openroad_stage,$(LANE),views_$*,flow/lane/views.tcl,IN_DB=$(LANE_VIEW_DB) SDC=$(LANE_SDC) \
		SPEF=$(LANE_VIEW_SPEF) VIEW_DIR=$(LANE_VIEWS) VIEW=liberty CORNERS=$* VIEW_WRITER=$(LANE_VIEW_WRITER))

# The top is built on the lane's final views. To start the top before the lane's detailed route, write an early
# abstract from the globally routed lane (make views-lane-early) and build the top with
# TOP_LANE_VIEWS=$(LANE)/views_early TOP_LANE_DB=$(LANE)/global_route.odb TOP_LANE_SPEF=. Its clock latency is
# estimated, so a top balanced on it must be rebuilt on the final views before sign-off.
TOP_LANE_VIEWS ?= $(LANE_VIEWS)
TOP_LANE_DB ?= $(LANE_VIEW_DB)
TOP_LANE_SPEF ?= $(LANE_VIEW_SPEF)
EARLY_VIEWS := $(LANE)/views_early
EARLY_DB := $(LANE)/global_route.odb
views-lane-early: $(EARLY_VIEWS)/dateline_lane.lef $(EARLY_VIEWS)/dateline_lane_SS.lib \
	$(EARLY_VIEWS)/dateline_lane_FF.lib $(EARLY_VIEWS)/dateline_lane_TT.lib

$(LANE)/stamps/views_early: $(EARLY_DB) FORCE
	@$(STAMP) $@ $< flow/lane/views.tcl $(TIMING) $(LANE_SDC) $(SESSION) -- $(LANE_VIEW_WRITER)

$(EARLY_VIEWS)/dateline_lane.lef: $(LANE)/stamps/views_early
	$(call openroad_stage,$(LANE),views_early_lef,flow/lane/views.tcl,IN_DB=$(EARLY_DB) SDC=$(LANE_SDC) \
		VIEW_DIR=$(EARLY_VIEWS) VIEW=lef CORNERS=SS)

$(EARLY_VIEWS)/dateline_lane_%.lib: $(LANE)/stamps/views_early
	$(call openroad_stage,$(LANE),views_early_$*,flow/lane/views.tcl,IN_DB=$(EARLY_DB) SDC=$(LANE_SDC) \
		VIEW_DIR=$(EARLY_VIEWS) VIEW=liberty CORNERS=$* VIEW_WRITER=$(LANE_VIEW_WRITER))

# The lane through global placement, then the macro check on what it built
ci-flow-lane: $(LANE)/global.odb
	$(PYTHON) scripts/check_withdrawn_macro.py $(KIT_DIR) $(LANE)

# What CI runs: both levels built two jobs at a time, the checks, then the early sign-off runs side by side.
# The macro check reads build/ before the sign-off runs write into it.
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j2 ci-flow-build LANE_VIEW_STAGE=place && \
	$(OPENROAD) -python -exit scripts/check_floorplan.py && \
	$(PYTHON) scripts/check_withdrawn_macro.py $(BUILD) && \
	$(MAKE) --no-print-directory -j2 ci-flow-early-lane ci-flow-early-top && \
	echo "ci-flow: passed in $$(( $$(date +%s) - start )) s"

ci-flow-build: place-lane views-lane synth-top

ci-flow-early-lane:
	$(SIGNOFF) run signoff/dateline_lane.toml --early $(LANE)/place.odb --out $(BUILD)/signoff/ci_lane_early \
		> $(BUILD)/signoff_ci_lane_early.log 2>&1 || { tail -n 40 $(BUILD)/signoff_ci_lane_early.log; exit 1; }
	@tail -n 3 $(BUILD)/signoff_ci_lane_early.log
	@grep -q "^SIGNOFF PARTIAL" $(BUILD)/signoff_ci_lane_early.log && ! grep -q "^FAIL" $(BUILD)/signoff_ci_lane_early.log

ci-flow-early-top:
	$(SIGNOFF) run signoff/dateline_top.toml --early $(BUILD)/dateline_top/synth.v --out $(BUILD)/signoff/ci_top_early \
		> $(BUILD)/signoff_ci_top_early.log 2>&1 || { tail -n 40 $(BUILD)/signoff_ci_top_early.log; exit 1; }
	@tail -n 3 $(BUILD)/signoff_ci_top_early.log
	@grep -q "^SIGNOFF PARTIAL" $(BUILD)/signoff_ci_top_early.log && ! grep -q "^FAIL" $(BUILD)/signoff_ci_top_early.log

check-withdrawn-macro:
	$(PYTHON) scripts/check_withdrawn_macro.py $(BUILD)
