# Top drop with lane current at its via stacks

set net_name $::env(IR_NET)
set volts $::env(IR_VOLTS)
set work $::env(IR_WORK)

proc read_rows {path} {
    set stream [open $path]
    set rows [lmap line [split [read $stream] "\n"] { if {[string trim $line] eq ""} continue; set line }]
    close $stream
    return $rows
}

if {[catch {
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "the database has no net $net_name" }

# Set the sign-off resistances
foreach row [read_rows $::env(IR_OHMS)] {
    lassign $row layer ohms
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} { error "the technology has no layer $layer" }
    $found setResistance $ohms
}
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# Set the power of the top's own cells
set mean {}
set watts {}
foreach row [read_rows $::env(IR_POWER)] {
    if {[lindex $row 0] eq "master"} {
        dict set mean [lindex $row 1] [lindex $row 2]
    } else {
        dict set watts [lindex $row 0] [lindex $row 1]
    }
}
set powered 0
set estimated 0
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "dateline_lane"} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set power [dict get $watts $name]
    } elseif {[dict exists $mean [$master getName]]} {
        set power [dict get $mean [$master getName]]
        incr estimated
    } else {
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
    incr powered
}
puts "IR_LEVELS cells $powered estimated $estimated watts $total"

# Turn each lane's pins into wires and disconnect the lane
# PDNSim joins every pin shape of an instance to one node through 1 mOhm links, which would tie the lane's
# stripes together and draw its current from the middle of each stripe.
read_lef -library $::env(IR_SINK_LEF)
set sink_master [[ord::get_db] findMaster IR_SINK_$net_name]
if {$sink_master eq "NULL"} { error "no sink cell IR_SINK_$net_name in $::env(IR_SINK_LEF)" }
set half [expr {[$sink_master getWidth] / 2}]
set wire [odb::dbSWire_create $net ROUTED]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dateline_lane"} continue
    if {[$inst getOrient] ne "R0"} { error "[$inst getName] is placed [$inst getOrient]; only R0 is handled" }
    lassign [$inst getLocation] origin_x origin_y
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "[$inst getName] has no $net_name pin on the net" }
    dict set lanes [$inst getName] [list $origin_x $origin_y]

    # Keep the lane whole, as the sign-off check has it, to compare the two
    if {$::env(IR_LANE_POWER) > 0} {
        psm::set_inst_power $inst [sta::cmd_scene] $::env(IR_LANE_POWER)
        puts "IR_LEVELS lane [$inst getName] fed on the instance at $::env(IR_LANE_POWER) W"
        continue
    }
    set shapes 0
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box isVia]} { error "[$inst getName] has a via in its $net_name pin" }
            odb::dbSBox_create $wire [$box getTechLayer] [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}] STRIPE
            incr shapes
        }
    }
    $iterm disconnect
    puts "IR_LEVELS lane [$inst getName] pin shapes $shapes at $origin_x $origin_y"
}
if {[dict size $lanes] == 0} { error "the database has no dateline_lane instance" }

# Place one current sink on each via stack of the lane's own grid
set sinks 0
set sunk 0.0
set fed_lanes {}
foreach row [expr {$::env(IR_LANE_POWER) > 0 ? {} : [read_rows $::env(IR_SINKS)]}] {
    lassign $row lane x y amps
    if {![dict exists $lanes $lane]} { error "the sink list names $lane, which is not a lane of the database" }
    lassign [dict get $lanes $lane] origin_x origin_y
    set sink [odb::dbInst_create $block $sink_master ir_sink_${lane}_$sinks]
    $sink setLocation [expr {round($x * $um) + $origin_x - $half}] [expr {round($y * $um) + $origin_y - $half}]
    $sink setPlacementStatus PLACED
    [$sink findITerm $net_name] connect $net
    psm::set_inst_power $sink [sta::cmd_scene] [expr {$amps * $volts}]
    set sunk [expr {$sunk + $amps}]
    dict incr fed_lanes $lane
    incr sinks
}
if {$::env(IR_LANE_POWER) == 0} {
    foreach lane [dict keys $lanes] {
        if {![dict exists $fed_lanes $lane]} { error "the sink list gives no current for $lane" }
    }
}
puts "IR_LEVELS sinks $sinks amps $sunk"

# Cut the M7 straps of lane 2 from M8, as a planted fault
if {$::env(IR_FAULT) eq "cut"} {
    set lane_box [[$block findInst u_lane2] getBBox]
    set cut {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "M7"} continue
            lassign [$box getViaXY] x y
            if {$x > [$lane_box xMin] && $x < [$lane_box xMax] && $y > [$lane_box yMin] && $y < [$lane_box yMax]} {
                lappend cut $box
            }
        }
    }
    foreach box $cut { odb::dbSBox_destroy $box }
    puts "IR_LEVELS fault cut: removed [llength $cut] M7-M8 vias over u_lane2"
}

# Feed the net at the bump points
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
set pin [odb::dbBPin_create $port]
set fed 0
foreach row [read_rows $::env(IR_SOURCES)] {
    lassign $row layer_name x y
    set layer [$tech findLayer $layer_name]
    set x [expr {round($x * $um)}]
    set y [expr {round($y * $um)}]
    set under {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} { set under $box; break }
        }
        if {$under ne ""} break
    }
    if {$under eq ""} { error "the source $layer_name $x $y lies on no wire of $net_name" }
    set side [expr {min([$under getDX], [$under getDY])}]
    set left [expr {min(max($x - $side / 2, [$under xMin]), [$under xMax] - $side)}]
    set low [expr {min(max($y - $side / 2, [$under yMin]), [$under yMax] - $side)}]
    odb::dbBox_create $pin $layer $left $low [expr {$left + $side}] [expr {$low + $side}]
    incr fed
}
$pin setPlacementStatus FIRM
puts "IR_LEVELS sources $fed"

# Solve the grid
analyze_power_grid -net $net_name -voltage_file $work/$net_name.voltage.csv -enable_em -em_outfile $work/$net_name.current.csv
} error]} { puts "IR_LEVELS ERROR $error"; exit 1 }
puts "IR_LEVELS DONE"
