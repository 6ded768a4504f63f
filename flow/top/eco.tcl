# Top ECO: clock balance, setup, slew and hold on the routed, extracted wires
# Variables: IN_DB, SPEF (its extracted wires), OUT_DB, SDC, REPORT_DIR, ROUTE_THREADS, ROUTE_ITERATIONS, KIT_DIR,
# CORNERS (SS FF), HOLD_MARGIN (ps, default 5), SCAN_ENABLE_HOLD (default 0),
# BALANCE (the clock balance stage's pads, none when empty), SLEW_FIND_PS (default 270), ECO_GLOBAL_ROUTE
# (incremental, the default, or full; with full, LAYER_ADJUSTMENT and M2_ADJUSTMENT as at the global route stage)

source flow/common/load.tcl
source flow/common/rc.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports

# Time the extracted wires at each corner with the built tree
foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]

# Take the lanes' clock-to-output 15% early for hold in this session, in place of 5%: the lane's timing model
# reads it up to 34 ps later than flat timing of both levels (run L8 in run T17, make check-lane-abstract), so a
# hold path from a lane into its channel registers passed here by 17 ps and missed flat by 21 ps
set_timing_derate -early -cell_delay 0.85 [get_cells u_lane*]

# Time shift paths too, as the global route stage does: scan_en is free, and its own paths are left out unless
# SCAN_ENABLE_HOLD=1 asks for their hold
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(SCAN_ENABLE_HOLD)] && $::env(SCAN_ENABLE_HOLD)} {
    set_false_path -setup -from [get_ports scan_en]
} else {
    set_false_path -from [get_ports scan_en]
}

set out [open $reports/eco.txt w]
proc note {text} {
    puts $::out $text
    puts "eco: $text"
}
proc worst {min_max} { return [format %.1f [expr {[sta::worst_slack_cmd $min_max] * 1e12}]] }
note "before: setup [worst max] ps, hold [worst min] ps"

# Repair hold with the delay cells too, which the rest of the flow keeps for nothing
# The global route stage's repair stopped on some port paths with chains of BUFx2; a delay cell gives more delay a
# cell on the same wire.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5}]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
# Route over the lanes on M7, as the global route stage does, and follow the changes from here on
set over_blocks {}
foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
        if {[$cell getType] eq "BLOCK" && [llength [$cell getObstructions]]} {
            $cell setType COVER
            lappend over_blocks $cell
        }
    }
}
# The global route of the changes: incremental routes only the changed nets, over the other nets' guides from the
# route stage; full routes every net again as the global route stage does, with its layer adjustments and its
# gaps between the lanes closed below M7. In run R7 the incremental route gave a changed net two loads within
# 20 um 236 guide boxes, a staircase of one-cell M2 and M3 steps along the north channel (14,030 ohm once routed
# in detail, against 2,004 ohm on the route stage's wires), and a full route on the same database gave it 16
# (runs/clock_latency.rst).
set eco_route [expr {[info exists ::env(ECO_GLOBAL_ROUTE)] ? $::env(ECO_GLOBAL_ROUTE) : "incremental"}]
if {$eco_route ni {incremental full}} { error "eco: ECO_GLOBAL_ROUTE is incremental or full, not $eco_route" }
if {$eco_route eq "incremental"} { global_route -start_incremental }
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set um [expr {double([$block getDbUnitsPerMicron])}]

# Pad the clock taps that the clock balance stage found early on the extracted tree, with the clock tree stage's pad
if {[info exists ::env(BALANCE)] && $::env(BALANCE) ne ""} {
    set file [open $::env(BALANCE)]
    set requests [split [string trim [read $file]] "\n"]
    close $file
    foreach request $requests {
        if {[string trim $request] eq ""} continue
        lassign $request tap count
        set inst [$block findInst $tap]
        if {$inst eq "NULL"} { error "eco: no clock tap $tap" }
        for {set i 0} {$i < $count} {incr i} {
            set box [$inst getBBox]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $tap/A] \
                -location [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}]] \
                -buffer_name clock_pad_eco -net_name clock_pad_eco_net
            [[$inst findITerm A] getNet] setSigType CLOCK
        }
        note "clock: $count pads in front of $tap"
    }
    note "after clock pads: setup [worst max] ps, hold [worst min] ps"
}

