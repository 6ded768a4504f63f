# Dateline-EC top clock trees
# Variables: IN_DB, OUT_DB, SDC, SDC_EXPECTED, LANE_LATENCY (the lane's own register clock latency by corner),
# REPORT_DIR, PICTURE_BOXES, KIT_DIR

source flow/common/load.tcl
source flow/common/rc.tcl
source flow/top/clock_arrivals.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
source flow/common/read_sdc.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# The tree: "lvt", as built up to run R4, or "short", three changes for less latency (runs/clock_latency.rst): the
# upper tree's repeaters in SLVT, the east units' node midway along its wire, and no leaf in front of the tree
# builder's root buffer
set tree [expr {[info exists ::env(TREE)] ? $::env(TREE) : "lvt"}]
if {$tree ni {lvt short}} { error "cts: TREE is lvt or short, not $tree" }
puts "cts: tree $tree"

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the lane's own latency at SS, from its clock pin to the mean of its port registers
set file [open $::env(LANE_LATENCY)]
set lane_latency [dict create {*}[read $file]]
close $file
set lane_ps [dict get $lane_latency SS]
puts [format "cts: lane latency from its clk pin %.1f ps at SS" $lane_ps]

# Find the lanes west to east, their clock pins and the north channel
set lanes [lmap entry [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]] { lindex $entry 1 }]
set lanes_west [[[lindex $lanes 0] getBBox] xMin]
set lanes_north [[[lindex $lanes 0] getBBox] yMax]
set lane_pins [lmap lane $lanes { $lane findITerm clk }]
set lane_names [lmap pin $lane_pins { string cat [[$pin getInst] getName] /clk }]
set trunk_y [expr {[$core yMax] - round(4.0 * $dbu)}]

proc centre_x {box} { return [expr {([$box xMin] + [$box xMax]) / 2}] }

# Name the lane that a place lies over, or either end of the die
proc node_at {x} {
    if {$x < $::lanes_west} { return west }
    set index 0
    foreach lane $::lanes {
        if {$x <= [[$lane getBBox] xMax]} { return $index }
        incr index
    }
    return east
}
proc node_x {node} {
    if {$node eq "west"} { return [expr {$::lanes_west / 2}] }
    if {$node eq "east"} { return [expr {[$::core xMax] - round(6.0 * $::dbu)}] }
    return [centre_x [[lindex $::lane_pins $node] getBBox]]
}

# Sort the clock pins into families that exchange data: each lane's channel stage, the link stages by the lane
# they sit at, the intake, and the east units wherever they spilled. A family shares one tap, and has a region for each part of the die that it covers, so that each
# region gets a compact tree.
proc place_of {inst} {
    set box [$inst getBBox]
    set node [node_at [centre_x $box]]
    if {$node in {west east}} { return [list $node $node] }
    return [list [expr {[$box yMin] >= $::lanes_north ? "north" : "south"}] $node]
}
proc group_of {inst} {
    lassign [place_of $inst] side node
    set name [$inst getName]
    if {$side eq "west"} { return {intake west} }
    if {[regexp {^u_stage(\d+)\.} $name -> index]} { return [list lane$index north] }
    if {[regexp {^u_link\d+_stage\d+\.} $name] && $node ne "east"} { return [list lane$node south] }
    return [list east [expr {$side eq "east" ? "east" : "$side$node"}]]
}
proc family_node {family} {
    if {[regexp {^lane(\d+)$} $family -> index]} { return $index }
    return [expr {$family eq "intake" ? "west" : "east"}]
}

# Make a buffer at a place, driving a new clock net of its own name
proc add_buffer {master name x y {input ""}} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    if {$input ne ""} { [$inst findITerm A] connect $input }
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

# Take the lanes off the clock, since the tree builder would put them on a macro tree of their own
set clock_net [[$block findBTerm clk] getNet]
foreach pin $lane_pins { $pin disconnect }

