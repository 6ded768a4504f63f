# Worst slack on the hand-off constraints
# Variables: KIT_DIR, CORNER, NETLIST, SPEF, SDC, LIBS (more Liberty, such as the lane's view), OUT
#
# This session reads only the kit's Liberty and the hand-off views, and no file of the flow or of the sign-off
# command, to show that the hand-off SDC stands alone.

set corner $::env(CORNER)

# Read the kit's cells and macros of this corner, and the views
source $::env(KIT_DIR)/kit.tcl
foreach vt {LVT RVT SLVT} {
    foreach lib $kit(libs,$corner,$vt) { read_liberty $lib }
}
foreach lib [concat $kit(macro_libs) $::env(LIBS)] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design [file rootname [file tail $::env(NETLIST)]]
read_spef $::env(SPEF)

# Read the hand-off SDC and fail on any warning
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} { error "handoff_slack: $message" }
if {[regexp {\[?(WARNING|ERROR|Warning|Error)} $text]} { error "handoff_slack: warnings while reading $::env(SDC)" }
puts "handoff_slack: $::env(SDC) read clean"

# Give the worst setup and hold slack, in ps
set stream [open $::env(OUT) w]
foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { error "handoff_slack: no $check path" }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $stream [format "%s\t%.3f\t%s" $check $slack $endpoint]
    puts [format "handoff_slack: %s hand-off constraints, worst %s %.2f ps at %s" $corner $check $slack $endpoint]
}
close $stream
