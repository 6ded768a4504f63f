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
# VIEWS_FAULT corner (the top's FF Liberty left out); HANDOFF_SDC_FAULT budget (the latent stream's input budget
# 1 ps late in the top's func constraints); ABSTRACT_FAULT corner (the lane's SS Liberty at every corner);
# PIN_ORDER_FAULT swap
VIEWS_FAULT ?=
HANDOFF_SDC_FAULT ?=
ABSTRACT_FAULT ?=
PIN_ORDER_FAULT ?=
TOP_LIB_CORNERS := $(if $(filter corner,$(VIEWS_FAULT)),$(filter-out FF,$(VIEW_CORNERS)),$(VIEW_CORNERS))

# Hand-off SDC, one for each mode and corner, named LEVEL.MODE.CORNER.sdc; $(1) folder, $(2) level
HANDOFF_WORK := $(VIEWS_DIR)/handoff_sdc
handoff_sdc_files = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/$(2).$(mode).$(corner).sdc))
handoff_mode = $(word 1,$(subst ., ,$(1)))
handoff_corner = $(word 2,$(subst ., ,$(1)))
HANDOFF_SLACK := $(foreach level,dateline_lane dateline_top,$(call handoff_sdc_files,$(HANDOFF_WORK),$(level)))
HANDOFF_SLACK := $(HANDOFF_SLACK:.sdc=.slack)
.SECONDARY: $(HANDOFF_SLACK)

.PHONY: views check-handoff-sdc check-lane-abstract check-pin-order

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
	$(LANE_HANDOFF)/dateline_lane_$(corner).spef) $(call handoff_sdc_files,$(LANE_HANDOFF),dateline_lane)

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

# Copy the lane's parasitics
# The platform's extraction rules hold one process corner, so every corner's parasitics are the finish stage's
# extraction, which the sign-off command repeats for each corner.
$(LANE_HANDOFF)/dateline_lane_%.spef: $(VIEWS_LANE)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Read the lane's constraints of one mode at one corner (MODE.CORNER) as the sign-off command does, and write them
# as plain SDC
$(HANDOFF_WORK)/dateline_lane.%.slack: $(VIEWS_LANE)/final.odb $(VIEWS_LANE)/final.spef scripts/handoff_sdc.tcl \
	flow/common/load.tcl flow/common/read_sdc.tcl /opt/signoff/sdc.tcl $(wildcard flow/sdc/dateline_lane.*.sdc)
	@mkdir -p $(@D)
	$(call view_session,handoff_dateline_lane.$*,scripts/handoff_sdc.tcl,IN_DB=$(VIEWS_LANE)/final.odb \
		SPEF=$(VIEWS_LANE)/final.spef SDC=flow/sdc/dateline_lane.$(call handoff_mode,$*).sdc \
		CORNER=$(call handoff_corner,$*) OUT=$(HANDOFF_WORK)/dateline_lane.$*)

$(LANE_HANDOFF)/dateline_lane.%.sdc: $(HANDOFF_WORK)/dateline_lane.%.slack scripts/handoff_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py write --work $(HANDOFF_WORK) --level dateline_lane --mode $(call handoff_mode,$*) \
		--corner $(call handoff_corner,$*) --out $@

# Top views
TOP_HANDOFF_FILES := $(TOP_HANDOFF)/dateline_top.gds $(TOP_HANDOFF)/dateline_top.v $(TOP_HANDOFF)/dateline_top.lef \
	$(foreach corner,$(TOP_LIB_CORNERS),$(TOP_HANDOFF)/dateline_top_$(corner).lib) \
	$(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/dateline_top_$(corner).spef) \
	$(call handoff_sdc_files,$(TOP_HANDOFF),dateline_top)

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