# Give every family a tap over its lane or at its end, every region a tap below it, and every region one leaf
# for its flip-flops and one for its clock gates, then move the clock pins to the leaves
set groups [dict create]
foreach term [$clock_net getITerms] {
    if {![$term isInputSignal]} continue
    dict lappend groups [group_of [$term getInst]] $term
}
set families [dict create]
set regions [dict create]
set leaves [dict create]
set y [expr {$trunk_y - round(1.08 * $dbu)}]
dict for {group terms} $groups {
    lassign $group family region
    set x [node_x [family_node $family]]
    if {![dict exists $families $family]} {
        add_buffer BUFx12f_ASAP7_75t_L clock_tap_$family $x $y
        dict set families $family [$block findInst clock_tap_$family]
    }
    set name clock_tap_${family}_$region
    add_buffer BUFx12f_ASAP7_75t_L $name $x $y [[[dict get $families $family] findITerm Y] getNet]
    dict set regions $group [$block findInst $name]
    foreach term $terms {
        set kind [expr {[string match ICG* [[[$term getInst] getMaster] getName]] ? "gates" : "flops"}]
        if {![dict exists $leaves $group $kind]} {
            set leaf clock_leaf_${family}_${region}_$kind
            add_buffer BUFx12f_ASAP7_75t_L $leaf $x $y [[[$block findInst $name] findITerm Y] getNet]
            dict set leaves $group $kind [$block findInst $leaf]
        }
        $term disconnect
        $term connect [[[dict get $leaves $group $kind] findITerm Y] getNet]
    }
    set count [llength [registers_below [[[$block findInst $name] findITerm Y] getNet]]]
    puts "cts: $family $region, [llength $terms] clock pins, $count registers"
}

# Build the leaves' trees and the register clock's tree in one run. Each leaf gets a clock of its own for the
# run, so that the tree builder builds nothing twice and balances nothing: its balancing of gated against free
# branches left the east units' registers 400 to 1,700 ps apart. The regions are taken off their families
# meanwhile, because a tree that the builder put between them lost a region's tap.
set sources [concat {*}[lmap kinds [dict values $leaves] { dict values $kinds }]]
set region_inputs {}
dict for {group inst} $regions {
    set input [$inst findITerm A]
    lappend region_inputs $input [$input getNet]
    $input disconnect
}
set inputs {}
foreach inst $sources {
    set input [$inst findITerm A]
    lappend inputs $input [$input getNet]
    $input disconnect
    create_clock -name [$inst getName] -period 937.5 [get_pins [$inst getName]/Y]
}
clock_tree_synthesis -no_insertion_delay -apply_ndr none -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
foreach inst $sources {
    delete_clock [get_clocks [$inst getName]]
}
foreach {input net} $inputs { $input connect $net }
foreach {input net} $region_inputs { $input connect $net }

# Put back on its leaf any clock pin that the tree builder left unconnected
# It left the clock gate of the stream's head entry, one of three on the intake's gate leaf, without a net.
set orphans 0
dict for {group terms} $groups {
    foreach term $terms {
        if {[$term getNet] ne "NULL"} continue
        set kind [expr {[string match ICG* [[[$term getInst] getMaster] getName]] ? "gates" : "flops"}]
        $term connect [[[dict get $leaves $group $kind] findITerm Y] getNet]
        incr orphans
    }
}
puts "cts: $orphans clock pins put back on their leaves"

# Take out each leaf that drives only the tree builder's root buffer, and let the root buffer take its place: two
# buffers in series there cost the east units, the latest family, about 16 ps at SS (the clock tree stage read
# 723.0 ps against 739.1 ps on run R4's placement, runs/clock_latency.rst). The root buffer then takes the leaf's
# pads too. Only in the short tree.
set bypassed 0
dict for {group kinds} [expr {$tree eq "short" ? $leaves : {}}] {
    dict for {kind leaf} $kinds {
        set output [[$leaf findITerm Y] getNet]
        set sinks [lmap term [$output getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $sinks] != 1} continue
        set root [[lindex $sinks 0] getInst]
        if {![string match clkbuf_0_* [$root getName]] || ![string match BUF* [[$root getMaster] getName]]} continue
        set input_net [[$leaf findITerm A] getNet]
        [$root findITerm A] disconnect
        [$leaf findITerm A] disconnect
        [$leaf findITerm Y] disconnect
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $output
        [$root findITerm A] connect $input_net
        dict set leaves $group $kind $root
        incr bypassed
    }
}
puts "cts: $bypassed leaves taken out in front of the tree builder's root buffers"

# Put the register clock's registers behind a tap of their own, to pad it like the others
set axil_net [[$block findBTerm s_axil_aclk] getNet]
set axil_tap [add_buffer BUFx12f_ASAP7_75t_L clock_tap_axil [node_x east] [expr {$trunk_y - round(2.16 * $dbu)}]]
foreach term [$axil_net getITerms] {
    if {![$term isInputSignal]} continue
    $term disconnect
    $term connect $axil_tap
}

