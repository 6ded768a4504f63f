# Supply connection check
# Variables: SUPPLY_LAYER (layer of the supply pins); runs on the loaded block

set block [ord::get_db_block]
set faults {}

# Check that every supply pin of every instance is on its net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}

# Check that each supply has pins on the top grid layer
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend faults "no net $name"
        continue
    }
    set shapes 0
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $::env(SUPPLY_LAYER)} { incr shapes }
            }
        }
    }
    if {$shapes == 0} { lappend faults "$name has no pin on $::env(SUPPLY_LAYER)" }
    puts "check_supply: $name has $shapes pin shapes on $::env(SUPPLY_LAYER)"
}

# Check that the grid reaches every instance
foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name} message]} {
        lappend faults "$name grid: $message"
    }
}

puts "check_supply: [llength $faults] faults"
foreach fault [lrange $faults 0 19] { puts "check_supply: $fault" }
if {[llength $faults]} { error "check_supply: unconnected supply" }
