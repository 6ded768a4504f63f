# Layout outline for the picture
# Variables: PICTURE_BOXES (text file to write); runs on the loaded block

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_BOXES) w]
proc put_box {out kind box um} {
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
        [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}

# Write the die, the core and every instance by kind
put_box $out die [$block getDieArea] $um
put_box $out core [$block getCoreArea] $um
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        set kind physical
    } elseif {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]} {
        set kind register
    } elseif {[regexp {_ASAP7_75t_(SL|R|L)$} $name -> vt]} {
        set kind cell_$vt
    } else {
        set kind cell_L
    }
    if {[$inst getPlacementStatus] eq "NONE"} continue
    put_box $out $kind [$inst getBBox] $um
}

# Write the supply straps of the top two grid layers
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M5 M6}} { put_box $out strap_$layer $box $um }
        }
    }
}

# Write the pins
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { put_box $out pin $box $um }
    }
}
close $out