# Legalize the trees, then buffer their long wires and legalize again. Each family's tap and the register
# clock's tap are timed as clocks of their own meanwhile, since the upper tree is not built yet. Clock wires
# are cut at 70 um, half the usual length, and with LVT buffers only, so that the delay below every tap lies
# mostly in cells like the pads.
detailed_placement
set tap_clocks [concat [dict values $families] [list [$block findInst clock_tap_axil]]]
foreach inst $tap_clocks {
    create_clock -name [$inst getName] -period 937.5 [get_pins [$inst getName]/Y]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set faster_buffers [get_lib_cells {BUF*_ASAP7_75t_SL BUF*_ASAP7_75t_R}]
set_dont_use $faster_buffers
repair_clock_nets -max_wire_length 70
unset_dont_use $faster_buffers
foreach inst $tap_clocks {
    delete_clock [get_clocks [$inst getName]]
}

# Upper tree: one trunk from the clock port along the north channel to a split between the two halves of the
# lanes, an arm to the middle lane of each half, and a branch from there to every lane of the half, each
# branch two stages and one lane pitch of wire long (the middle lane's runs out and back). Every lane node
# thus lies the same number of stages and the same wire from the port, so that the balance holds at every
# corner without pads between lanes. Its nets run on M6 at three times the width and twice the spacing (the
# global route stage keeps non-leaf clock nets on M5 to M7), with repeaters about 100 um apart. The width is an
# odd multiple of the minimum because the deck forbids an even multiple across a layer's direction (M6.W.3 and
# M7.W.3): run T19's twice-width jogs left 10 markers. BUFx16f stages on that wire
# read 0.41 ps/um at 100 um and 0.34 ps/um at 140 to 280 um against 0.63 ps/um at 70 um on M4, but the
# extraction takes a straight run as one resistor and may put its coupling at the far end: in run T18 one of the
# split's two 211 um arms read 126 ps and the other 75 ps. The split drives both arms and is a BUFx24.
# The upper tree's repeaters are SLVT in the short tree, else LVT. Every register of
# both clocks lies behind the same upper tree, or behind its copy for the register clock, so its threshold moves
# every family alike and leaves the balance between them to the taps and pads below, which stay LVT like the
# lane's own tree. On run R4's placement the clock tree stage read the mean register latency at 759.0 ps at SS and
# 534.2 ps at FF with SL repeaters, against 827.0 and 558.9 ps with L (runs/clock_latency.rst).
set tree_vt [expr {$tree eq "short" ? "SL" : "L"}]
set trunk_master BUFx16f_ASAP7_75t_$tree_vt
set split_master BUFx24_ASAP7_75t_$tree_vt
puts "cts: upper tree repeaters $trunk_master, split $split_master"
set trunk_segment_um 110.0
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} { error "cts: no non-default rule clock_trunk" }
set trunk_nets {}
proc add_stage {name x y input {master ""}} {
    if {$master eq ""} { set master $::trunk_master }
    set net [add_buffer $master $name $x $y $input]
    lappend ::trunk_nets $net
    return $net
}
proc add_run {name from to y input} {
    set count [expr {max(1, int(ceil(abs($to - $from) / ($::trunk_segment_um * $::dbu))))}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set net [add_stage ${name}_$i [expr {$from + ($to - $from) * $i / $count}] $y $net]
    }
    return $net
}
set lane_xs [lmap pin $lane_pins { centre_x [$pin getBBox] }]
set lane_indices [lsearch -all $lane_pins *]
set half_size [expr {[llength $lane_indices] / 2}]
set halves [list [lrange $lane_indices 0 [expr {$half_size - 1}]] [lrange $lane_indices $half_size end]]
set middles [lmap half $halves { lindex $half [expr {[llength $half] / 2}] }]
set pitch [expr {([lindex $lane_xs end] - [lindex $lane_xs 0]) / ([llength $lane_indices] - 1)}]
set split_x [expr {([lindex $lane_xs [lindex $middles 0]] + [lindex $lane_xs [lindex $middles 1]]) / 2}]
set east_x [node_x east]

