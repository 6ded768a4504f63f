# Global route and repair on routing estimates
# Variables: IN_DB, OUT_DB, SDC, REPORT_DIR, TOP_LAYER, KIT_DIR, CORNERS (SS FF), LAYER_ADJUSTMENT (default 0.25),
# M2_ADJUSTMENT (default 0.45), SCAN_ENABLE_HOLD (default 0), HOLD_MARGIN (ps, default 8), OVER_BLOCKS (default 0),
# CLOCK_BOTTOM_LAYER (default M2)

source flow/common/load.tcl
source flow/common/rc.tcl
set top_layer $::env(TOP_LAYER)
set clock_bottom [expr {[info exists ::env(CLOCK_BOTTOM_LAYER)] ? $::env(CLOCK_BOTTOM_LAYER) : "M2"}]
set_routing_layers -signal M2-$top_layer -clock $clock_bottom-$top_layer

# Leave M2 room for pin access, since nearly every cell pin is reached from it
set layer_adjustment [expr {[info exists ::env(LAYER_ADJUSTMENT)] ? $::env(LAYER_ADJUSTMENT) : 0.25}]
set m2_adjustment [expr {[info exists ::env(M2_ADJUSTMENT)] ? $::env(M2_ADJUSTMENT) : 0.45}]
set_global_routing_layer_adjustment M2-$top_layer $layer_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment

# Read the constraints with the built tree
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Repair hold from the scan enable port with SCAN_ENABLE_HOLD=1. Shift mode times it from the same clock port and
# tree, with the same earliest arrival, so the functional session sees the same hold check; its setup is a 10 ns
# shift path and is left out here.
if {[info exists ::env(SCAN_ENABLE_HOLD)] && $::env(SCAN_ENABLE_HOLD)} {
    set_false_path -setup -from [get_ports scan_en]
} else {
    set_false_path -from [get_ports scan_en]
}

# Repair slews, setup at SS and hold at both corners on placement estimates
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 8}]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement

# Let the router use the layers above hardened blocks with OVER_BLOCKS=1
# FastRoute blocks every layer over an instance of a BLOCK master, whatever its obstructions, so the top crossed a
# lane only through the gaps beside it. While routing, the blocks are taken as COVER masters, whose obstructions
# alone count (M1 to M6 on a lane), and they are BLOCK masters again before the database is written.
set over_blocks {}
if {[info exists ::env(OVER_BLOCKS)] && $::env(OVER_BLOCKS)} {
    foreach lib [[ord::get_db] getLibs] {
        foreach cell [$lib getMasters] {
            if {[$cell getType] eq "BLOCK" && [llength [$cell getObstructions]]} {
                $cell setType COVER
                lappend over_blocks $cell
            }
        }
    }
    puts "global_route: [llength $over_blocks] block masters routed over"

    # Close the gaps between neighbouring blocks to the layers below the top one, so that a net that crosses the
    # blocks goes over them on the top layer. On the top, links that cross from the south channel to the north
    # one otherwise ran 140 um of M3 between two lanes, with up to 513 ps of slew at SS.
    # The gap reaches from one block's obstructions to the next one's, since a block may keep its edges free (1.08 um
    # on a lane), and T8, which closed only the space between the outlines, still ran those links on M3 there
    set blocks [lsort -integer -index 0 [lmap inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "COVER" || [lsearch -exact $over_blocks $master] < 0} continue
        if {[$inst getOrient] ni {R0 MX}} { error "global_route: block [$inst getName] is turned ([$inst getOrient])" }
        set box [$inst getBBox]
        set left [$master getWidth]
        set right 0
        foreach obstruction [$master getObstructions] {
            set left [expr {min($left, [$obstruction xMin])}]
            set right [expr {max($right, [$obstruction xMax])}]
        }
        list [expr {[$box xMin] + $left}] [$box yMin] [expr {[$box xMin] + $right}] [$box yMax]
    }]]
    set um [[ord::get_db_block] getDbUnitsPerMicron]
    set closed 0
    foreach left [lrange $blocks 0 end-1] right [lrange $blocks 1 end] {
        lassign $left lx0 ly0 lx1 ly1
        lassign $right rx0 ry0 rx1 ry1
        set gap [expr {($rx0 - $lx1) / double($um)}]
        if {$gap <= 0 || $gap > 12.0 || $ly0 != $ry0 || $ly1 != $ry1} continue
        set region [list [expr {$lx1 / double($um)}] [expr {$ly0 / double($um)}] [expr {$rx0 / double($um)}] \
            [expr {$ly1 / double($um)}]]
        foreach layer [lrange [lmap l [[ord::get_db_tech] getLayers] {
            if {[$l getType] ne "ROUTING"} continue
            $l getName
        }] 1 end] {
            if {$layer eq $top_layer} break
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
        incr closed
    }
    puts "global_route: $closed gaps between blocks closed below $top_layer"
}

# Route, and stop on overflow
file mkdir $::env(REPORT_DIR)
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

# Repair on the routed estimates and route the changes again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_incremental.rpt

# Report and save
foreach cell $over_blocks { $cell setType BLOCK }
estimate_parasitics -global_routing
source flow/common/report.tcl
write_db $::env(OUT_DB)
