# Dateline-EC top level: synthesis, floorplan, grid, placement and picture

TOP := $(BUILD)/dateline_top
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := flow/sdc/dateline_top.func.sdc
LANE_LEF := $(TOP_LANE_VIEWS)/dateline_lane.lef
LANE_SLOW := $(TOP_LANE_VIEWS)/dateline_lane_SS.lib

# Every session reads the lane's abstract, and its Liberty at each corner that it loads
TOP_SESSION := EXTRA_LEFS=$(LANE_LEF) $(foreach corner,SS FF TT,EXTRA_LIBS_$(corner)=$(TOP_LANE_VIEWS)/dateline_lane_$(corner).lib)

.PHONY: synth-top floorplan-top grid-top global-place-top place-top picture-top check-floorplan lane-latency-top \
	cts-top port-hold-top global-route-top route-top eco-top slew-top trim-top finish-top gds-top top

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

# The lane's own clock latency at each corner, from the database of its views, each corner in a session of its own
TOP_VIEWS := $(LANE_LEF) $(foreach corner,SS FF TT,$(TOP_LANE_VIEWS)/dateline_lane_$(corner).lib)
TOP_CLOCK := flow/top/clock_arrivals.tcl flow/top/clock_report.tcl flow/top/clock_corner.tcl
lane-latency-top: $(TOP)/lane_latency.txt

$(TOP)/stamps/lane_latency: $(TOP_LANE_DB) FORCE
	@$(STAMP) $@ $< $(TOP_LANE_SPEF) flow/top/lane_latency.tcl flow/top/clock_arrivals.tcl $(TIMING) $(LANE_SDC) \
		$(SESSION) -- SS FF TT

$(TOP)/lane_latency.txt: $(TOP)/stamps/lane_latency
	$(call openroad_stage,$(TOP),lane_latency_SS,flow/top/lane_latency.tcl,IN_DB=$(TOP_LANE_DB) \
		SPEF=$(TOP_LANE_SPEF) SDC=$(LANE_SDC) CORNERS=SS OUT_FILE=$(TOP)/lane_latency_SS.txt)
	$(call openroad_stage,$(TOP),lane_latency_FF,flow/top/lane_latency.tcl,IN_DB=$(TOP_LANE_DB) \
		SPEF=$(TOP_LANE_SPEF) SDC=$(LANE_SDC) CORNERS=FF OUT_FILE=$(TOP)/lane_latency_FF.txt)
	$(call openroad_stage,$(TOP),lane_latency_TT,flow/top/lane_latency.tcl,IN_DB=$(TOP_LANE_DB) \
		SPEF=$(TOP_LANE_SPEF) SDC=$(LANE_SDC) CORNERS=TT OUT_FILE=$(TOP)/lane_latency_TT.txt)
	cat $(TOP)/lane_latency_SS.txt $(TOP)/lane_latency_FF.txt $(TOP)/lane_latency_TT.txt > $@

# Clock trees at SS: the feed, the lanes' clock pins and the register trees, then the balance at FF
cts-top: $(TOP)/cts.odb

# The top's clock tree (flow/top/cts.tcl): short (the default, signed off in run R8), three changes for less latency
# (runs/clock_latency.rst), or lvt, as in run R4
TOP_TREE ?= short
$(TOP)/stamps/cts: $(TOP)/place.odb $(TOP)/lane_latency.txt FORCE
	@$(STAMP) $@ $(TOP)/place.odb $(TOP)/lane_latency.txt flow/top/cts.tcl flow/top/block_edges.tcl $(TOP_CLOCK) \
		flow/common/report.tcl \
		flow/common/picture.tcl $(TIMING) $(TOP_SDC) $(TOP_VIEWS) $(SESSION) -- TREE=$(TOP_TREE)

$(TOP)/cts.odb: $(TOP)/stamps/cts
	$(call openroad_stage,$(TOP),cts,flow/top/cts.tcl,IN_DB=$(TOP)/place.odb OUT_DB=$@ SDC=$(TOP_SDC) \
		SDC_EXPECTED=STA-1062 LANE_LATENCY=$(TOP)/lane_latency.txt REPORT_DIR=$(TOP)/reports/cts REPORT_STAGE=cts \
		PICTURE_BOXES=$(TOP)/cts.boxes TREE=$(TOP_TREE) $(TOP_SESSION))
	$(call openroad_stage,$(TOP),cts_FF,flow/top/clock_corner.tcl,IN_DB=$@ SDC=$(TOP_SDC) SDC_EXPECTED=STA-1062 \
		CORNERS=FF LANE_LATENCY=$(TOP)/lane_latency.txt REPORT_DIR=$(TOP)/reports/cts $(TOP_SESSION))

