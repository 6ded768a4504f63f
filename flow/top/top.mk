# Dateline-EC top level: synthesis, floorplan, grid, placement and picture

TOP := $(BUILD)/dateline_top
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := flow/sdc/dateline_top.func.sdc
LANE_LEF := $(LANE_VIEWS)/dateline_lane.lef
LANE_SLOW := $(LANE_VIEWS)/dateline_lane_SS.lib

# Every session reads the lane's abstract, and its Liberty at each corner that it loads
TOP_SESSION := EXTRA_LEFS=$(LANE_LEF) $(foreach corner,SS FF TT,EXTRA_LIBS_$(corner)=$(LANE_VIEWS)/dateline_lane_$(corner).lib)

.PHONY: synth-top floorplan-top grid-top global-place-top place-top picture-top check-floorplan

# Synthesis with the lane as a black box, from its slow view
synth-top: $(TOP)/synth.v

$(TOP)/stamps/synth: $(KIT_DIR)/manifest.txt $(LANE_LEF) $(LANE_SLOW) FORCE
	@$(STAMP) $@ $(TOP_RTL) $(SYNTH) $(LANE_LEF) $(LANE_SLOW) -- $(CLOCK_PS)

$(TOP)/synth.v: $(TOP)/stamps/synth
	$(call synth_stage,$(TOP),dateline_top,$(TOP_RTL),MACROS= PARAMS= BLACK_BOX_LIBS=$(LANE_SLOW) BLACK_BOX_LEFS=$(LANE_LEF))

# Floorplan: die, lanes, keep-outs, taps and pins
floorplan-top: $(TOP)/floorplan.odb

$(TOP)/stamps/floorplan: $(TOP)/synth.v FORCE
	@$(STAMP) $@ $< flow/top/floorplan.tcl flow/common/check_macros.tcl $(LANE_LEF) $(LANE_SLOW) $(SESSION)

$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan
	$(call openroad_stage,$(TOP),floorplan,flow/top/floorplan.tcl,NETLIST=$(TOP)/synth.v OUT_DB=$@ $(TOP_SESSION))

# Power grid
grid-top: $(TOP)/grid.odb

$(TOP)/stamps/grid: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/top/pdn.tcl flow/common/check_supply.tcl $(LANE_SLOW) $(SESSION)

$(TOP)/grid.odb: $(TOP)/stamps/grid
	$(call openroad_stage,$(TOP),grid,flow/top/pdn.tcl,IN_DB=$(TOP)/floorplan.odb OUT_DB=$@ SUPPLY_LAYER=M9 \
		$(TOP_SESSION))

# Global placement with scan flip-flops, the intake and channel registers placed by hand, and the chains
global-place-top: $(TOP)/global.odb

$(TOP)/stamps/global: $(TOP)/grid.odb $(LANE)/scan_chains.txt FORCE
	@$(STAMP) $@ $< flow/top/global_place.tcl flow/top/place_registers.tcl flow/top/scan_stitch.tcl \
		flow/top/scan_enable.tcl flow/common/scan_swap.tcl $(TIMING) $(TOP_SDC) $(LANE_SLOW) $(LANE)/scan_chains.txt $(SESSION)

# The generated clock on s_axil_aclk has no path from clk inside the block, so STA-1062 is expected
$(TOP)/global.odb: $(TOP)/stamps/global
	$(call openroad_stage,$(TOP),global_place,flow/top/global_place.tcl,IN_DB=$(TOP)/grid.odb OUT_DB=$@ \
		SDC=$(TOP_SDC) SDC_EXPECTED=STA-1062 LANE_CHAINS=$(LANE)/scan_chains.txt \
		SCAN_CHAIN_FILE=$(TOP)/scan_chains.txt $(TOP_SESSION))

# Repair and legalization
place-top: $(TOP)/place.odb $(TOP)/place.png

$(TOP)/stamps/place: $(TOP)/global.odb FORCE
	@$(STAMP) $@ $< flow/top/place.tcl flow/common/report.tcl flow/common/picture.tcl $(TIMING) $(TOP_SDC) \
		$(LANE_SLOW) $(SESSION)

$(TOP)/place.odb: $(TOP)/stamps/place
	$(call openroad_stage,$(TOP),place,flow/top/place.tcl,IN_DB=$(TOP)/global.odb OUT_DB=$@ SDC=$(TOP_SDC) \
		SDC_EXPECTED=STA-1062 PICTURE_BOXES=$(TOP)/place.boxes $(TOP_SESSION))

# Layout picture, as wide as it is readable at 6 to 1
picture-top: $(TOP)/place.png

$(TOP)/place.png: $(TOP)/place.odb flow/common/picture.py
	$(KLAYOUT) -zz -r flow/common/picture.py -rd boxes=$(TOP)/place.boxes -rd png=$@ -rd width=1800

# Settings, the placed lane, and the placed top when built, against the floorplan and scan targets
check-floorplan: place-lane
	$(OPENROAD) -python -exit scripts/check_floorplan.py