# Build one copy of the upper tree from a port, with a node for each target {name x lane}, fed by that lane's
# branch, and return the nodes' nets by name
proc add_upper_tree {prefix port_net y targets} {
    set wanted [lsort -unique -integer [lmap target $targets { lindex $target 2 }]]
    set root [add_stage ${prefix}_root $::east_x $y $port_net]
    set split [add_run ${prefix}_trunk $::east_x $::split_x $y $root]
    [[$split getFirstOutput] getInst] swapMaster [$::db findMaster $::split_master]
    set mids [dict create]
    foreach half $::halves middle $::middles side {west east} {
        set used [lmap index $half { expr {$index in $wanted ? $index : [continue]} }]
        if {![llength $used]} continue
        set half_x [lindex $::lane_xs $middle]
        set arm [add_run ${prefix}_arm_$side $::split_x $half_x $y $split]
        set toward [expr {$half_x < $::split_x ? 1 : -1}]
        foreach index $used {
            set x [lindex $::lane_xs $index]
            set mid_x [expr {$index == $middle ? $half_x + $toward * $::pitch / 2 : ($half_x + $x) / 2}]
            dict set mids $index [add_stage ${prefix}_branch_$index $mid_x $y $arm]
        }
    }
    set nodes [dict create]
    foreach target $targets {
        lassign $target name x index
        dict set nodes $name [add_stage ${prefix}_node_$name $x $y [dict get $mids $index]]
    }
    return $nodes
}
set last [lindex $lane_indices end]
set targets [lmap index $lane_indices { list $index [lindex $lane_xs $index] $index }]
# The east units' node stands midway between lane 5's branch and the east units' tap, not at the tap: in run R4
# the node drove 187 um of wire from x = 741 to 928 um and took 72 ps at SS against 50 ps for lane 5's node, and the
# east units, the latest family, set the latency that every other family is padded to. Split in two, the wire
# costs less (the clock tree stage read 739.1 ps against 758.0 ps on run R4's placement, runs/clock_latency.rst).
set east_node_x [expr {$tree eq "short" ? \
    (([lindex $lane_xs [lindex $middles 1]] + [lindex $lane_xs $last]) / 2 + $east_x) / 2 : $east_x}]
lappend targets [list intake [node_x west] 0] [list east $east_node_x $last]
set nodes [add_upper_tree clock $clock_net $trunk_y $targets]

# Hang every lane's clock pin and every family on its node
set lane_taps {}
foreach pin $lane_pins index $lane_indices {
    set x [lindex $lane_xs $index]
    $pin connect [add_buffer BUFx12f_ASAP7_75t_L clock_lane_$index $x [expr {$lanes_north + round(1.08 * $dbu)}] \
        [dict get $nodes $index]]
    lappend lane_taps [$block findInst clock_lane_$index]
}
dict for {family inst} $families {
    set node [expr {[regexp {^lane(\d+)$} $family -> index] ? $index : $family}]
    [$inst findITerm A] connect [dict get $nodes $node]
}

# Give the register clock a copy of the upper tree down to a node of its own beside the east units' node, so
# that its path to the registers has the same stages and wire as the core clock's to the east units, and the
# two stay balanced at every corner
set axil_y [expr {$trunk_y - round(2.16 * $dbu)}]
set axil_nodes [add_upper_tree clock_axil $axil_net $axil_y [list [list east $east_node_x $last]]]
[[$block findInst clock_tap_axil] findITerm A] connect [dict get $axil_nodes east]
foreach net $trunk_nets {
    $net setNonDefaultRule $trunk_rule
}
puts "cts: upper trees of [llength $trunk_nets] nets at twice the width and spacing on M6 and M7"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lengthen a clock input by buffers in front of it, or shorten it by taking them out again
set pad_master BUFx4_ASAP7_75t_L
set pad_ps 26.0
set pads 0
proc pad {label inst pin count} {
    set input [$inst findITerm $pin]
    for {set i 0} {$i < $count} {incr i} {
        set net [$input getNet]
        $input disconnect
        set box [$inst getBBox]
        $input connect [add_buffer $::pad_master clock_pad_${label}_[incr ::pads] [$box xMin] [$box yMin] $net]
    }
    for {set i 0} {$i > $count} {incr i -1} {
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} break
        set padded [$driver getInst]
        set net [[$padded findITerm A] getNet]
        set old [$input getNet]
        $input disconnect
        odb::dbInst_destroy $padded
        odb::dbNet_destroy $old
        $input connect $net
    }
}
proc pads_for {goal mean} {
    return [expr {int(floor(($goal - $mean) / $::pad_ps + 0.5))}]
}
proc registers_of {inst} {
    return [registers_below [[$inst findITerm Y] getNet]]
}