# Swap hold cells on paths short of setup for a lower threshold, then size the cells of what still misses setup,
# without buffers, so that every net keeps its pins. A resized cell's nets lose their extracted wires in this
# session, so the wires are read again afterwards; then the readings below hold again.
source flow/top/eco_swap.tcl
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap \
    -skip_last_gasp -max_passes 5 -verbose
foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
note "after setup swaps and sizing, wires read again: setup [worst max] ps, hold [worst min] ps"

# Slew and capacitance: wider spacing and a buffer for each net near the limit (flow/top/eco_slew.tcl)
source flow/top/eco_slew.tcl
note "after slew repair: setup [worst max] ps, hold [worst min] ps"

# Keep 25 ps of setup slack behind the hold repair, because every net is routed again afterwards: with no margin,
# run T10's stream input paths went from the repair's 0 ps to -29.9 ps once extracted.
# Regular threshold cells take 1.9 to 2.1 times their FF delay at SS, low and super-low threshold ones 1.7 to 1.9
set regular [get_lib_cells {*/BUF*_ASAP7_75t_R */HB*_ASAP7_75t_R}]
set_dont_use $regular
repair_timing -hold -hold_margin $hold_margin -setup_margin 25 -max_buffer_percent 10 -verbose

proc port_hold_slack {port} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

# Delay scan_en at its port buffer, which serves every scan enable pin at once
# scan_en is held at 0 in functional mode and has a 10 ns path in shift, so only its hold is timed.
if {[info exists ::env(SCAN_ENABLE_HOLD)] && $::env(SCAN_ENABLE_HOLD)} {
    set enable_net [[$block findBTerm scan_en] getNet]
    set port_buffer ""
    foreach term [$enable_net getITerms] {
        if {[$term isInputSignal]} { set port_buffer $term }
    }
    set box [[$port_buffer getInst] getBBox]
    set location [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}]]
    for {set count 0} {$count < 8 && [port_hold_slack scan_en] < $hold_margin} {incr count} {
        set load [get_pins "[[$port_buffer getInst] getName]/[[$port_buffer getMTerm] getName]"]
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $load] \
            -location $location -buffer_name scan_enable_delay -net_name scan_enable_delay_net
        set enable_net [[$block findBTerm scan_en] getNet]
        foreach term [$enable_net getITerms] {
            if {[$term isInputSignal]} { set port_buffer $term }
        }
    }
    note "scan_en: $count delay cells at its port, hold slack [format %.1f [port_hold_slack scan_en]] ps"
}

# Mend what the repair left (RSZ-0064): a buffer in front of each endpoint that still misses hold, one a round for up to twelve rounds and one an endpoint. The buffer
# is a super-low threshold BUFx2, which gives about 11 ps at FF for 23 ps at SS. Run T11 mended with HB1xp67,
# whose weak output cost up to 60 ps at SS and 14 ps more setup time at the flip-flop, and took s_axis_tdata[1] into
# u_stream.u_spare.q[1] from 50 ps of setup slack to -28.0 ps. An endpoint takes a buffer only with
# MEND_SETUP_SLACK ps of setup slack at SS, since every net is routed again afterwards, which moved the input
# ports' setup slack by up to 20 ps in run T9. Taking a cell back with remove_buffers stopped the incremental
# global route (GRT-0703).
set mend_setup [expr {[info exists ::env(MEND_SETUP_SLACK)] ? $::env(MEND_SETUP_SLACK) : 50}]
# One cell an endpoint: a cell's new nets have no extracted wire in this session, and the net that it splits loses
# its own, so a second round read the setup of a mended endpoint about 50 ps too hopeful. In run T15 two rounds put
# two cells in front of u_stream.u_spare.q[13], both legalized tens of um away in the full intake region, and the
# stream input missed setup by 30 ps once extracted.
set mended 0
set mended_ends [dict create]
for {set round 1} {$round <= 12} {incr round} {
    set ends {}
    foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        lappend ends [get_property $end endpoint]
    }
    # Sort by name: timer pin handles hold memory addresses, which change from run to run
    set ends [lmap entry [lsort -unique -index 0 [lmap pin $ends { list [get_full_name $pin] $pin }]] { lindex $entry 1 }]
    if {![llength $ends]} break
    set inserted 0
    foreach pin $ends {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slack_max] < $mend_setup} continue
        set pin_name [get_full_name $pin]
        if {[dict exists $mended_ends $pin_name]} continue
        dict set mended_ends $pin_name 1
        set term [sta::sta_to_db_pin $pin]
        set box [[$term getInst] getBBox]
        set location [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}]]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list $pin] -location $location \
            -buffer_name hold_eco -net_name hold_eco_net
        incr inserted
    }
    note "round $round: [llength $ends] endpoints short of hold, $inserted delay cells added"
    incr mended $inserted
    if {!$inserted} break
}