# Hold on the input ports' paths, on the built tree: the core clock's inputs with SS and FF loaded, then the
# register clock's with FF alone, since it is generated and takes the SS latency at FF with both loaded
PORT_HOLD_MARGIN ?= 15
port-hold-top: $(TOP)/port_hold.odb

$(TOP)/stamps/port_hold: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ $< flow/top/port_hold.tcl $(TIMING) $(TOP_SDC) $(TOP_VIEWS) $(SESSION) -- $(PORT_HOLD_MARGIN)

$(TOP)/port_hold.odb: $(TOP)/stamps/port_hold
	$(call openroad_stage,$(TOP),port_hold_core,flow/top/port_hold.tcl,IN_DB=$(TOP)/cts.odb \
		OUT_DB=$(TOP)/port_hold_core.odb SDC=$(TOP_SDC) SDC_EXPECTED=STA-1062 $(REPAIR_CORNERS) PORT_GROUP=core \
		HOLD_MARGIN=$(PORT_HOLD_MARGIN) SETUP_MARGIN=$(PORT_HOLD_MARGIN) REPORT_DIR=$(TOP)/reports/port_hold \
		$(TOP_SESSION))
	$(call openroad_stage,$(TOP),port_hold_registers,flow/top/port_hold.tcl,IN_DB=$(TOP)/port_hold_core.odb \
		OUT_DB=$@ SDC=$(TOP_SDC) SDC_EXPECTED=STA-1062 CORNERS=FF PORT_GROUP=registers \
		HOLD_MARGIN=$(PORT_HOLD_MARGIN) SETUP_MARGIN=0 REPORT_DIR=$(TOP)/reports/port_hold $(TOP_SESSION))

# Timing repair at SS and FF, then global route with repair on its estimates
global-route-top: $(TOP)/global_route.odb

# The channels hold few cells, so the top leaves less of each layer for pin access than the lane does, and it
# routes over the lanes on M7. Clock nets that drive no register stay on M5 to M7, so that the upper tree runs
# along the channel on M6 at its non-default width: on M2 and M3 (33 mm of the tree in run T7) they are up to 2.4
# times as resistive as the M5 that the tree was built for, and on M4 (run T15) 1.7 times as M6.
# Hold from scan_en is repaired too: shift times it from the same clock ports, and its setup is a 10 ns path.
TOP_ADJUSTMENTS := LAYER_ADJUSTMENT=0.05 M2_ADJUSTMENT=0.20 OVER_BLOCKS=1 CLOCK_BOTTOM_LAYER=M5 SCAN_ENABLE_HOLD=1

$(TOP)/stamps/global_route: $(TOP)/port_hold.odb FORCE
	@$(STAMP) $@ $< flow/common/global_route.tcl flow/common/report.tcl $(TIMING) $(TOP_SDC) $(TOP_VIEWS) $(SESSION) \
		-- "$(TOP_ADJUSTMENTS)"

$(TOP)/global_route.odb: $(TOP)/stamps/global_route
	$(call openroad_stage,$(TOP),global_route,flow/common/global_route.tcl,IN_DB=$(TOP)/port_hold.odb SDC=$(TOP_SDC) \
		SDC_EXPECTED=STA-1062 $(REPAIR_CORNERS) $(TOP_ADJUSTMENTS) TOP_LAYER=M7 REPORT_DIR=$(TOP)/reports/global_route \
		REPORT_STAGE=global_route OUT_DB=$@ $(TOP_SESSION))

# Detailed route, with up to 12 passes as the lane, since the router stops once no marker is left
TOP_ROUTE_ITERATIONS ?= 12
route-top: $(TOP)/route.odb

$(TOP)/stamps/route: $(TOP)/global_route.odb FORCE
	@$(STAMP) $@ $< flow/common/detail_route.tcl $(TOP_VIEWS) $(SESSION) -- $(ROUTE_THREADS) $(TOP_ROUTE_ITERATIONS)

$(TOP)/route.odb: $(TOP)/stamps/route
	$(call openroad_stage,$(TOP),route,flow/common/detail_route.tcl,IN_DB=$(TOP)/global_route.odb TOP_LAYER=M7 \
		ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) REPORT_DIR=$(TOP)/reports/route \
		OUT_DB=$@ $(TOP_SESSION))

