# Hand-off views of both levels, the lane abstract check and the pin order

# Level folders to write from, and a prefix for each session (such as taskset)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LANE ?= $(LANE)
VIEWS_TOP ?= $(TOP)
VIEWS_LAUNCH ?=
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
LANE_HANDOFF := $(VIEWS_DIR)/dateline_lane
TOP_HANDOFF := $(VIEWS_DIR)/dateline_top
VIEW_SESSION := flow/common/load.tcl flow/common/rc.tcl flow/common/read_sdc.tcl /opt/signoff/sdc.tcl

# Faults to plant, each of which must make its check fail:
# VIEWS_FAULT corner (the top's FF Liberty left out); ABSTRACT_FAULT corner (the lane's SS Liberty at every
# corner); PIN_ORDER_FAULT swap
VIEWS_FAULT ?=
ABSTRACT_FAULT ?=
PIN_ORDER_FAULT ?=
TOP_LIB_CORNERS := $(if $(filter corner,$(VIEWS_FAULT)),$(filter-out FF,$(VIEW_CORNERS)),$(VIEW_CORNERS))

.PHONY: views check-lane-abstract check-pin-order

# Run one OpenROAD session for a view, with its log; $(1) log name, $(2) script, $(3) settings
define view_session
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(1), log $(VIEWS_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! env KIT_DIR=$(KIT_DIR) $(3) $(VIEWS_LAUNCH) $(OPENROAD) -no_init -exit $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1; \
		then tail -n 30 $(VIEWS_DIR)/logs/$(1).log; echo "views: $(1) failed"; exit 1; fi; \
	echo "views: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Lane views
LANE_HANDOFF_FILES := $(LANE_HANDOFF)/dateline_lane.gds $(LANE_HANDOFF)/dateline_lane.v \
	$(LANE_HANDOFF)/dateline_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_HANDOFF)/dateline_lane_$(corner).lib \
	$(LANE_HANDOFF)/dateline_lane_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(LANE_HANDOFF)/dateline_lane.$(mode).sdc)

