# Own checks of the netlists, parasitics and sign-off reports

STA ?= sta
CHECK_LANE ?= $(BUILD)/dateline_lane
CHECK_TOP ?= $(BUILD)/dateline_top
CHECK_LANE_NETLIST ?= $(CHECK_LANE)/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP)/final.v
CHECK_LANE_SPEF ?= $(CHECK_LANE)/final.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP)/final.spef
CHECK_LANE_REPORT ?= $(BUILD)/signoff/dateline_lane/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff/dateline_top/report.json
CHECK_TOP_SYNTH ?= $(CHECK_TOP)/synth.v
CHECK_TOP_ODB ?= $(CHECK_TOP)/final.odb
CHECK_LANE_SIGNOFF ?= $(BUILD)/signoff/dateline_lane
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/dateline_top
CHECK_LANE_LIB ?= $(TOP_LANE_VIEWS)/dateline_lane_SS.lib
CHECK_WORK ?= $(BUILD)/scratch_checks

# Faults to plant, each of which must make its check fail:
# SCAN_FAULT cut, swap or list; FLAT_FAULT net; LEVELS_FAULT high or missing; TARGETS_FAULT slvt, latency or insertion;
# RTL_FAULT pair; IR_FAULT lumped or cut
SCAN_FAULT ?=
FLAT_FAULT ?=
LEVELS_FAULT ?=
TARGETS_FAULT ?=
RTL_FAULT ?=
IR_FAULT ?=

# Every flat session reads both netlists and parasitics
CHECK_FLAT_INPUTS = KIT_DIR=$(BUILD)/kit TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	TOP_SPEF=$(CHECK_TOP_SPEF) LANE_SPEF=$(CHECK_LANE_SPEF)

.PHONY: own-checks check-scan-shift check-flat-timing check-levels check-targets check-rtl-merges check-ir-levels \
	block-figures

# Run every check, and fail at the end if any of them failed
own-checks:
	@status=0; \
	for check in check-scan-shift check-flat-timing check-levels check-targets check-rtl-merges check-ir-levels \
		check-lane-abstract check-pin-order; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# Shift a pattern through every chain of both levels
check-scan-shift:
	$(PYTHON) scripts/scan_shift.py --lane-netlist $(CHECK_LANE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
		--lane-chains $(CHECK_LANE)/scan_chains.txt --top-chains $(CHECK_TOP)/scan_chains.txt \
		--work $(CHECK_WORK)/scan $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))

# Time the top and its lanes flat in each mode at each corner
check-flat-timing:
	@command -v $(STA) > /dev/null || { echo "FAIL check-flat-timing $(STA) is not installed"; exit 1; }
	env $(CHECK_FLAT_INPUTS) REPORT_DIR=$(CHECK_WORK)/flat FAULT=$(FLAT_FAULT) $(STA) -no_init -exit scripts/flat_timing.tcl

# Add the static drop of a lane and of the top on each rail
check-levels:
	$(PYTHON) scripts/check_levels.py --lane-report $(CHECK_LANE_REPORT) --top-report $(CHECK_TOP_REPORT) \
		--work $(CHECK_WORK)/levels $(if $(LEVELS_FAULT),--fault $(LEVELS_FAULT))

# Solve the top's grid with each lane's current at the via stacks of its own grid, and add the lane's drop
check-ir-levels:
	@command -v $(OPENROAD) > /dev/null || { echo "FAIL check-ir-levels $(OPENROAD) is not installed"; exit 1; }
	$(PYTHON) scripts/ir_levels.py --odb $(CHECK_TOP_ODB) --top-report $(CHECK_TOP_REPORT) \
		--power $(CHECK_TOP_SIGNOFF)/power/instances.tsv --check-ir $(CHECK_TOP_SIGNOFF)/ir \
		--lane-report $(CHECK_LANE_REPORT) --lane-ir $(CHECK_LANE_SIGNOFF)/ir --openroad $(OPENROAD) \
		--work $(CHECK_WORK)/ir_levels $(if $(IR_FAULT),--fault $(IR_FAULT))

# Count threshold voltages and compare clock latencies at the registers that exchange data
check-targets:
	@command -v $(STA) > /dev/null || { echo "FAIL check-targets $(STA) is not installed"; exit 1; }
	env $(CHECK_FLAT_INPUTS) REPORT_DIR=$(CHECK_WORK)/targets FAULT=$(TARGETS_FAULT) $(STA) -no_init -exit \
		scripts/check_targets.tcl

# Prove the RTL equal to the top's synthesized netlist, pairing the registers that synthesis merged
check-rtl-merges:
	$(PYTHON) scripts/check_rtl_merges.py --netlist $(CHECK_TOP_SYNTH) --lane-lib $(CHECK_LANE_LIB) \
		--work $(CHECK_WORK)/rtl_merges $(if $(RTL_FAULT),--fault $(RTL_FAULT))

# Count the cells and sum the power by group of each level and of the whole block, into block_figures.rst
block-figures:
	$(PYTHON) scripts/block_figures.py --lane $(CHECK_LANE) --top $(CHECK_TOP) --lane-signoff $(CHECK_LANE_SIGNOFF) \
		--top-signoff $(CHECK_TOP_SIGNOFF) --out $(BUILD)/block_figures.rst $(if $(FIGURES_RUN),--run $(FIGURES_RUN))
