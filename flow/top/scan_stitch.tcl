# Top scan chains
# Variables: LANE_CHAINS (the lane's chain list), SCAN_CHAIN_FILE (where to list the top's chains); runs on the
# globally placed block
#
# Each chain runs from its scan_in pin down the east region, west along the south channel, up the intake region
# and east along the north channel to its scan_out pin. It takes every eighth register on that path and three
# lane chains, each entered at the lane's scan_in pins in the north-west corner, so every step is short.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set band [expr {round(10.8 * $dbu)}]

# Read the lane's chains: input pin, output pin and length
set lane_chains {}
set file [open $::env(LANE_CHAINS)]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} { lappend lane_chains $line }
}
close $file
if {[llength $lane_chains] == 0} { error "scan_stitch: no chains in $::env(LANE_CHAINS)" }

# Find the lanes and the edges of the channels around them
set lanes [lmap entry [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]] { lindex $entry 1 }]
set core [$block getCoreArea]
set lanes_west [[[lindex $lanes 0] getBBox] xMin]
set lanes_east [[[lindex $lanes end] getBBox] xMax]
set lanes_south [[[lindex $lanes 0] getBBox] yMin]
set lanes_north [[[lindex $lanes 0] getBBox] yMax]

# Give each place its position along the path
# The east and intake regions are walked in 10.8 um bands, turning at each band.
proc position {x y} {
    global core band lanes_west lanes_east lanes_south lanes_north
    set section 1000000000
    if {$x >= $lanes_east} {
        set row [expr {([$core yMax] - $y) / $band}]
        return [expr {$row * 1000000 + ($row % 2 ? $x - $lanes_east : [$core xMax] - $x)}]
    }
    if {$y < $lanes_south} {
        return [expr {$section + $lanes_east - $x}]
    }
    if {$x < $lanes_west} {
        set row [expr {($y - [$core yMin]) / $band}]
        return [expr {2 * $section + $row * 1000000 + ($row % 2 ? $x : $lanes_west - $x)}]
    }
    return [expr {3 * $section + $x - $lanes_west}]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Name the clock port behind a clock pin, through clock gates and buffers
set clock_of_net [dict create]
proc clock_port {term} {
    set net [$term getNet]
    set seen {}
    while {$net ne "NULL"} {
        set id [$net getId]
        if {[dict exists $::clock_of_net $id]} { set port [dict get $::clock_of_net $id]; break }
        lappend seen $id
        set ports [$net getBTerms]
        if {[llength $ports]} { set port [[lindex $ports 0] getName]; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan_stitch: [[$term getInst] getName] has an undriven clock" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    foreach id $seen { dict set ::clock_of_net $id $port }
    return $port
}

# Collect the scan flip-flops by clock port, and the lane chains
set registers [dict create clk {} s_axil_aclk {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFL* $master]} { error "scan_stitch: [$inst getName] is clocked on the falling edge" }
    if {![string match SDFH* $master]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $registers $port]} { error "scan_stitch: [$inst getName] is clocked from $port" }
    dict lappend registers $port [list [position {*}[centre [$inst getBBox]]] [$inst getName] $inst]
}
set segments {}
foreach lane $lanes {
    foreach chain $lane_chains {
        lassign $chain in_pin out_pin length
        set input [$lane findITerm $in_pin]
        set output [$lane findITerm $out_pin]
        if {$input eq "NULL" || $output eq "NULL"} { error "scan_stitch: [$lane getName] has no $in_pin or $out_pin" }
        lappend segments [list [position {*}[centre [$input getBBox]]] "[$lane getName]/$in_pin" $input $output $length]
    }
}

# Deal the core registers, then the register clock's, and the lane chains to the chains in turn
set members [lrepeat $chains {}]
set lock_up [lrepeat $chains {}]
set count 0
foreach entry [lsort -integer -index 0 [lsort -index 1 [dict get $registers clk]]] {
    set chain [expr {$count % $chains}]
    lset members $chain [concat [lindex $members $chain] [list [list [lindex $entry 0] register [lindex $entry 2]]]]
    incr count
}
set count 0
foreach entry [lsort -integer -index 0 [lsort -index 1 $segments]] {
    set chain [expr {$count % $chains}]
    lset members $chain [concat [lindex $members $chain] [list [list [lindex $entry 0] lane {*}[lrange $entry 2 4]]]]
    incr count
}
set count 0
foreach entry [lsort -integer -index 0 [lsort -index 1 [dict get $registers s_axil_aclk]]] {
    set chain [expr {($chains - 1 - $count) % $chains}]
    lset lock_up $chain [concat [lindex $lock_up $chain] [list [list [lindex $entry 0] register [lindex $entry 2]]]]
    incr count
}

# Find the net that a port drives past its port buffer, or make one
proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc link {term net} {
    $term disconnect
    $term connect $net
}

# Link each chain from its scan_in port through its members to its scan_out port
# The core registers come first. Where the chain passes to the register
# clock, a latch that is open while clk is low holds the data for half a
# cycle, because the two clock ports may arrive 20 ps apart.
set clock_net [[$block findBTerm clk] getNet]
set listed {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    set place {}
    set length 0
    set lanes_passed 0
    foreach member [lsort -integer -index 0 [lindex $members $chain]] {
        if {[lindex $member 1] eq "register"} {
            set inst [lindex $member 2]
            link [$inst findITerm SI] $previous
            set previous [[$inst findITerm QN] getNet]
            set place [centre [$inst getBBox]]
            incr length
        } else {
            lassign $member position kind input output segment
            link $input $previous
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_lane_[string map {/ _ [ _ ] {}} [$output getName]]"]
                $output connect $previous
            }
            set place [centre [$output getBBox]]
            incr length $segment
            incr lanes_passed
        }
    }
    set after [lsort -integer -index 0 [lindex $lock_up $chain]]
    if {[llength $after]} {
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] "scan_lock_up_latch_$chain"]
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_lock_up_$chain"]
        [$latch findITerm Q] connect $previous
        $latch setLocation {*}$place
        $latch setPlacementStatus PLACED
        foreach member $after {
            set inst [lindex $member 2]
            link [$inst findITerm SI] $previous
            set previous [[$inst findITerm QN] getNet]
            incr length
        }
    }

    # Drive the output port, or its port buffer, from the last member
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [expr {$out_net eq "NULL" ? "NULL" : [$out_net getFirstOutput]}]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        link [[$driver getInst] findITerm A] $previous
    } else {
        link [$block findBTerm "scan_out\[$chain\]"] $previous
    }
    set core_count [expr {[llength [lindex $members $chain]] - $lanes_passed}]
    puts "scan_stitch: chain $chain, $length flip-flops ($core_count on clk, $lanes_passed lane chains,\
        [llength $after] on s_axil_aclk after a lock-up latch), scan_in\[$chain\] to scan_out\[$chain\]"
    lappend listed "scan_in\[$chain\] scan_out\[$chain\] $length"
}

# List the chains: input, output and length
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set file [open $::env(SCAN_CHAIN_FILE) w]
    puts $file [join $listed "\n"]
    close $file
}

# Remove the buffers and tie cells that held the outputs low, now that they drive nothing
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}
        }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}
puts "scan_stitch: $removed cells that drove nothing removed"
