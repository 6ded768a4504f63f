# Top clock balance on the extracted tree: the pads that each lane family's region and the register clock need
# Variables: IN_DB (the routed top), SPEF (its extracted wires), SDC, SDC_EXPECTED, CORNERS (SS alone),
# LANE_LATENCY, OUT_FILE (a line "instance pads" for each tap to pad), KIT_DIR
#
# The clock tree stage balances on placement estimates. Routed and extracted, run T13's tree read every lane's
# south region 29 to 37 ps early against its lane at SS (30 to 32 ps at FF), and the register clock 29.8 ps early
# against the core registers that exchange data with it. The ECO puts the pads named here in front of the taps.

source flow/common/load.tcl
source flow/common/rc.tcl
source flow/top/clock_arrivals.tcl
if {[llength $corners] != 1} { error "clock_balance: one corner per session, not $corners" }
read_spef $::env(SPEF)
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set file [open $::env(LANE_LATENCY)]
set lane_ps [dict get [dict create {*}[read $file]] $corners]
close $file

# A pad is the clock tree stage's BUFx4 and gives about 26 ps at SS
set pad_ps 26.0
proc pads_for {goal mean} {
    return [expr {int(floor(($goal - $mean) / $::pad_ps + 0.5))}]
}

# Each lane family's region against its lane's port registers, the lane's pin arrival plus the lane's own latency
set lanes [lmap entry [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]] { lindex $entry 1 }]
set out [open $::env(OUT_FILE) w]
set total 0
foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    if {![regexp {^clock_tap_lane(\d+)_([a-z]+)$} $inst -> index region]} continue
    set registers [registers_below [[[$block findInst $inst] findITerm Y] getNet]]
    if {![llength $registers]} continue
    set reference [expr {[arrival [[lindex $lanes $index] getName]/clk] + $lane_ps}]
    set mean [mean_arrival $registers]
    set count [pads_for $reference $mean]
    puts [format "clock_balance: %-24s %4d registers at %7.1f ps, lane %7.1f ps, %+6.1f ps, %+d pads" $inst \
        [llength $registers] $mean $reference [expr {$mean - $reference}] $count]
    # Pads only lengthen a branch; an early lane is left to the limit
    if {$count > 0} {
        puts $out "$inst $count"
        incr total $count
    }
}

# The register clock against the core registers that exchange data with it
set found [exchanging axil_clk clk]
set other [exchanging clk axil_clk]
set core [lsearch -all -inline -not -exact [lsort -unique [concat [dict get $found clk] [dict get $other clk]]] ""]
set axil [lsearch -all -inline -not -exact [lsort -unique [concat [dict get $found axil_clk] [dict get $other axil_clk]]] ""]
set core_mean [mean_arrival $core]
set axil_mean [mean_arrival $axil]
set count [pads_for $core_mean $axil_mean]
puts [format "clock_balance: %-24s %4d registers at %7.1f ps, clk %7.1f ps, %+6.1f ps, %+d pads" clock_tap_axil \
    [llength $axil] $axil_mean $core_mean [expr {$axil_mean - $core_mean}] $count]
if {$count > 0} {
    puts $out "clock_tap_axil $count"
    incr total $count
}
close $out
puts "clock_balance: $total pads asked for"
