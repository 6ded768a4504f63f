# Top ECO: slew and capacitance on the extracted wires
# Sourced by flow/top/eco.tcl inside its incremental global route, with the extracted wires read.
#
# Run T13 (commit d192b54) called repair_design here. With extracted wires and no estimate for the nets that it
# splits (EST-0027), it put 9 HB1xp67 beside the drivers of long nets, and once routed they drove up to 43 fF: 15
# pins went over the 320 ps slew limit at SS, worst 754 ps. Routed and extracted, T13's long nets before the ECO
# read up to 380 ps, and their drivers barely mattered (a BUFx3 and a BUFx16f both read about 335 ps over 160 to
# 190 um): the wire's resistance and its coupling to the neighbouring tracks set the slew.
# So each net found here gets twice the spacing on M2 to M7, which the clock tree's root nets also have, and a
# net to one load a BUFx6f midway, where the middle lies outside the lanes, or else beside its driver. A net to
# several loads gets the buffer beside a driver that is a lane's pin or a flip-flop, whose drive is weak and can't
# be sized, and up to 8 loads; a plain buffer that drives more than 8 loads becomes a BUFx24; else only the spacing. Run T14 took the lanes for plain cells here (the ECO makes
# their masters covers, to route over them), so its buffers went to the lanes' corners, 130 um from the pins.

set slew_find_ps [expr {[info exists ::env(SLEW_FIND_PS)] ? $::env(SLEW_FIND_PS) : 270}]
set slew_buffer BUFx6f_ASAP7_75t_L
set slew_driver BUFx24_ASAP7_75t_L
create_ndr -name eco_slew_spacing -spacing {M2:M7 *2}

# Nets with a pin over the finding level, or a driver over its capacitance limit
proc slew_nets {level} {
    set_max_transition $level [current_design]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $name]]
        if {![llength $pin]} continue
        set sta_net [get_nets -of_objects $pin]
        set net [sta::sta_to_db_net $sta_net]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        dict set nets [$net getName] $sta_net
    }
    return [dict values $nets]
}

proc is_lane {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master getType] eq "COVER"}]
}
proc inside_lane {x y} {
    foreach inst [$::block getInsts] {
        if {![is_lane $inst]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

set slew_found [slew_nets $slew_find_ps]
set slew_buffers 0
set slew_ndr_nets {}
set slew_rule [$block findNonDefaultRule eco_slew_spacing]
foreach sta_net $slew_found {
    set net [sta::sta_to_db_net $sta_net]
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    set pins {}
    set loads {}
    foreach pin [get_pins -of_objects $sta_net] {
        if {[get_property $pin direction] ne "input"} continue
        lappend pins $pin
        lappend loads [sta::sta_to_db_pin $pin]
    }
    if {$driver eq "" || ![llength $loads]} {
        lappend slew_ndr_nets $net
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # Where the driver's pin is, outside the lane's edge for a lane's pin
    set pin_box [$driver getBBox]
    set dx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set dy [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set weak [expr {![string match BUF* $master]}]
    if {[is_lane $inst]} {
        set lane_box [$inst getBBox]
        set dy [expr {$dy - [$lane_box yMin] < [$lane_box yMax] - $dy ? \
            [$lane_box yMin] - round(2.0 * $um) : [$lane_box yMax] + round(2.0 * $um)}]
        set weak 1
    }
    set location ""
    if {[llength $loads] == 1} {
        set load_box [[lindex $loads 0] getBBox]
        set x [expr {($dx + ([$load_box xMin] + [$load_box xMax]) / 2) / 2}]
        set y [expr {($dy + ([$load_box yMin] + [$load_box yMax]) / 2) / 2}]
        set location [expr {[inside_lane $x $y] ? [list $dx $dy] : [list $x $y]}]
    } elseif {$weak && [llength $loads] <= 8} {
        set location [list $dx $dy]
    }
    set before_name [$net getName]
    # A net to many loads from a plain buffer gets the largest buffer in its place: in run T19, net15669 from a
    # BUFx10 to 107 loads in u_stream's head had only the spacing and read 323 ps at SS and 332 ps at FF in sign-off
    set upsized ""
    if {$location eq "" && !$weak && [llength $loads] > 8 && [string match BUFx* $master] \
            && $master ne $slew_driver} {
        replace_cell [$inst getName] $slew_driver
        set upsized $slew_driver
    }
    if {$location ne ""} {
        insert_buffer -buffer_cell $slew_buffer -load_pins $pins \
            -location [list [expr {[lindex $location 0] / $um}] [expr {[lindex $location 1] / $um}]] \
            -buffer_name slew_eco -net_name slew_eco_net
        incr slew_buffers
        lappend slew_ndr_nets [[lindex $loads 0] getNet]
    }
    lappend slew_ndr_nets $net
    note [format "slew: %s from %s (%s), %d loads, %s" $before_name [$inst getName] $master [llength $loads] \
        [expr {$location ne "" ? "BUFx6f at [lmap v $location { format %.1f [expr {$v / $um}] }] and spacing" : \
            ($upsized ne "" ? "driver now $upsized, and spacing" : "spacing only")}]]
}
# Nets named in ECO_PLAIN_NETS keep the default spacing: the incremental global route of this OpenROAD build stopped
# with GRT-0183 (heap underflow in its 3D maze router) on such a net with the rule, and top.mk then runs the stage
# again with the net named here (run R5: net17671)
set plain_nets [expr {[info exists ::env(ECO_PLAIN_NETS)] ? $::env(ECO_PLAIN_NETS) : ""}]
set spaced 0
foreach net $slew_ndr_nets {
    if {[$net getName] in $plain_nets} {
        note "slew: [$net getName] keeps the default spacing (ECO_PLAIN_NETS)"
        continue
    }
    $net setNonDefaultRule $slew_rule
    incr spaced
}
note "slew: [llength $slew_found] nets over $slew_find_ps ps at SS, $slew_buffers buffers, $spaced nets at twice the spacing"
