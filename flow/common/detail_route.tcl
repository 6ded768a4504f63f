# Detailed route
# Variables: IN_DB, OUT_DB, REPORT_DIR, TOP_LAYER, ROUTE_THREADS, ROUTE_ITERATIONS (default 3), KIT_DIR

source flow/common/load.tcl
set_thread_count $::env(ROUTE_THREADS)
file mkdir $::env(REPORT_DIR)

# Route on the global guides, in three passes unless ROUTE_ITERATIONS says otherwise
# The lane's later passes once took 15 to 50 minutes each for under a hundred markers, so the router stops after
# the third by default, and the markers left stand in sign-off's routing check.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 3}]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
detailed_route -droute_end_iter $iterations -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# Count the markers that the router left; sign-off's routing check lists them, so the flow goes on
set markers 0
if {[file exists $::env(REPORT_DIR)/route_drc.rpt]} {
    set report [open $::env(REPORT_DIR)/route_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $report
}
puts "detail_route: $markers markers left"
write_db $::env(OUT_DB)
if {$markers > 0} { puts "detail_route: WARNING $markers violations left, see $::env(REPORT_DIR)/route_drc.rpt" }
