# Intake and channel register placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# Find the lanes, west to east
set lanes [lmap entry [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]] { lindex $entry 1 }]
set west_lane [[lindex $lanes 0] getBBox]
set east_lane [[lindex $lanes end] getBBox]
set core [$block getCoreArea]

# List the row segments that lie inside a box
proc rows_in {x0 y0 x1 y1} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        lappend rows [list [$box yMin] [expr {max([$box xMin], $x0)}] [expr {min([$box xMax], $x1)}] [$row getOrient]]
    }
    return [lsort -integer -index 0 $rows]
}

# Note where fixed cells, such as taps, already sit in each row
set taken_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIXED FIRM COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

proc fixed_in_row {y x0 x1} {
    if {![dict exists $::taken_by_row $y]} { return {} }
    set taken [lmap span [dict get $::taken_by_row $y] {
        expr {[lindex $span 1] <= $x0 || [lindex $span 0] >= $x1 ? [continue] : $span}
    }]
    return [lsort -integer -index 0 $taken]
}

# Pack registers into rows near their target x, in target order, without overlap
# A forward sweep takes each register to its target or past the one before it,
# and a backward sweep pulls back whatever ran past the end of the row.
proc pack_row {registers row} {
    global site_width
    lassign $row y x0 x1 orient
    set taken [fixed_in_row $y $x0 $x1]
    set places {}
    set cursor $x0
    foreach entry [lsort -real -index 0 $registers] {
        lassign $entry target inst
        set width [[$inst getMaster] getWidth]
        set x [expr {max($cursor, $x0 + int(($target - $width / 2.0 - $x0) / $site_width) * $site_width)}]
        foreach span $taken {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set x [lindex $span 1] }
        }
        lappend places [list $x $width $inst]
        set cursor [expr {$x + $width}]
    }
    set limit $x1
    for {set i [expr {[llength $places] - 1}]} {$i >= 0} {incr i -1} {
        lassign [lindex $places $i] x width inst
        if {$x + $width > $limit} {
            set x [expr {$limit - $width}]
            foreach span [lreverse $taken] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set x [expr {[lindex $span 0] - $width}] }
            }
        }
        if {$x < $x0} { error "place_registers: row at y $y is full" }
        lset places $i 0 $x
        set limit $x
    }
    foreach place $places {
        lassign $place x width inst
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend ::taken_by_row $y [list $x [expr {$x + $width}]]
    }
    return [llength $places]
}

# Deal registers to the rows in turn by target x, then pack each row
proc pack {registers rows} {
    set dealt [lrepeat [llength $rows] {}]
    set i 0
    foreach entry [lsort -real -index 0 $registers] {
        set slot [expr {$i % [llength $rows]}]
        lset dealt $slot [concat [lindex $dealt $slot] [list $entry]]
        incr i
    }
    set placed 0
    foreach row $rows group $dealt {
        incr placed [pack_row $group $row]
    }
    return $placed
}

# Sort by instance name, because a sort of the handles themselves follows their memory addresses, which change
# from run to run
proc registers_named {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        expr {[string match $pattern $name] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] ? [list $name $inst] : [continue]}
    }]
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc centre_x {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Find the pin of a lane that a register drives or is fed from, through at most one cell
proc lane_pin_x {inst lane} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getName] ni {D QN}} continue
        foreach hop [$net getITerms] {
            set other [$hop getInst]
            if {$other eq $lane} { return [centre_x [$hop getBBox]] }
            if {$other eq $inst || [llength [$other getITerms]] > 8} continue
            foreach next [$other getITerms] {
                set far [$next getNet]
                if {$far eq "NULL" || $far eq $net || [$far getSigType] ne "SIGNAL"} continue
                foreach end [$far getITerms] {
                    if {[$end getInst] eq $lane} { return [centre_x [$end getBBox]] }
                }
            }
        }
    }
    return ""
}

# Put each north channel stage over its lane, in the five rows next to it
# A register that meets a lane pin sits over that pin, and the others spread
# evenly over the lane, so the westward and eastward buses step one lane a cycle.
set index 0
foreach lane $lanes {
    set box [$lane getBBox]
    set rows [lrange [rows_in [$box xMin] [$box yMax] [$box xMax] [$core yMax]] 0 4]
    set registers {}
    set loose {}
    foreach inst [registers_named "u_stage$index.*"] {
        set x [lane_pin_x $inst $lane]
        if {$x eq ""} { lappend loose $inst } else { lappend registers [list $x $inst] }
    }
    set step [expr {[$box getDX] / double([llength $loose] + 1)}]
    set i 1
    foreach inst $loose {
        lappend registers [list [expr {[$box xMin] + $i * $step}] $inst]
        incr i
    }
    puts "place_registers: u_stage$index, [pack $registers $rows] registers over [$lane getName]"
    incr index
}

