# Lane clock latency for the top's tree
# Variables: IN_DB (the lane's final database), SPEF (empty to estimate from placement), SDC (the lane's),
# CORNERS (one corner), OUT_FILE, KIT_DIR

source flow/common/load.tcl
source flow/common/rc.tcl
source flow/top/clock_arrivals.tcl
if {[llength $corners] != 1} { error "lane_latency: one corner per session, not $corners" }

# Time the lane as its views were written, with extracted wires, the tree built and no drivers on its inputs
# The clk port's driver adds its delay to every register's latency: runs T9 to T12, which kept it, aimed the lanes'
# clock pins 25 to 30 ps early, and their channel registers read up to 74.0 ps late against the lanes' registers in
# flat timing and in the views alike.
if {$::env(SPEF) ne ""} { read_spef $::env(SPEF) }
set ::clock_tree_built 1
set sdc_without_drivers 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq ""} { estimate_parasitics -placement }

# Average the clock arrival over the registers that the lane's ports start or end at
set registers {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    lappend registers [register_clock_pin [$path_end pin]]
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend registers [register_clock_pin [get_property $path_end startpoint]]
}
set registers [lsearch -all -inline -not -exact [lsort -unique $registers] ""]
lassign [spread $registers] count mean least most
lassign [spread [lmap pin [get_pins -hierarchical */CLK] { get_full_name $pin }]] all_count all_mean
puts [format "lane_latency: %s, %d port registers at %.1f ps (%.1f to %.1f), all %d registers at %.1f ps" \
    $corners $count $mean $least $most $all_count $all_mean]
set out [open $::env(OUT_FILE) w]
puts $out [format "%s %.1f" $corners $mean]
close $out
