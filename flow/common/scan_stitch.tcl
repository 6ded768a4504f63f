# Scan chain stitching by location
# Variables: SCAN_CHAINS (default 4), SCAN_IN and SCAN_OUT (port names, default scan_in and scan_out),
# SCAN_BAND (row band height in um, default 10.8), SCAN_CHAIN_FILE (where to list the chains for the level above);
# runs on the globally placed block
#
# The flip-flops are ordered in bands from south to north, west to east and back in turn, and the order is cut
# into chains of equal length. SDFH has only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 4}]
set in_name [expr {[info exists ::env(SCAN_IN)] ? $::env(SCAN_IN) : "scan_in"}]
set out_name [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "scan_out"}]
set band [expr {([info exists ::env(SCAN_BAND)] ? $::env(SCAN_BAND) : 10.8) * $um}]

# Order the scan flip-flops along a serpentine
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFL* $master]} { error "scan_stitch: [$inst getName] is clocked on the falling edge" }
    if {![string match SDFH* $master]} continue
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set count [llength $flops]
if {$count < $chains} { error "scan_stitch: $count flip-flops for $chains chains" }

# Find or make the net of a port
proc port_net {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Buffer an input port at its pin, so the pin does not carry the wire to the first flip-flop
proc input_net {block name} {
    set net [port_net $block $name]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set label [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${label}_buffer"]
    set output [odb::dbNet_create $block "${label}_buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# Link each chain from its input port through its flip-flops to its output port
set listed {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [input_net $block "$in_name\[$chain\]"]
    foreach entry [lrange $flops $first $last] {
        set inst [lindex $entry 3]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Drive the output port, or its port buffer, from the last flip-flop
    set out_net [port_net $block "$out_name\[$chain\]"]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Y" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        [$block findBTerm "$out_name\[$chain\]"] disconnect
        [$block findBTerm "$out_name\[$chain\]"] connect $previous
    }
    puts "scan_stitch: chain $chain, [expr {$last - $first + 1}] flip-flops, $in_name\[$chain\] to $out_name\[$chain\]"
    lappend listed "$in_name\[$chain\] $out_name\[$chain\] [expr {$last - $first + 1}]"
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