# ECO on the routed top: clock pads, setup, slew and hold repair at SS and FF on the extracted wires, and the changed
# nets routed again. The lane's extraction script serves, in a session of its own.
# The repair holds 12 ps of hold: run T19's ECO left every endpoint at +5.0 ps on its wires, and sign-off read
# four scan paths at -2.4 ps at FF after the changed nets were routed again and extracted (7.4 ps lost).
TOP_ECO_MARGIN ?= 12
# The ECO's global route of the changes (flow/top/eco.tcl): full (the default, signed off in run R8) or incremental,
# as in run R4
TOP_ECO_GLOBAL_ROUTE ?= full
eco-top: $(TOP)/eco.odb

# Nets named as an instance get names of their own first, so that the timer reads their extracted wires
$(TOP)/stamps/route_named: $(TOP)/route.odb FORCE
	@$(STAMP) $@ $< flow/top/net_names.tcl $(TOP_VIEWS) $(SESSION)

$(TOP)/route_named.odb: $(TOP)/stamps/route_named
	$(call openroad_stage,$(TOP),net_names,flow/top/net_names.tcl,IN_DB=$(TOP)/route.odb OUT_DB=$@ $(TOP_SESSION))

$(TOP)/stamps/route_spef: $(TOP)/route_named.odb FORCE
	@$(STAMP) $@ $< flow/lane/extract.tcl $(TOP_VIEWS) $(SESSION)

$(TOP)/route.spef: $(TOP)/stamps/route_spef
	$(call openroad_stage,$(TOP),extract,flow/lane/extract.tcl,IN_DB=$(TOP)/route_named.odb SPEF=$@ $(TOP_SESSION))

# The clock balance on the extracted tree at SS, in a session of its own: the pads that the ECO adds
$(TOP)/stamps/balance: $(TOP)/route_named.odb $(TOP)/route.spef FORCE
	@$(STAMP) $@ $< $(TOP)/route.spef $(TOP)/lane_latency.txt flow/top/clock_balance.tcl flow/top/clock_arrivals.tcl \
		$(TIMING) $(TOP_SDC) $(TOP_VIEWS) $(SESSION)

$(TOP)/balance.txt: $(TOP)/stamps/balance
	$(call openroad_stage,$(TOP),balance,flow/top/clock_balance.tcl,IN_DB=$(TOP)/route_named.odb \
		SPEF=$(TOP)/route.spef SDC=$(TOP_SDC) SDC_EXPECTED=STA-1062 CORNERS=SS LANE_LATENCY=$(TOP)/lane_latency.txt \
		OUT_FILE=$@ $(TOP_SESSION))

$(TOP)/stamps/eco: $(TOP)/route_named.odb $(TOP)/route.spef $(TOP)/balance.txt FORCE
	@$(STAMP) $@ $< $(TOP)/route.spef $(TOP)/balance.txt flow/top/eco.tcl flow/top/eco_swap.tcl flow/top/eco_slew.tcl \
		flow/top/block_edges.tcl flow/common/block_gaps.tcl $(TIMING) $(TOP_SDC) $(TOP_VIEWS) $(SESSION) \
		-- $(TOP_ROUTE_ITERATIONS) $(TOP_ECO_MARGIN) SCAN_ENABLE_HOLD=1 ECO_GLOBAL_ROUTE=$(TOP_ECO_GLOBAL_ROUTE) \
		"$(TOP_ADJUSTMENTS)"

# The incremental global route of this OpenROAD build can stop with GRT-0183 (heap underflow in its 3D maze router)
# on a net with the slew nets' spacing rule: run R5 stopped so on net17671. The router gives no way round it, so
# the stage then runs again from its inputs with that net named in ECO_PLAIN_NETS, which keeps it at the default
# spacing (flow/top/eco_slew.tcl), up to three times; each stopped try's log stays as logs/eco_tryN.log. Any other
# failure, or the same net twice, stops the flow.
ECO_TRIES := 4
$(TOP)/eco.odb: $(TOP)/stamps/eco
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "flow: $(notdir $(TOP)) eco, log $(TOP)/logs/eco.log"
	@start=$$(date +%s); plain=""; rm -f $(TOP)/logs/eco_try*.log; \
	for try in $$(seq $(ECO_TRIES)); do \
		if env KIT_DIR=$(KIT_DIR) REPORT_DIR=$(TOP)/reports/eco IN_DB=$(TOP)/route_named.odb SPEF=$(TOP)/route.spef \
			BALANCE=$(TOP)/balance.txt SDC=$(TOP_SDC) SDC_EXPECTED=STA-1062 $(REPAIR_CORNERS) \
			HOLD_MARGIN=$(TOP_ECO_MARGIN) SCAN_ENABLE_HOLD=1 ROUTE_THREADS=$(ROUTE_THREADS) \
			ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) OUT_DB=$@ ECO_PLAIN_NETS="$$plain" \
			ECO_GLOBAL_ROUTE=$(TOP_ECO_GLOBAL_ROUTE) $(TOP_ADJUSTMENTS) $(TOP_SESSION) \
			$(OPENROAD) -no_init -exit flow/top/eco.tcl > $(TOP)/logs/eco.log 2>&1; then break; fi; \
		net=$$(sed -n 's/^\[ERROR GRT-0183\] Net \([^:]*\): heap underflow.*/\1/p' $(TOP)/logs/eco.log); \
		if [ -z "$$net" ] || [ $$try = $(ECO_TRIES) ] || [[ " $$plain " == *" $$net "* ]]; then \
			tail -n 30 $(TOP)/logs/eco.log; echo "flow: $(notdir $(TOP)) eco failed"; exit 1; fi; \
		cp $(TOP)/logs/eco.log $(TOP)/logs/eco_try$$try.log; plain="$${plain:+$$plain }$$net"; \
		echo "flow: $(notdir $(TOP)) eco: GRT-0183 on $$net, again with ECO_PLAIN_NETS=\"$$plain\""; \
	done; \
	echo "$$(( $$(date +%s) - start ))" > $(TOP)/logs/eco.seconds; \
	echo "flow: $(notdir $(TOP)) eco done in $$(cat $(TOP)/logs/eco.seconds) s"

