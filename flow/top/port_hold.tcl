# Top port-path hold on the built tree
# Variables: IN_DB, OUT_DB, SDC, SDC_EXPECTED, CORNERS, PORT_GROUP (core or registers), HOLD_MARGIN (ps),
# SETUP_MARGIN (ps), REPORT_DIR, KIT_DIR
#
# Port paths get no reconvergence pessimism removal, so their hold delay is placed here, on propagated clocks and
# before routing, rather than mended after it. The core clock's inputs are repaired with SS and FF loaded, so that
# each delay keeps its setup margin at SS. The register clock is generated, and with several corners loaded its
# latency at FF takes the SS delays, so its inputs are repaired in a session with FF alone; their setup at SS has
# over 900 ps to spare.

source flow/common/load.tcl
source flow/common/rc.tcl
set group $::env(PORT_GROUP)
set hold_margin $::env(HOLD_MARGIN)
set setup_margin $::env(SETUP_MARGIN)
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]

# Time the scan inputs as shift does, with scan_en free; the ECO delays scan_en itself at its port buffer
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Leave only the paths from this group's input ports to be repaired
# These exceptions scope the repair in this session only; sign-off reads the committed constraints.
set slave_inputs [get_ports -filter "direction == input" {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* s_axil_aresetn}]
set core_inputs [get_ports -filter "direction == input" {s_axis_* m_axi_* rst_n scan_in*}]
set_false_path -hold -from [all_registers]
set_false_path -hold -from [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
set_false_path -hold -from [expr {$group eq "core" ? $slave_inputs : $core_inputs}]

# Use the delay cells whose SS delay is the least multiple of their FF delay: the super-low threshold buffers
# and hold cells take 1.63 to 1.75 times it, regular threshold ones 1.89 to 2.10 (Liberty, 10 ps slew, 5.8 fF)
set delay_cells {*/BUFx3_ASAP7_75t_SL */BUFx4_ASAP7_75t_SL */HB1xp67_ASAP7_75t_SL */HB2xp67_ASAP7_75t_SL
    */HB3xp67_ASAP7_75t_SL */HB4xp67_ASAP7_75t_SL}
set_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_* */HB*_ASAP7_75t_*}]
unset_dont_use [get_lib_cells $delay_cells]
estimate_parasitics -placement

# Report the group's worst hold and setup before and after
file mkdir $::env(REPORT_DIR)
set out [open $::env(REPORT_DIR)/port_hold_$group.txt w]
proc group_slack {min_max inputs} {
    set paths [find_timing_paths -from $inputs -path_delay $min_max -group_path_count 1]
    if {![llength $paths]} { error "port_hold: no $min_max path from the $::group group's inputs" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
set inputs [expr {$group eq "core" ? $core_inputs : $slave_inputs}]
proc note {text} {
    puts $::out $text
    puts "port_hold: $text"
}
set label [expr {$group eq "core" ? "core clock inputs" : "register clock inputs"}]
note "$label at $corners before: hold [group_slack min $inputs] ps, setup [group_slack max $inputs] ps"

# Repair, then legalize the new cells next to their registers
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 5 -verbose
detailed_placement
estimate_parasitics -placement
note "$label at $corners after: hold [group_slack min $inputs] ps, setup [group_slack max $inputs] ps"
close $out
write_db $::env(OUT_DB)
