# Lane clock tree
# Variables: IN_DB, OUT_DB, SDC, REPORT_DIR, PICTURE_BOXES, KIT_DIR

source flow/common/load.tcl
source flow/common/rc.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
source flow/common/read_sdc.tcl
estimate_parasitics -placement

# Take the SRAMs off the clock while the tree is built, because the tree builder would give them a tree of their
# own that arrives well apart from the registers
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach sram $srams {
    [$sram findITerm clk] disconnect
}

# Build the tree over the registers and clock gates, on default wiring rules. The tree builder moves the 48 state
# clock gates to the middle of the state file, and their double-spaced root nets there took the router 3 hours.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -apply_ndr none \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Find the free tree by walking from the clock port through buffers alone, which stops at every clock gate, and
# take as leaves the buffers that drive flip-flops. Buffer names can't tell a gated branch from a free one.
set tree_nets [dict create]
set leaves {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $tree_nets [$net getName]]} continue
    dict set tree_nets [$net getName] 1
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend queue $output
        foreach sink [$output getITerms] {
            if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
}
if {![llength $leaves]} { error "cts: no leaf buffer on the free tree" }
puts "cts: [dict size $tree_nets] nets and [llength $leaves] leaf buffers on the free tree"

# Hang each SRAM on the input of the nearest free leaf, through a buffer of its own beside that leaf, so that the
# SRAM arrives with the registers. Hung on the net directly, the 25 fF clock pin and its wire slowed the leaves
# below by up to 60 ps, and the port registers among them broke their skew limit.
set um [expr {double([$block getDbUnitsPerMicron])}]
foreach sram $srams {
    set pin [[$sram findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set distance inf
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $leaf
        }
    }
    [$sram findITerm clk] connect [[$nearest findITerm A] getNet]
    lassign [$nearest getLocation] leaf_x leaf_y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$sram getName]/clk] \
        -location [list [expr {$leaf_x / $um}] [expr {$leaf_y / $um}]] -buffer_name clkbuf_sram -net_name clknet_sram
    puts [format "cts: %s clocked from the input of %s, %.1f um away" [$sram getName] [$nearest getName] \
        [expr {$distance / $um}]]
}

global_connect
repair_clock_nets

# Legalize with two free sites on each side of every clock gate and clock buffer, to spread the pile of state
# clock gates and root buffers and leave their pins room
set_placement_padding -masters {ICGx1_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
    BUFx4_ASAP7_75t_L} -left 2 -right 2
detailed_placement

# Give the clock pins with a slow edge a buffer of their own beside them, one for each 25 um tile of a net. The
# tree builder's buffers are moved out of the macros and the crowded tiles when they are legalized, and some leaves
# ended 100 um from their sinks, with 127 ps of clock slew at TT against 60. The limit here is 40 ps at SS on
# placement estimates, since pins at 45 ps there reached 60.6 ps at TT once routed and extracted.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reach [expr {25 * $um}]
set slow [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {[get_property $pin slew_max] <= 40} continue
    set term [sta::sta_to_db_pin $pin]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend slow [list [[$term getNet] getName] [expr {int($x / $reach)}] [expr {int($y / $reach)}]] [list $pin $x $y]
}
dict for {key sinks} $slow {
    set pins [lmap sink $sinks { lindex $sink 0 }]
    set x [expr {([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]]) / [llength $sinks] / $um}]
    set y [expr {([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]]) / [llength $sinks] / $um}]
    set cell [expr {[llength $pins] > 8 ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name clkbuf_slow \
        -net_name clknet_slow
    puts [format "cts: %d slow clock pins of %s buffered at (%.1f %.1f)" [llength $pins] [lindex $key 0] $x $y]
}
global_connect
detailed_placement

# Read the constraints again with the tree built, so that port budgets count from the mean register arrival
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]

# Report and save; timing repair follows with both corners loaded
estimate_parasitics -placement
source flow/common/report.tcl
report_clock_skew -digits 1 > $::env(REPORT_DIR)/clock_skew.txt
set latencies [lsort -real [lmap pin [get_pins -hierarchical */CLK] { get_property $pin arrival_max_rise }]]
set count [llength $latencies]
set out [open $::env(REPORT_DIR)/clock_latency.txt w]
puts $out [format "register and clock-gate clock pins %d, latency at SS: min %.1f, 5%% %.1f, median %.1f, 95%% %.1f, max %.1f ps" \
    $count [lindex $latencies 0] [lindex $latencies [expr {$count / 20}]] [lindex $latencies [expr {$count / 2}]] \
    [lindex $latencies [expr {$count * 19 / 20}]] [lindex $latencies end]]
foreach sram $srams {
    set pin [get_pins [$sram getName]/clk]
    puts $out [format "%s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $out
puts "cts: [exec cat $::env(REPORT_DIR)/clock_latency.txt]"
source flow/common/picture.tcl
write_db $::env(OUT_DB)