# Slew repair on the ECO's wires: buffers for the nets over 300 ps at any corner, placed and routed alone
# (flow/top/slew.tcl), 20 ps inside the sign-off limit of 320 ps
TOP_SLEW_FIND_PS := 300
slew-top: $(TOP)/slew.odb

$(TOP)/stamps/slew: $(TOP)/eco.odb $(TOP)/eco.spef FORCE
	@$(STAMP) $@ $< $(TOP)/eco.spef flow/top/slew.tcl flow/top/block_edges.tcl $(TIMING) $(TOP_SDC) $(TOP_VIEWS) \
		$(SESSION) -- $(TOP_SLEW_FIND_PS) $(ROUTE_THREADS) $(TOP_ROUTE_ITERATIONS)

$(TOP)/slew.odb: $(TOP)/stamps/slew
	$(call openroad_stage,$(TOP),slew,flow/top/slew.tcl,IN_DB=$(TOP)/eco.odb SPEF=$(TOP)/eco.spef OUT_DB=$@ \
		SDC=$(TOP_SDC) SDC_EXPECTED=STA-1062 CORNERS="SS TT FF" SLEW_FIND_PS=$(TOP_SLEW_FIND_PS) \
		ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) REPORT_DIR=$(TOP)/reports/slew \
		$(TOP_SESSION))

$(TOP)/stamps/slew_spef: $(TOP)/slew.odb FORCE
	@$(STAMP) $@ $< flow/lane/extract.tcl $(TOP_VIEWS) $(SESSION)

$(TOP)/slew.spef: $(TOP)/stamps/slew_spef
	$(call openroad_stage,$(TOP),slew_extract,flow/lane/extract.tcl,IN_DB=$(TOP)/slew.odb SPEF=$@ $(TOP_SESSION))

# Trim on the slew stage's wires, extracted in a session of their own: the register clock's pads at SS, then the last
# setup and hold misses at SS, TT and FF, by threshold voltage alone (flow/top/trim_balance.tcl, flow/top/trim.tcl).
# The goals keep 5 ps at each corner, and the register clock within 6 ps of clk at SS (make check-targets: 20 ps).
TOP_TRIM_GOALS := SETUP_GOAL_PS=5 HOLD_GOAL_PS=5 BALANCE_GOAL_PS=6
trim-top: $(TOP)/trim.odb

$(TOP)/stamps/eco_spef: $(TOP)/eco.odb FORCE
	@$(STAMP) $@ $< flow/lane/extract.tcl $(TOP_VIEWS) $(SESSION)

$(TOP)/eco.spef: $(TOP)/stamps/eco_spef
	$(call openroad_stage,$(TOP),eco_extract,flow/lane/extract.tcl,IN_DB=$(TOP)/eco.odb SPEF=$@ $(TOP_SESSION))

$(TOP)/stamps/trim_balance: $(TOP)/slew.odb $(TOP)/slew.spef FORCE
	@$(STAMP) $@ $< $(TOP)/slew.spef flow/top/trim_balance.tcl $(TIMING) $(TOP_SDC) $(TOP_VIEWS) $(SESSION) \
		-- $(TOP_TRIM_GOALS)

