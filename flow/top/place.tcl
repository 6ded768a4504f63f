# Dateline-EC top placement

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

# Place globally
# The top's cells fill about a tenth of the free area, packed at the east
# end and along the channels, so a density of 0.6 keeps them near their lanes.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
detailed_placement

# Repair setup at SS
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# Name the part of the die that a cell on a reported path is in
set lane_boxes [lsort -integer -index 0 [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] [$inst getBBox] [$inst getName]] : [continue]}
}]]
set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set lanes_west [expr {[[lindex $lane_boxes 0 1] xMin] / $um}]
set lanes_east [expr {[[lindex $lane_boxes end 1] xMax] / $um}]
set lanes_south [expr {[[lindex $lane_boxes 0 1] yMin] / $um}]
set lanes_north [expr {[[lindex $lane_boxes 0 1] yMax] / $um}]
proc path_region {x y} {
    if {$x < $::lanes_west} { return intake }
    if {$x > $::lanes_east} { return east }
    if {$y > $::lanes_north} { return north }
    if {$y < $::lanes_south} { return south }
    foreach entry $::lane_boxes {
        set box [lindex $entry 1]
        if {$x * $::um >= [$box xMin] && $x * $::um <= [$box xMax]} { return [lindex $entry 2] }
    }
    return gap
}

# Report timing, utilization and cells
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
file mkdir $reports
source flow/common/report.tcl
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_endpoints.txt

source flow/common/picture.tcl
write_db $::env(OUT_DB)
