# Top trim, first part: the register clock's balance on the wires that the ECO left, by the threshold of its pads
# Variables: IN_DB (the ECO's database), SPEF (its extracted wires), OUT_DB, SDC, SDC_EXPECTED, CORNERS (SS alone),
# REPORT_DIR, KIT_DIR, BALANCE_GOAL_PS (default 6)
#
# The clock balance stage reads the tree on the route stage's wires, and the ECO then routes every net again. In
# release run R1 the register clock's branch (clock_axil_branch_5_net, 52 um, mostly M6) had 59 vias in series on
# the route stage's wires and 16 on the ECO's: 4,961 against 3,320 ohm, and 105.1 against 76.0 ps at SS for the
# stage that it drives. The balance stage read the AXI4-Lite registers 40.7 ps after their clk partners, the final
# wires 23.1 ps after (make check-targets; at most 20). This stage reads the ECO's own wires and moves the register
# clock by its pads' threshold voltage: a pad (BUFx4) takes 24.5 ps at SS in the low threshold and 21.0 ps in the
# super-low one (the kit's Liberty at 12 ps slew and 0.6 fF), and the two have one layout footprint, so no wire
# changes and the extraction stays valid.

source flow/common/load.tcl
source flow/common/rc.tcl
if {[llength $corners] != 1} { error "trim_balance: one corner per session, not $corners" }
read_spef $::env(SPEF)
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set goal [expr {[info exists ::env(BALANCE_GOAL_PS)] ? $::env(BALANCE_GOAL_PS) : 6.0}]
file mkdir $::env(REPORT_DIR)
set out [open $::env(REPORT_DIR)/trim_balance.txt w]
proc note {text} {
    puts $::out $text
    puts "trim_balance: $text"
}

# The registers on each side of the paths between the two clocks, and their latency midway between early and
# late, as make check-targets measures them (the constraints' own clock arrival procedures)
proc register_latency {} {
    set latency [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            dict set latency [get_full_name [$pin instance]] [list $clock [expr {[lindex [dict values $corners] 0] * 1e12}]]
        }
    }
    return $latency
}
set latency [register_latency]
proc exchanging {from to} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -from [get_clocks $from] -to [get_clocks $to]] {
        lappend ends [get_property $path_end endpoint]
    }
    set found [lmap pin $ends { get_full_name [$pin instance] }]
    if {[llength $ends]} {
        foreach instance [sta::find_fanin_insts $ends 1 1 0 0 0 0] {
            set name [get_full_name $instance]
            if {[dict exists $::latency $name] && [lindex [dict get $::latency $name] 0] eq $from} { lappend found $name }
        }
    }
    return $found
}
set exchange [lsort -unique [concat [exchanging clk axil_clk] [exchanging axil_clk clk]]]
proc lead {} {
    set latency [register_latency]
    foreach clock {clk axil_clk} { set times($clock) {} }
    foreach name $::exchange {
        if {![dict exists $latency $name]} continue
        lassign [dict get $latency $name] clock time
        if {$clock in {clk axil_clk}} { lappend times($clock) $time }
    }
    foreach clock {clk axil_clk} {
        if {![llength $times($clock)]} { error "trim_balance: no $clock register exchanges data with the other clock" }
        set mean($clock) [expr {[tcl::mathop::+ {*}$times($clock)] / double([llength $times($clock)])}]
        set ::counts($clock) [llength $times($clock)]
    }
    return [expr {$mean(axil_clk) - $mean(clk)}]
}

# The pads in front of the register clock's tap, nearest the tap first
set pads {}
set inst [$block findInst clock_tap_axil]
if {$inst eq "NULL"} { error "trim_balance: no clock_tap_axil" }
while 1 {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match clock_pad* [$driver getName]]} break
    lappend pads $driver
    set inst $driver
}
note "[llength $pads] pads in front of clock_tap_axil: [lmap pad $pads { [$pad getMaster] getName }]"

set start [lead]
note [format "before: axil_clk minus clk %+.1f ps at %s over %d and %d registers, goal %.1f" $start $corners \
    $counts(axil_clk) $counts(clk) $goal]

# Swap pads one at a time to the super-low threshold while the register clock reads late, or to the regular one
# while it reads early; a swap drops the extracted wires of the pad's two short nets, so read them again after
set swapped 0
foreach pad $pads {
    set now [lead]
    set master [[$pad getMaster] getName]
    if {$now > $goal && [regexp {^(.*)_ASAP7_75t_L$} $master -> kind]} {
        set new ${kind}_ASAP7_75t_SL
    } elseif {$now < -$goal && [regexp {^(.*)_ASAP7_75t_L$} $master -> kind]} {
        set new ${kind}_ASAP7_75t_R
    } else {
        break
    }
    replace_cell [$pad getName] $new
    read_spef $::env(SPEF)
    incr swapped
    note [format "%s from %s to %s: %+.1f ps" [$pad getName] $master $new [lead]]
}
set end [lead]
note [format "after: %d pads swapped, axil_clk minus clk %+.1f ps at %s (%+.1f ps)" $swapped $end $corners \
    [expr {$end - $start}]]
close $out
write_db $::env(OUT_DB)
