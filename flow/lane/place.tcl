# Lane detailed placement
# Variables: IN_DB, OUT_DB, SDC, REPORT_DIR, PICTURE_BOXES, KIT_DIR

source flow/common/load.tcl
source flow/common/rc.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
source flow/common/read_sdc.tcl

# Repair slew, capacitance and fanout on the placed netlist. The scan enable is left free meanwhile, because the
# repair skips a net held by case analysis and the enable needs its buffer tree for shift.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing, utilization and cells, and draw the layout
source flow/common/report.tcl
source flow/common/picture.tcl

write_db $::env(OUT_DB)