# Balance each region within: every clock gate's branch up to the slowest of its region, then the flip-flops up
# to the gated registers' mean
dict for {group kinds} $leaves {
    if {![dict exists $kinds gates]} continue
    set means {}
    set slowest 0.0
    foreach inst [gates_below [[[dict get $kinds gates] findITerm Y] getNet]] {
        set below [registers_below [[$inst findITerm GCLK] getNet]]
        if {![llength $below]} continue
        set mean [mean_arrival $below]
        lappend means $inst $mean
        set slowest [expr {max($slowest, $mean)}]
    }
    foreach {inst mean} $means {
        pad gate $inst CLK [pads_for $slowest $mean]
    }
    set count 0
    if {[dict exists $kinds flops]} {
        set count [pads_for $slowest [mean_arrival [registers_of [dict get $kinds flops]]]]
        pad flops [dict get $kinds flops] A $count
    }
    puts [format "cts: %s, %d gated branches padded up to %.1f ps, flip-flops by %d pads" $group \
        [expr {[llength $means] / 2}] $slowest $count]
}

# Balance each family: every region up to the slowest of its family
estimate_parasitics -placement
dict for {family tap} $families {
    set means [dict create]
    dict for {group inst} $regions {
        if {[lindex $group 0] eq $family} { dict set means $inst [mean_arrival [registers_of $inst]] }
    }
    set slowest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {inst mean} $means {
        pad region $inst A [pads_for $slowest $mean]
    }
    puts [format "cts: %s, %d regions padded up to %.1f ps" $family [dict size $means] $slowest]
}
detailed_placement
estimate_parasitics -placement

# Find the registers of each clock that exchange data with the other clock's registers
set found [exchanging axil_clk clk]
set other [exchanging clk axil_clk]
set core_exchanging [lsearch -all -inline -not -exact \
    [lsort -unique [concat [dict get $found clk] [dict get $other clk]]] ""]
set axil_exchanging [lsearch -all -inline -not -exact \
    [lsort -unique [concat [dict get $found axil_clk] [dict get $other axil_clk]]] ""]
puts "cts: [llength $axil_exchanging] register clock and [llength $core_exchanging] core clock registers exchange data"

# Aim every register at one latency, so that the ports' registers at both ends sit at the mean, and every lane's
# clock pin at that latency less the lane's own, so that each lane's registers see the clock with the channel
# registers that exchange data with them. The latency is that of the latest lane or family with nothing padded.
set target [expr {[tcl::mathfunc::max {*}[lmap name $lane_names { arrival $name }]] + $lane_ps}]
dict for {family inst} $families {
    set target [expr {max($target, [mean_arrival [registers_of $inst]])}]
}
puts [format "cts: every register aimed at %.1f ps, every lane clock pin at %.1f ps at SS" $target \
    [expr {$target - $lane_ps}]]

# Pad each lane's tap, then each family, then the register clock to the core registers that exchange data with
# it, over three passes, since padding loads the trees above
foreach pass {1 2 3} {
    foreach tap $lane_taps name $lane_names {
        set count [pads_for [expr {$target - $lane_ps}] [arrival $name]]
        pad lane $tap A $count
        puts [format "cts: pass %d, %-16s lane pin %6.1f ps, %+d pads" $pass [$tap getName] [arrival $name] $count]
    }
    dict for {family inst} $families {
        set mean [mean_arrival [registers_of $inst]]
        set count [pads_for $target $mean]
        pad family $inst A $count
        puts [format "cts: pass %d, %-16s target %6.1f ps, mean %6.1f ps, %+d pads" $pass $family $target $mean $count]
    }
    estimate_parasitics -placement
    set goal [mean_arrival $core_exchanging]
    set mean [mean_arrival $axil_exchanging]
    set count [pads_for $goal $mean]
    pad axil [$block findInst clock_tap_axil] A $count
    puts [format "cts: pass %d, %-16s target %6.1f ps, mean %6.1f ps, %+d pads" $pass axil $goal $mean $count]
    detailed_placement
    estimate_parasitics -placement
}

# Read the constraints again with the tree built, so that port budgets count from the mean register arrival
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Keep routing out of the lanes' free edges and the gaps between them from here to the ECO
source flow/top/block_edges.tcl
puts "cts: [add_block_edge_blockages] routing blockages beside the lanes"

# Report and save; timing repair follows with both corners loaded
estimate_parasitics -placement
source flow/common/report.tcl
report_clock_skew -digits 1 > $::env(REPORT_DIR)/clock_skew.txt
set corner SS
source flow/top/clock_report.tcl
source flow/common/picture.tcl
write_db $::env(OUT_DB)
