# Dateline-EC top placement

source flow/common/load.tcl
source flow/common/rc.tcl

# Read the functional constraints, then free scan_en, as in global placement
source flow/common/read_sdc.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at SS
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement

# Repair the slews that setup repair and legalization left
estimate_parasitics -placement
repair_design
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