# Place only the new buffers, then free the rest again
set added {}
set resized {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
note "hold buffers added: [llength $added], cells resized: [llength $resized]"
# A free site on each side of a new cell keeps its neighbours' pins reachable: without it the router stopped with
# DRT-1231 on a scan enable pin beside one of them
global_connect
if {[llength $added]} { set_placement_padding -instances [get_cells [lmap inst $added { $inst getName }]] -left 1 -right 1 }
foreach inst $resized { $inst setPlacementStatus PLACED }
# Keep new and resized cells 2 um clear of the routing blockages beside the lanes: in run T14, buffers legalized
# against lane 5's east edge and lane 0's west edge left 12 markers, their pins reachable only through a blockage
source flow/top/block_edges.tcl
set keep_outs {}
foreach box [block_edge_boxes] {
    lassign $box x0 y0 x1 y1
    lappend keep_outs [odb::dbBlockage_create $block [expr {$x0 - round(2.0 * $um)}] $y0 \
        [expr {$x1 + round(2.0 * $um)}] $y1]
}
detailed_placement
foreach blockage $keep_outs { odb::dbBlockage_destroy $blockage }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
note "after placement: setup [worst max] ps, hold [worst min] ps (on the old wires)"
foreach end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    note "  still under 0 ps of hold: [get_full_name [get_property $end endpoint]] [format %.1f [get_property $end slack]] ps"
}
if {![llength $added] && ![llength $resized]} {
    if {$eco_route eq "incremental"} { global_route -end_incremental }
    foreach cell $over_blocks { $cell setType BLOCK }
    source flow/top/block_edges.tcl
    note "routing blockages beside the lanes taken off: [remove_block_edge_blockages]"
    close $out
    write_db $::env(OUT_DB)
    exit
}

# Route the nets of every new or resized cell again globally
set changed [dict create]
foreach inst [concat $added $resized] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed [$net getName] $net
    }
}
foreach net $slew_ndr_nets { dict set changed [$net getName] $net }
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {$eco_route eq "full"} {
    set_global_routing_layer_adjustment M2-M7 $::env(LAYER_ADJUSTMENT)
    set_global_routing_layer_adjustment M2 $::env(M2_ADJUSTMENT)
    source flow/common/block_gaps.tcl
    note "gaps between the lanes closed below M7: [close_block_gaps M7 $over_blocks]"
    global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt
    note "every net routed again globally, [dict size $changed] of them changed"
} else {
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    note "nets routed again globally: [dict size $changed]"
}
foreach cell $over_blocks { $cell setType BLOCK }

# Then route every signal net again in detail on its guides. With the other wires kept, the router stopped with
# DRT-1231 (a pin without access point) on pins whose nets had not changed, in runs T7 and T8, also with the nets
# of the new cells' neighbours routed again.
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
note "wires cleared for detailed routing: $cleared nets"

# The clock tree stage's blockages beside the lanes keep these routes out of the lanes' free edges and the gaps
# between them (flow/top/block_edges.tcl); they come off before the database is written
source flow/top/block_edges.tcl

set_thread_count $::env(ROUTE_THREADS)
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $reports/route_drc.rpt -verbose 1
note "routing blockages beside the lanes taken off: [remove_block_edge_blockages]"

# Count the markers left
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set report [open $reports/route_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $report
}
note "$markers markers left"
close $out
write_db $::env(OUT_DB)
