# Dateline-EC top global placement

source flow/common/load.tcl
source flow/common/rc.tcl

# Swap the top's own flip-flops for scan flip-flops
source flow/common/scan_swap.tcl

# Read the functional constraints, then free scan_en
# Repair skips a net under case analysis, so the flow lifts it to have the
# scan_en tree built and the scan paths repaired. Its timing in functional
# mode is cut here only, because sign-off holds it at 0 there and times it
# at 10 ns in shift.
source flow/common/read_sdc.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Split the tie cells' fanout
repair_tie_fanout -separation 0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# Buffer the ports, so each one sees one small load
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Place the intake and the channel registers along the data flow
source flow/top/place_registers.tcl

# Place globally
# At 0.85 the hold buffers found no room among the merge's burst buffers
# (DPL-0036), and routability-driven placement diverged (GPL-0305).
global_placement -timing_driven -density 0.75 -pad_left 1 -pad_right 1

# Release the registers placed by hand, so repair and legalization can move them
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}

# Stitch the chains by location
# Stitching and the scan_en tree remove cells that the placer's repair made,
# so repair goes on in the next stage, on a fresh session.
source flow/top/scan_stitch.tcl

# Rebuild the scan_en buffer tree by location
source flow/top/scan_enable.tcl

# Report
estimate_parasitics -placement
file mkdir $::env(REPORT_DIR)
report_worst_slack -max -digits 1 > $::env(REPORT_DIR)/global_place.txt
report_tns -digits 1 >> $::env(REPORT_DIR)/global_place.txt
puts "global_place: [exec cat $::env(REPORT_DIR)/global_place.txt]"

write_db $::env(OUT_DB)