# Copy the top's parasitics
$(TOP_HANDOFF)/dateline_top_%.spef: $(VIEWS_TOP)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Read the top's constraints of one mode at one corner, on the lane's Liberty of that corner, and write them as
# plain SDC
$(HANDOFF_WORK)/dateline_top.%.slack: $(VIEWS_TOP)/final.odb $(VIEWS_TOP)/final.spef scripts/handoff_sdc.tcl \
	flow/common/load.tcl flow/common/read_sdc.tcl /opt/signoff/sdc.tcl $(wildcard flow/sdc/dateline_top.*.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(LANE_HANDOFF)/dateline_lane_$(corner).lib)
	@mkdir -p $(@D)
	$(call view_session,handoff_dateline_top.$*,scripts/handoff_sdc.tcl,IN_DB=$(VIEWS_TOP)/final.odb \
		SPEF=$(VIEWS_TOP)/final.spef SDC=flow/sdc/dateline_top.$(call handoff_mode,$*).sdc SDC_EXPECTED=STA-1062 \
		CORNER=$(call handoff_corner,$*) EXTRA_LIBS_$(call handoff_corner,$*)=$(LANE_HANDOFF)/dateline_lane_$(call handoff_corner,$*).lib \
		OUT=$(HANDOFF_WORK)/dateline_top.$*)

$(TOP_HANDOFF)/dateline_top.%.sdc: $(HANDOFF_WORK)/dateline_top.%.slack scripts/handoff_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py write --work $(HANDOFF_WORK) --level dateline_top --mode $(call handoff_mode,$*) \
		--corner $(call handoff_corner,$*) --out $@

# Write both folders, then list every view and fail on one that is missing or empty, and check the hand-off SDC
views: $(LANE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
	$(if $(filter corner,$(VIEWS_FAULT)),rm -f $(TOP_HANDOFF)/dateline_top_FF.lib)
	$(PYTHON) scripts/views_report.py --views $(VIEWS_DIR) --kit $(KIT_DIR) --corners "$(VIEW_CORNERS)" \
		--modes "$(VIEW_MODES)" --extraction $(BUILD)/signoff
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-sdc

# Time each level's views on the hand-off SDC alone, four sessions at a time, and hold every worst setup and hold
# slack to the one that the flow's constraints give on the final database
HANDOFF_JOBS ?= 4
check-handoff-sdc: $(LANE_HANDOFF_FILES) $(TOP_HANDOFF_FILES) $(HANDOFF_SLACK)
	@command -v $(STA) > /dev/null || { echo "FAIL check-handoff-sdc $(STA) is not installed"; exit 1; }
	@rm -f $(HANDOFF_WORK)/*.handoff $(HANDOFF_WORK)/planted.*.sdc
	@mkdir -p $(VIEWS_DIR)/logs
	@set -o pipefail; for level in dateline_lane dateline_top; do for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		sdc=$(VIEWS_DIR)/$$level/$$level.$$mode.$$corner.sdc; \
		if [ "$(HANDOFF_SDC_FAULT)" = budget ] && [ $$level.$$mode = dateline_top.func ]; then \
			$(PYTHON) scripts/handoff_sdc.py plant --sdc $$sdc --out $(HANDOFF_WORK)/planted.$$corner.sdc > /dev/null || exit 1; \
			sdc=$(HANDOFF_WORK)/planted.$$corner.sdc; \
		fi; \
		libs=$$([ $$level = dateline_top ] && echo $(LANE_HANDOFF)/dateline_lane_$$corner.lib || echo none); \
		echo "$$level $$mode $$corner $$sdc $$libs"; \
	done; done; done | xargs -P $(HANDOFF_JOBS) -L 1 sh -c 'env KIT_DIR=$(KIT_DIR) CORNER=$$2 NETLIST=$(VIEWS_DIR)/$$0/$$0.v \
		SPEF=$(VIEWS_DIR)/$$0/$$0_$$2.spef SDC=$$3 LIBS="$${4#none}" OUT=$(HANDOFF_WORK)/$$0.$$1.$$2.handoff \
		$(STA) -no_init -exit scripts/handoff_slack.tcl > $(VIEWS_DIR)/logs/handoff_slack_$$0.$$1.$$2.log 2>&1 \
		|| { echo "check-handoff-sdc: session $$0 $$1 $$2 failed, log $(VIEWS_DIR)/logs/handoff_slack_$$0.$$1.$$2.log"; exit 255; }'
	$(PYTHON) scripts/handoff_sdc.py compare --work $(HANDOFF_WORK) --levels "dateline_lane dateline_top" \
		--modes "$(VIEW_MODES)" --corners "$(VIEW_CORNERS)" --tolerance 0.5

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
