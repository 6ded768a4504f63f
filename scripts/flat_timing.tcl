# Flat timing of the top with its lanes

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set top_netlist [setting TOP_NETLIST build/dateline_top/final.v]
set lane_netlist [setting LANE_NETLIST build/dateline_lane/final.v]
set top_spef [setting TOP_SPEF build/dateline_top/final.spef]
set lane_spef [setting LANE_SPEF build/dateline_lane/final.spef]
set report_dir [setting REPORT_DIR build/scratch_checks/flat]
set kit_dir [setting KIT_DIR build/kit]

# Run each mode and corner in a session of its own
# One corner a session, because with several loaded OpenSTA mixes the corners
# in the latency of a generated clock such as axil_clk.
if {![info exists ::env(CORNER)] && ![info exists ::flat_load_only]} {
    file mkdir $report_dir

    # Plant a fault on request: the top's parasitics without their first net
    if {[setting FAULT ""] eq "net"} {
        set source [open $top_spef]
        set copy [open $report_dir/fault_top.spef w]
        set state before
        while {[gets $source line] >= 0} {
            if {$state eq "before" && [regexp {^\*D_NET (\S+)} $line -> dropped]} { set state inside }
            if {$state eq "inside"} {
                if {[string match "\*END*" $line]} { set state after }
                continue
            }
            puts $copy $line
        }
        close $source
        close $copy
        puts "flat_timing: fault: $top_spef without net $dropped, in $report_dir/fault_top.spef"
        set ::env(TOP_SPEF) $report_dir/fault_top.spef
    }

    set verdicts {}
    foreach mode [setting MODES "func shift"] {
        foreach corner [setting CORNERS "SS FF TT"] {
            set ::env(MODE) $mode
            set ::env(CORNER) $corner
            set log $report_dir/$mode.$corner.log
            puts "flat_timing: $mode $corner, log $log"
            flush stdout
            set start [clock seconds]
            set session [open "|[info nameofexecutable] -no_init -exit [info script] 2>@1" r]
            set stream [open $log w]
            set verdict ""
            while {[gets $session line] >= 0} {
                puts $stream $line
                if {[string match "flat_timing:*" $line]} { puts $line; flush stdout }
                if {[string match "FLAT *" $line]} { set verdict $line }
            }
            close $stream
            catch {close $session}
            if {$verdict eq ""} { set verdict "FLAT FAIL $mode $corner ended without a verdict; see $log" }
            puts "$verdict ([expr {[clock seconds] - $start}] s)"
            lappend verdicts $verdict
        }
    }
    unset ::env(MODE) ::env(CORNER)

    # Give one verdict for every mode and corner
    set failed [lmap verdict $verdicts { expr {[string match "FLAT PASS*" $verdict] ? [continue] : [string range $verdict 10 end]} }]
    if {[llength $failed]} {
        puts "FAIL check-flat-timing [join $failed {; }]"
        exit 1
    }
    puts "PASS check-flat-timing [join [lmap verdict $verdicts { string range $verdict 10 end }] {; }]"
    exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
set label "flat_timing: $mode $corner"
set sdc flow/sdc/dateline_top.$mode.sdc

proc fail {text} {
    puts "$::label: $text"
    puts "FLAT FAIL $::mode $::corner $text"
    exit 1
}

# Check that every input is there
if {![file readable $kit_dir/kit.tcl]} { fail "missing $kit_dir/kit.tcl" }
source $kit_dir/kit.tcl
set inputs [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc {*}$kit(macro_libs)]
foreach vt {LVT RVT SLVT} { lappend inputs {*}$kit(libs,$corner,$vt) }
foreach file $inputs {
    if {![file readable $file]} { fail "missing $file" }
}

# Read the cells of this corner and both netlists
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach lib $kit(libs,$corner,$vt) { read_liberty $lib }
}
foreach lib $kit(macro_libs) { read_liberty $lib }
read_verilog $lane_netlist
read_verilog $top_netlist
link_design dateline_top
set lanes [get_cells -filter "ref_name == dateline_lane" *]
if {[llength $lanes] == 0} { fail "no dateline_lane instance in $top_netlist" }
puts "$label: linked dateline_top with [llength $lanes] lanes from $lane_netlist"

# Read the top's parasitics and each lane's under its instance
# Each is read once, ahead of the constraints. A second read_spef -path adds
# to the first, and a second read of the top's loses the nets into the lanes.
# The constraints set every load before they ask for an arrival, so the loads
# reach the timer without a second read.
read_spef $top_spef
foreach lane $lanes { read_spef -path [get_full_name $lane] $lane_spef }

# Read the mode's constraints with the clocks propagated, as sign-off times them
# Each lane's clock input is held off while the constraints are read, because
# sign-off times the top on the lane's Liberty and so counts the port budgets
# from the mean clock arrival at the top's own registers alone.
set lane_clock_loads {}
foreach lane $lanes {
    set net [get_nets -quiet [get_full_name $lane]/clk]
    if {$net ne ""} { lappend lane_clock_loads {*}[get_pins -quiet -of_objects $net -filter "direction == input"] }
}
if {![llength $lane_clock_loads]} { fail "no clock load inside the lanes" }
set_disable_timing $lane_clock_loads
set ::clock_tree_built 1
read_sdc $sdc
unset_disable_timing $lane_clock_loads
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Derate the macros as the lanes' own constraints do
# The macros have a typical view only, and the top's constraints have no macro
# to name, so the lanes' 10% is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

puts "$label: read $sdc, clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]] propagated"
puts "$label: port budgets from the top's own registers, [llength $lane_clock_loads] lane clock loads held off meanwhile"
if {[info exists ::flat_load_only]} return

# Count the loaded nets that lack parasitics
# OpenSTA lists unloaded macro outputs and unused input ports too; only a
# driver with a load counts.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend unannotated $name }
}
puts "$label: [llength $unannotated] loaded nets without parasitics"
foreach name [lrange $unannotated 0 9] { puts "$label: no parasitics on the net of $name" }

# Write the worst paths of each group
file mkdir $report_dir
set report_file $report_dir/$mode.$corner.paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_file
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file

# Give the worst setup and hold slack with their paths
set failed {}
foreach {check side} {setup max hold min} {
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} { fail "no $check path was timed" }
    set slack [expr {[$path_end slack] * 1e12}]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    # Count the failing endpoints last, because the count frees the path just found
    set violations [sta::endpoint_violation_count $side]
    puts [format "%s: %s slack %+.1f ps, %d failing endpoints, %s -> %s" $label $check $slack $violations $start $end]
    set figure($check) $slack
    if {$slack < 0} { lappend failed "$check [format %+.1f $slack] ps at $violations endpoints" }
}
if {[llength $unannotated]} { lappend failed "nets without parasitics: [llength $unannotated]" }

# Give the verdict of this mode and corner
set figures [format "setup %+.1f ps, hold %+.1f ps" $figure(setup) $figure(hold)]
if {[llength $failed]} {
    puts "FLAT FAIL $mode $corner $figures: [join $failed {, }]"
    exit 1
}
puts "FLAT PASS $mode $corner $figures"