# Copy the lane's layout and netlist
$(LANE_HANDOFF)/dateline_lane.gds: $(VIEWS_LANE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(LANE_HANDOFF)/dateline_lane.v: $(VIEWS_LANE)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Write the lane's abstract and its timing model at each corner, with the script that writes the top's lane views
$(LANE_HANDOFF)/dateline_lane.lef: $(VIEWS_LANE)/final.odb flow/lane/views.tcl flow/common/load.tcl
	$(call view_session,dateline_lane_lef,flow/lane/views.tcl,IN_DB=$(VIEWS_LANE)/final.odb SDC=$(LANE_SDC) \
		VIEW_DIR=$(LANE_HANDOFF) VIEW=lef CORNERS=SS)

$(LANE_HANDOFF)/dateline_lane_%.lib: $(VIEWS_LANE)/final.odb $(VIEWS_LANE)/final.spef flow/lane/views.tcl \
	$(VIEW_SESSION) $(LANE_SDC)
	$(call view_session,dateline_lane_$*,flow/lane/views.tcl,IN_DB=$(VIEWS_LANE)/final.odb SDC=$(LANE_SDC) \
		SPEF=$(VIEWS_LANE)/final.spef VIEW_DIR=$(LANE_HANDOFF) VIEW=liberty CORNERS=$* VIEW_WRITER=$(LANE_VIEW_WRITER))

# Copy the lane's parasitics and constraints
# The platform's extraction rules hold one process corner, so every corner's parasitics are the finish stage's
# extraction, which the sign-off command repeats for each corner.
$(LANE_HANDOFF)/dateline_lane_%.spef: $(VIEWS_LANE)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(LANE_HANDOFF)/dateline_lane.%.sdc: flow/sdc/dateline_lane.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Top views
TOP_HANDOFF_FILES := $(TOP_HANDOFF)/dateline_top.gds $(TOP_HANDOFF)/dateline_top.v $(TOP_HANDOFF)/dateline_top.lef \
	$(foreach corner,$(TOP_LIB_CORNERS),$(TOP_HANDOFF)/dateline_top_$(corner).lib) \
	$(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/dateline_top_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(TOP_HANDOFF)/dateline_top.$(mode).sdc)

# Copy the top's layout and netlist
$(TOP_HANDOFF)/dateline_top.gds: $(VIEWS_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/dateline_top.v: $(VIEWS_TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Write the top's abstract and its timing model at each corner, on the lane's Liberty of the same corner
$(TOP_HANDOFF)/dateline_top.lef: $(VIEWS_TOP)/final.odb flow/top/views.tcl flow/common/load.tcl
	$(call view_session,dateline_top_lef,flow/top/views.tcl,IN_DB=$(VIEWS_TOP)/final.odb SDC=$(TOP_SDC) \
		VIEW_DIR=$(TOP_HANDOFF) VIEW=lef CORNERS=SS)

$(TOP_HANDOFF)/dateline_top_%.lib: $(VIEWS_TOP)/final.odb $(VIEWS_TOP)/final.spef $(LANE_HANDOFF)/dateline_lane_%.lib \
	flow/top/views.tcl $(VIEW_SESSION) $(TOP_SDC)
	$(call view_session,dateline_top_$*,flow/top/views.tcl,IN_DB=$(VIEWS_TOP)/final.odb SDC=$(TOP_SDC) \
		SDC_EXPECTED=STA-1062 SPEF=$(VIEWS_TOP)/final.spef EXTRA_LIBS_$*=$(LANE_HANDOFF)/dateline_lane_$*.lib \
		VIEW_DIR=$(TOP_HANDOFF) VIEW=liberty CORNERS=$*)

# Copy the top's parasitics and constraints
$(TOP_HANDOFF)/dateline_top_%.spef: $(VIEWS_TOP)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/dateline_top.%.sdc: flow/sdc/dateline_top.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Write both folders, then list every view and fail on one that is missing or empty
views: $(LANE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
	$(if $(filter corner,$(VIEWS_FAULT)),rm -f $(TOP_HANDOFF)/dateline_top_FF.lib)
	$(PYTHON) scripts/views_report.py --views $(VIEWS_DIR) --kit $(KIT_DIR) --corners "$(VIEW_CORNERS)" \
		--modes "$(VIEW_MODES)" --extraction $(BUILD)/signoff

# Time the lane-to-channel paths flat and on the lane's Liberty at each corner, and give the difference
ABSTRACT_LIBS ?= $(TOP_LANE_VIEWS)
ABSTRACT_TOLERANCE_PS ?= 10
check-lane-abstract:
	@command -v $(STA) > /dev/null || { echo "FAIL check-lane-abstract $(STA) is not installed"; exit 1; }
	env $(CHECK_FLAT_INPUTS) LANE_LIBS=$(ABSTRACT_LIBS) TOLERANCE_PS=$(ABSTRACT_TOLERANCE_PS) FAULT=$(ABSTRACT_FAULT) \
		REPORT_DIR=$(CHECK_WORK)/lane_abstract $(STA) -no_init -exit scripts/lane_abstract.tcl

# Read the pin order of both levels from their final databases and hold it to the floorplan plan
PIN_ORDER_LANE ?= $(LANE)/final.odb
PIN_ORDER_TOP ?= $(TOP)/final.odb
PIN_ORDER_TABLE ?= $(BUILD)/pin_order.rst
check-pin-order:
	$(OPENROAD) -python -exit scripts/pin_order.py --lane $(PIN_ORDER_LANE) --top $(PIN_ORDER_TOP) \
		--table $(PIN_ORDER_TABLE) $(if $(PIN_ORDER_FAULT),--fault $(PIN_ORDER_FAULT))
