# Dateline-EC top level: floorplan, grid and placement

TOP_BUILD := build/dateline_top
TOP_VIEWS := build/dateline_lane/views
TOP_KIT := build/kit
OPENROAD ?= openroad
KLAYOUT ?= klayout

TOP_SESSION := KIT_DIR=$(TOP_KIT) FLOW_HOME=$(FLOW_HOME) \
	EXTRA_LEFS=$(TOP_VIEWS)/dateline_lane.lef EXTRA_LIBS=$(TOP_VIEWS)/dateline_lane_SS.lib
TOP_RUN = $(OPENROAD) -exit -no_init -threads 4 -log $(TOP_BUILD)/logs/$(1).log $(2) > /dev/null

.PHONY: floorplan-top grid-top place-top picture-top check-floorplan top-stamps-always

# Rewrite a stamp only when the content of its inputs changes
define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out top-stamps-always,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Floorplan: die, lanes, keep-outs, taps and pins
$(TOP_BUILD)/stamps/floorplan: flow/top/floorplan.tcl flow/common/load.tcl flow/common/check_macros.tcl \
		$(TOP_BUILD)/synth.v $(TOP_VIEWS)/dateline_lane.lef $(TOP_VIEWS)/dateline_lane_SS.lib \
		$(TOP_KIT)/manifest.txt top-stamps-always
	$(top_stamp)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	@mkdir -p $(TOP_BUILD)/logs
	NETLIST=$(TOP_BUILD)/synth.v OUT_DB=$@ $(TOP_SESSION) $(call TOP_RUN,floorplan,flow/top/floorplan.tcl)

# Power grid
$(TOP_BUILD)/stamps/grid: flow/top/pdn.tcl flow/common/check_supply.tcl $(TOP_BUILD)/floorplan.odb top-stamps-always
	$(top_stamp)

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/stamps/grid
	IN_DB=$(TOP_BUILD)/floorplan.odb OUT_DB=$@ SUPPLY_LAYER=M9 $(TOP_SESSION) \
		$(call TOP_RUN,grid,flow/top/pdn.tcl)

# Placement with scan flip-flops, repair and legalization
$(TOP_BUILD)/stamps/place: flow/top/place.tcl flow/common/rc.tcl flow/common/scan_swap.tcl flow/common/read_sdc.tcl \
		flow/common/report.tcl flow/common/picture.tcl flow/sdc/dateline_top.func.sdc $(TOP_BUILD)/grid.odb \
		top-stamps-always
	$(top_stamp)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/stamps/place
	IN_DB=$(TOP_BUILD)/grid.odb OUT_DB=$@ SDC=flow/sdc/dateline_top.func.sdc REPORT_DIR=$(TOP_BUILD)/reports \
		PICTURE_BOXES=$(TOP_BUILD)/place.boxes $(TOP_SESSION) $(call TOP_RUN,place,flow/top/place.tcl)

# Layout picture of the placed top
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/common/picture.py
	$(KLAYOUT) -zz -rd boxes=$(TOP_BUILD)/place.boxes -rd png=$@ -rd title="dateline_top placed" \
		-r flow/common/picture.py

floorplan-top: $(TOP_BUILD)/floorplan.odb
grid-top: $(TOP_BUILD)/grid.odb
place-top: $(TOP_BUILD)/place.odb
picture-top: $(TOP_BUILD)/place.png

# Floorplan and scan targets on the placed lane, and on the placed top when built
check-floorplan: place-lane
	$(OPENROAD) -python -exit scripts/check_floorplan.py
