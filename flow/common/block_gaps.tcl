# Close the gaps between neighbouring blocks to the layers below the top one, so that a net that crosses the blocks
# goes over them on the top layer. On the top, links that cross from the south channel to the north one otherwise
# ran 140 um of M3 between two lanes, with up to 513 ps of slew at SS.
# The gap reaches from one block's obstructions to the next one's, since a block may keep its edges free (1.08 um on
# a lane), and T8, which closed only the space between the outlines, still ran those links on M3 there.
# flow/common/global_route.tcl holds the same code inline, unchanged since run R4, whose stages the default flow
# repeats; the ECO sources this copy.
# Arguments: the top routing layer, and the block masters that are routed over (taken as COVER masters meanwhile).
# Returns the number of gaps closed.
proc close_block_gaps {top_layer over_blocks} {
    set blocks [lsort -integer -index 0 [lmap inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "COVER" || [lsearch -exact $over_blocks $master] < 0} continue
        if {[$inst getOrient] ni {R0 MX}} { error "close_block_gaps: block [$inst getName] is turned ([$inst getOrient])" }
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
    return $closed
}
