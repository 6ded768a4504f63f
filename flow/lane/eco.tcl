# Lane ECO: clock slew on the routed wires
# Variables: IN_DB, SPEF (its extracted wires), OUT_DB, SDC, REPORT_DIR, ROUTE_THREADS, ROUTE_ITERATIONS, KIT_DIR,
# CORNERS (TT)

source flow/common/load.tcl
source flow/common/rc.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set reports $::env(REPORT_DIR)
file mkdir $reports

# Time the extracted wires with the built tree
read_spef $::env(SPEF)
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]

# Find the clock pins over 50 ps at TT, 10 ps under the limit. The router can take a leaf net of the state file
# around the crowded tiles, and one such net read 34 ps on placement estimates and 76 ps once extracted.
set reach [expr {25 * $um}]
set slow [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {[get_property $pin slew_max] <= 50} continue
    set term [sta::sta_to_db_pin $pin]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend slow [list [[$term getNet] getName] [expr {int($x / $reach)}] [expr {int($y / $reach)}]] [list $pin $x $y]
}
set out [open $reports/eco.txt w]
puts $out "clock pins over 50 ps at TT: [tcl::mathop::+ 0 {*}[lmap sinks [dict values $slow] { llength $sinks }]]"
if {![dict size $slow]} {
    close $out
    write_db $::env(OUT_DB)
    exit
}

# Give each group of them a buffer of its own beside them, and place only the new buffers
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
global_route -start_incremental
set changed {}
dict for {key sinks} $slow {
    set net [$block findNet [lindex $key 0]]
    set pins [lmap sink $sinks { lindex $sink 0 }]
    set x [expr {([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]]) / [llength $sinks] / $um}]
    set y [expr {([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]]) / [llength $sinks] / $um}]
    set cell [expr {[llength $pins] > 8 ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name clkbuf_eco \
        -net_name clknet_eco
    lappend changed $net
    puts $out [format "%d pins of %s buffered at (%.1f %.1f)" [llength $pins] [lindex $key 0] $x $y]
}
close $out
puts "eco: [exec cat $reports/eco.txt]"
global_connect
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }

# Route the changed nets again; the new nets have no wires yet
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $reports/route_drc.rpt -verbose 1

# Count the markers left
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set report [open $reports/route_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $report
}
puts "eco: $markers markers left"
write_db $::env(OUT_DB)
