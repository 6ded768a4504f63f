# Lane global placement
# Variables: IN_DB, OUT_DB, SDC, REPORT_DIR, KIT_DIR

source flow/common/load.tcl
source flow/common/rc.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# Swap to scan flip-flops before any cell is placed
source flow/common/scan_swap.tcl

# Read the constraints and stop where they leave a path untimed
source flow/common/read_sdc.tcl

# Buffer the ports, so each one sees one small load
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Buffer the scan enable by hand, because buffer_ports skips an input held by case analysis
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_en_buffer -net_name scan_en_buffered

# Place by wire length and timing
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Stitch the chains by location
source flow/common/scan_stitch.tcl
estimate_parasitics -placement

# Report
file mkdir $::env(REPORT_DIR)
report_worst_slack -max -digits 1 > $::env(REPORT_DIR)/global_place.txt
report_tns -digits 1 >> $::env(REPORT_DIR)/global_place.txt
puts "global_place: [exec cat $::env(REPORT_DIR)/global_place.txt]"

write_db $::env(OUT_DB)