$(TOP)/trim_balance.odb: $(TOP)/stamps/trim_balance
	$(call openroad_stage,$(TOP),trim_balance,flow/top/trim_balance.tcl,IN_DB=$(TOP)/slew.odb SPEF=$(TOP)/slew.spef \
		OUT_DB=$@ SDC=$(TOP_SDC) SDC_EXPECTED=STA-1062 CORNERS=SS $(TOP_TRIM_GOALS) REPORT_DIR=$(TOP)/reports/trim \
		$(TOP_SESSION))

$(TOP)/stamps/trim: $(TOP)/trim_balance.odb $(TOP)/slew.spef FORCE
	@$(STAMP) $@ $< $(TOP)/slew.spef flow/top/trim.tcl $(TIMING) $(TOP_SDC) $(TOP_VIEWS) $(SESSION) -- $(TOP_TRIM_GOALS)

$(TOP)/trim.odb: $(TOP)/stamps/trim
	$(call openroad_stage,$(TOP),trim,flow/top/trim.tcl,IN_DB=$(TOP)/trim_balance.odb SPEF=$(TOP)/slew.spef OUT_DB=$@ \
		SDC=$(TOP_SDC) SDC_EXPECTED=STA-1062 CORNERS="SS TT FF" $(TOP_TRIM_GOALS) REPORT_DIR=$(TOP)/reports/trim \
		$(TOP_SESSION))

# Fill, final database, netlist, parasitics and picture, then the clock balance on the extracted wires at each corner
finish-top: $(TOP)/final.odb

$(TOP)/stamps/finish: $(TOP)/trim.odb FORCE
	@$(STAMP) $@ $< flow/common/finish.tcl flow/common/report.tcl flow/common/picture.tcl $(TOP_CLOCK) \
		$(TOP)/lane_latency.txt $(TIMING) $(TOP_SDC) $(TOP_VIEWS) $(SESSION)

$(TOP)/final.odb: $(TOP)/stamps/finish
	$(call openroad_stage,$(TOP),finish,flow/common/finish.tcl,IN_DB=$(TOP)/trim.odb SDC=$(TOP_SDC) \
		SDC_EXPECTED=STA-1062 $(REPAIR_CORNERS) OUT_DIR=$(TOP) REPORT_DIR=$(TOP)/reports/final REPORT_STAGE=final \
		PICTURE_BOXES=$(TOP)/final.boxes $(TOP_SESSION))
	$(call openroad_stage,$(TOP),final_SS,flow/top/clock_corner.tcl,IN_DB=$@ SPEF=$(TOP)/final.spef SDC=$(TOP_SDC) \
		SDC_EXPECTED=STA-1062 CORNERS=SS LANE_LATENCY=$(TOP)/lane_latency.txt REPORT_DIR=$(TOP)/reports/final \
		$(TOP_SESSION))
	$(call openroad_stage,$(TOP),final_FF,flow/top/clock_corner.tcl,IN_DB=$@ SPEF=$(TOP)/final.spef SDC=$(TOP_SDC) \
		SDC_EXPECTED=STA-1062 CORNERS=FF LANE_LATENCY=$(TOP)/lane_latency.txt REPORT_DIR=$(TOP)/reports/final \
		$(TOP_SESSION))
	$(call openroad_stage,$(TOP),final_TT,flow/top/clock_corner.tcl,IN_DB=$@ SPEF=$(TOP)/final.spef SDC=$(TOP_SDC) \
		SDC_EXPECTED=STA-1062 CORNERS=TT LANE_LATENCY=$(TOP)/lane_latency.txt REPORT_DIR=$(TOP)/reports/final \
		$(TOP_SESSION))

$(TOP)/final.png: $(TOP)/final.odb flow/common/picture.py
	$(KLAYOUT) -zz -r flow/common/picture.py -rd boxes=$(TOP)/final.boxes -rd png=$@ -rd width=1800

# Stream out with the lane's layout merged; the SRAMs inside it have abstracts only
TOP_LEFS = $(LANE_LEFS) $(LANE_LEF)
gds-top: $(TOP)/final.gds

$(TOP)/final.gds: $(TOP)/final.odb $(LANE)/final.gds flow/common/gds.py
	$(KLAYOUT) -zz -r flow/common/gds.py -rd in_def=$(TOP)/final.def -rd gds=$@ -rd top=dateline_top \
		-rd tech=$(KLAYOUT_TECH) -rd lefs="$(abspath $(TOP_LEFS))" -rd cells="$(CELL_GDS) $(LANE)/final.gds" \
		-rd empty="fakeram.*" > $(TOP)/logs/gds.log 2>&1 || { tail -n 20 $(TOP)/logs/gds.log; exit 1; }
	@tail -n 1 $(TOP)/logs/gds.log

top: $(TOP)/final.gds $(TOP)/final.png
