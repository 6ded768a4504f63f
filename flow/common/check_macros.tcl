# Macro placement check
# Variables: none; runs on the loaded block

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set faults {}
set placed {}

# Check that every macro is fixed inside the core
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults [format "%s reaches outside the core at (%.3f %.3f) (%.3f %.3f)" $name \
            [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
    }
    lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check that no two macros overlap
for {set i 0} {$i < [llength $placed]} {incr i} {
    lassign [lindex $placed $i] name_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
        lassign [lindex $placed $j] name_b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend faults "$name_a overlaps $name_b"
        }
    }
}

puts "check_macros: [llength $placed] macros, [llength $faults] faults"
foreach fault $faults { puts "check_macros: $fault" }
if {[llength $faults]} { error "check_macros: illegal macro placement" }
