# Routing blockages beside the lanes, below the layer that crosses them
#
# A lane keeps its side edges free of obstructions for 1.08 um. Nets that cross the lanes then drop into those
# edges and into the gaps between lanes: links from the south channel to the north one ran 140 um of M3 between
# two lanes (run T8), and a lock-up latch net left an M6 short on lane 5's VSS pin at its outer east edge in runs T9
# to T11, where only the gaps between lanes were kept clear. Run T10 blocked the outer edges in the ECO's detailed
# route alone, across guides that the global route had laid there, and left 325 markers.
#
# The clock tree stage puts blockages on M1 to M6 over every gap between neighbouring lanes' obstructions and over
# the outer free edges of the end lanes. The global route, the detailed route and the ECO's routes then all keep out
# of them, and the ECO takes them off again before it writes its database. No cell stands in these boxes.

set ::block_edge_layers {M1 M2 M3 M4 M5 M6}

# The boxes in database units, {x0 y0 x1 y1} each: every gap of up to max_gap um between neighbouring blocks'
# obstructions, and the free edge outside the obstructions of the westmost and of the eastmost block. Blocks are
# the instances of block masters that have obstructions, none of them turned.
proc block_edge_boxes {{max_gap 12.0}} {
    set block [ord::get_db_block]
    set um [$block getDbUnitsPerMicron]
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![llength [$master getObstructions]]} continue
        if {[$inst getOrient] ni {R0 MX}} { error "block_edges: block [$inst getName] is turned ([$inst getOrient])" }
        set box [$inst getBBox]
        set left [$master getWidth]
        set right 0
        foreach obstruction [$master getObstructions] {
            set left [expr {min($left, [$obstruction xMin])}]
            set right [expr {max($right, [$obstruction xMax])}]
        }
        lappend found [list [$box xMin] [expr {[$box xMin] + $left}] [expr {[$box xMin] + $right}] [$box xMax] \
            [$box yMin] [$box yMax]]
    }
    if {![llength $found]} { return {} }
    set found [lsort -integer -index 0 $found]
    set boxes {}

    # The gaps between neighbours, from one block's obstructions to the next one's
    foreach west [lrange $found 0 end-1] east [lrange $found 1 end] {
        lassign $west - - west_inner - west_bottom west_top
        lassign $east - east_inner - - east_bottom east_top
        set gap [expr {($east_inner - $west_inner) / double($um)}]
        if {$gap <= 0 || $gap > $max_gap || $west_bottom != $east_bottom || $west_top != $east_top} continue
        lappend boxes [list $west_inner $west_bottom $east_inner $west_top]
    }

    # The outer edges of the row's end blocks
    lassign [lindex $found 0] outline inner - - bottom top
    if {$inner > $outline} { lappend boxes [list $outline $bottom $inner $top] }
    lassign [lindex $found end] - - inner outline bottom top
    if {$outline > $inner} { lappend boxes [list $inner $bottom $outline $top] }
    return $boxes
}

# Put the blockages in; returns how many
proc add_block_edge_blockages {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set count 0
    foreach box [block_edge_boxes] {
        lassign $box x0 y0 x1 y1
        foreach layer $::block_edge_layers {
            odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
            incr count
        }
    }
    return $count
}

# Take them off again; returns how many, and fails unless every one was found
proc remove_block_edge_blockages {} {
    set block [ord::get_db_block]
    set wanted [dict create]
    foreach box [block_edge_boxes] {
        foreach layer $::block_edge_layers { dict set wanted [list $layer {*}$box] 1 }
    }
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![dict exists $wanted $key]} continue
        odb::dbObstruction_destroy $obstruction
        dict unset wanted $key
        incr removed
    }
    if {[dict size $wanted]} { error "block_edges: [dict size $wanted] blockages beside the lanes were not found" }
    return $removed
}
