# Scan flip-flop swap
# Variables: SCAN_ENABLE (port name, default scan_en); runs on the loaded block
#
# Every DFFHQN and DFFLQN becomes its SDFH or SDFL twin of the same size and flavour. The instance is made anew,
# because swapMaster refuses masters with other pins, and keeps its name. The scan input is tied to the flip-flop's
# own output until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set enable_name [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : "scan_en"}]
set enable_port [$block findBTerm $enable_name]
if {$enable_port eq "NULL"} { error "scan_swap: no port $enable_name" }
set enable_net [$enable_port getNet]

# Collect the flip-flops first, because the loop makes instances
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge tail]} {
        lappend flops [list $inst [$db findMaster SDF$edge$tail]]
    }
}

# Replace each one, pin by pin
set swapped 0
foreach pair $flops {
    lassign $pair inst twin
    if {$twin eq "NULL"} { error "scan_swap: no scan twin for [[$inst getMaster] getName]" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan"]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect
puts "scan_swap: $swapped flip-flops swapped to scan twins"