# Put the fragment link stages along the south channel
# Stage j of a link with n stages sits (j + 1/2)/(n - 1/2) of the way from
# its lane's fragment pins to a point 30 um inside the east region, each link
# in its own two rows. The last stage then stands in the east region, so the
# merge and the tile queues that it feeds stay there, the south channel under
# lane 5 carries only the links' wires, and the first segment, which has only
# the lane's half-period port budget, is the shortest. The last stages of
# links 0 to 2 stand at the north end of the east region, so that those links
# leave the south channel over lane 4 on M7 and run east along the north
# channel, because the south channel under lane 5 has too few tracks for all
# six.
set east_x [expr {[$east_lane xMax] + round(30.0 * $dbu)}]
set south_rows [rows_in [$core xMin] [$core yMin] [$core xMax] [$west_lane yMin]]
set north_rows [lreverse [rows_in [$east_lane xMax] [$east_lane yMax] [$core xMax] [$core yMax]]]
set index 0
foreach lane $lanes {
    set stages [registers_named "u_link${index}_stage*"]
    set count [llength [lsort -unique [lmap inst $stages { regsub {\..*} [$inst getName] {} }]]]
    set pins [lmap term [$lane getITerms] {
        expr {[string match frag_data* [[$term getMTerm] getName]] ? [centre_x [$term getBBox]] : [continue]}
    }]
    set pin_x [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
    for {set stage 0} {$stage < $count} {incr stage} {
        set centre [expr {round($pin_x + ($stage + 0.5) * ($east_x - $pin_x) / ($count - 0.5))}]
        set registers [registers_named "u_link${index}_stage$stage.*"]
        set half [expr {[llength $registers] * [[[lindex $registers 0] getMaster] getWidth] / 4 + 2 * $dbu}]
        set rows {}
        set link_rows $south_rows
        if {$index < 3 && $stage == $count - 1} { set link_rows $north_rows }
        foreach row [lrange $link_rows [expr {2 * $index}] [expr {2 * $index + 1}]] {
            lassign $row y x0 x1 orient
            lappend rows [list $y [expr {max($x0, $centre - $half)}] [expr {min($x1, $centre + $half)}] $orient]
        }
        set i 0
        set targets [lmap inst $registers {
            list [expr {$centre - $half + ([incr i] - 0.5) * 2 * $half / [llength $registers]}] $inst
        }]
        puts "place_registers: u_link${index}_stage$stage, [pack $targets $rows] registers at x [expr {$centre / $dbu}] um"
    }
    incr index
}

# Put the skid buffer and the intake in the west region, next to the stream pins
# The control registers come first, nearest the channel, then the beat
# register, then the skid buffer's entries by the pins they load from.
set pins [lmap term [$block getBTerms] {
    expr {[string match s_axis_* [$term getName]] ? [[lindex [$term getBPins] 0] getBBox] : [continue]}
}]
set pin_y [expr {([tcl::mathfunc::min {*}[lmap pin $pins { $pin yMin }]] + [tcl::mathfunc::max {*}[lmap pin $pins { $pin yMax }]]) / 2}]
set control {}
set beat {}
set entries {}
foreach inst [concat [registers_named u_stream.*] [registers_named u_intake.*]] {
    set name [$inst getName]
    if {[regexp {u_stream\.u_(?:head|spare)\.q\\?\[(\d+)\\?\]} $name -> bit]} {
        lappend entries [list $bit $inst]
    } elseif {[string match u_intake.u_beat_data.* $name]} {
        lappend beat $inst
    } else {
        lappend control $inst
    }
}
set order [concat $control $beat [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]]

# Fill each row to about 85%, which leaves room for the taps, centred on the pins
set width [[[lindex $order 0] getMaster] getWidth]
set west_rows [rows_in [$core xMin] [$core yMin] [expr {[$west_lane xMin] - round(1.08 * $dbu)}] [$core yMax]]
set per_row [expr {int(([lindex $west_rows 0 2] - [lindex $west_rows 0 1]) / ($width * 1.15))}]
set needed [expr {([llength $order] + $per_row - 1) / $per_row}]
set first [expr {[lsearch -integer -sorted -bisect -index 0 $west_rows $pin_y] + $needed / 2}]
set first [expr {min($first, [llength $west_rows] - 1)}]
set i 0
for {set row $first} {$i < [llength $order]} {incr row -1} {
    if {$row < 0} { error "place_registers: the west region is full" }
    set group {}
    lassign [lindex $west_rows $row] y x0 x1
    foreach inst [lrange $order $i [expr {$i + $per_row - 1}]] {
        lappend group [list [expr {$x0 + ([llength $group] + 0.5) * ($x1 - $x0) / double($per_row)}] $inst]
    }
    pack_row $group [lindex $west_rows $row]
    incr i $per_row
}
puts "place_registers: [llength $order] intake registers in [expr {$first - $row}] rows of the west region"
