# Top slew repair on the ECO's wires
# Variables: IN_DB, SPEF (the ECO's extracted wires), OUT_DB, SDC, SDC_EXPECTED, CORNERS (SS TT FF), REPORT_DIR,
# ROUTE_THREADS, ROUTE_ITERATIONS, KIT_DIR, SLEW_FIND_PS (default 300)
#
# The ECO decides its slew repair on the route stage's wires and then routes every net again, so a net can come out
# of it over the 320 ps limit. Run R10 did at sign-off: a BUFx24 that drives 123 loads in the latent stream's head
# read 369 ps at FF, and three nets to one or two loads, whose wires ran longer after the ECO, read up to 353 ps
# at SS. This stage reads the ECO's own wires at every corner, gives a net over the finding level buffers for its
# loads, places only the new buffers, and routes their nets globally on the other nets' guides. It then routes every
# signal net again in detail, as the ECO does: with the other wires kept, the router stopped on a pin of an unchanged
# net without an access point (DRT-1231), in runs T7 and T8 and in this stage's first two tries on R10's database.
# The trim stages then read the wires extracted from its database.

source flow/common/load.tcl
source flow/common/rc.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
file mkdir $::env(REPORT_DIR)
set out [open $::env(REPORT_DIR)/slew.txt w]
proc note {text} {
    puts $::out $text
    puts "slew: $text"
}

# Time the ECO's wires at each corner
foreach corner $corners {
    if {[llength $corners] > 1} { read_spef -corner $corner $::env(SPEF) } else { read_spef $::env(SPEF) }
}
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Nets with a pin over the finding level at any corner, with the worst slew of each
set find_ps [expr {[info exists ::env(SLEW_FIND_PS)] ? $::env(SLEW_FIND_PS) : 300}]
set_max_transition $find_ps [current_design]
proc found_nets {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> name slew]} continue
        set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $name]]
        if {![llength $pin]} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set worst [expr {[dict exists $nets [$net getName]] ? max([dict get $nets [$net getName]], $slew) : $slew}]
        dict set nets [$net getName] $worst
    }
    return $nets
}
set found [found_nets]
note "[dict size $found] nets over $find_ps ps at [join $corners {, }]"

# A point of the lanes' boxes
proc inside_lane {x y} {
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ne "COVER"} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}
proc pin_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {x y pin} loads across the wider spread until each group has at most size loads
proc split_loads {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 $half-1] $size] [split_loads [lrange $sorted $half end] $size]]
}

# The point halfway along an L from a to b, the horizontal leg first or the vertical one, outside the lanes
proc halfway {a b} {
    lassign $a ax ay
    lassign $b bx by
    set dx [expr {abs($bx - $ax)}]
    set dy [expr {abs($by - $ay)}]
    set half [expr {($dx + $dy) / 2}]
    set sx [expr {$bx >= $ax ? 1 : -1}]
    set sy [expr {$by >= $ay ? 1 : -1}]
    foreach first {x y} {
        if {$first eq "x"} {
            set point [expr {$half <= $dx ? [list [expr {$ax + $sx * $half}] $ay] : \
                [list $bx [expr {$ay + $sy * ($half - $dx)}]]}]
        } else {
            set point [expr {$half <= $dy ? [list $ax [expr {$ay + $sy * $half}]] : \
                [list [expr {$ax + $sx * ($half - $dy)}] $by]}]
        }
        if {![inside_lane {*}$point]} { return $point }
    }
    return ""
}

set group_size 24
set many_buffer BUFx12f_ASAP7_75t_L
set long_buffer BUFx6f_ASAP7_75t_L

# Keep routes out of the lanes' free edges as the ECO does, route over the lanes on M7, and follow the changes
source flow/top/block_edges.tcl
set edge_boxes [block_edge_boxes]
note "routing blockages beside the lanes: [add_block_edge_blockages]"
set over_blocks {}
foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
        if {[$cell getType] eq "BLOCK" && [llength [$cell getObstructions]]} {
            $cell setType COVER
            lappend over_blocks $cell
        }
    }
}
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set changed [dict create]
set added 0
dict for {name slew} $found {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } elseif {[$term isInputSignal]} {
            lassign [pin_centre $term] x y
            lappend loads [list $x $y [get_pins [string map {"[" "\\[" "]" "\\]"} [[$term getInst] getName]/[[$term getMTerm] getName]]]]
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        note "$name: $slew ps, no driver or load, left as it is"
        continue
    }
    set source [pin_centre $driver]
    dict set changed $name $net

    # Many loads: a buffer at the middle of each group; few: one buffer halfway to their middle
    if {[llength $loads] > 8} {
        set groups [split_loads $loads $group_size]
        set cell $many_buffer
    } else {
        set groups [list $loads]
        set cell $long_buffer
    }
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        set location [expr {[llength $groups] > 1 ? [list $x $y] : [halfway $source [list $x $y]]}]
        if {$location eq ""} { set location [list $x $y] }
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $group { lindex $load 2 }] \
            -location [list [expr {[lindex $location 0] / double($um)}] [expr {[lindex $location 1] / double($um)}]] \
            -buffer_name slew_fix -net_name slew_fix_net]
        incr added
    }
    note [format "%s: %.1f ps, %d loads from %s (%s), %d %s" $name $slew [llength $loads] \
        [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [llength $groups] $cell]
}

# Place the new buffers alone, 2 um clear of the blockages beside the lanes, as the ECO does
set keep_outs {}
foreach box $edge_boxes {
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
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
}
note "buffers added: $added, nets to route again: [dict size $changed]"

# Route the changed nets globally, then every signal net in detail
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/slew_congestion.rpt
foreach cell $over_blocks { $cell setType BLOCK }
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
note "wires cleared for detailed routing: $cleared nets"
set_thread_count $::env(ROUTE_THREADS)
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $::env(REPORT_DIR)/slew_drc.rpt -verbose 1
note "routing blockages beside the lanes taken off: [remove_block_edge_blockages]"
set markers 0
if {[file exists $::env(REPORT_DIR)/slew_drc.rpt]} {
    set report [open $::env(REPORT_DIR)/slew_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $report
}
note "$markers markers left"
close $out
write_db $::env(OUT_DB)
