# Flow constraints at one corner
# Variables: KIT_DIR, IN_DB, SPEF, SDC (the flow's constraints of one mode), SDC_EXPECTED, EXTRA_LIBS_<corner>,
# CORNER, OUT (a path without extension)
#
# The flow's constraints count each port budget from the register clock pin nearest the mean clock arrival, which
# the sign-off command's at_mean_arrival finds at each corner when they are read. This session reads them as the
# sign-off command does, on the final database at one corner with clocks propagated, and writes what
# scripts/handoff_sdc.py turns into plain SDC for that corner:
#   OUT.sdc     the constraints as the timer holds them (write_sdc)
#   OUT.chosen  the pin that at_mean_arrival chose for each clock
#   OUT.slack   the worst setup and hold slack, which the hand-off constraints must give again

set ::env(CORNERS) $::env(CORNER)
source flow/common/load.tcl

# Read the parasitics and the constraints on the built clock tree
read_spef $::env(SPEF)
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
write_sdc -no_timestamp -digits 4 $::env(OUT).sdc

# List the chosen pins
set stream [open $::env(OUT).chosen w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    puts $stream "$clock\t[get_full_name $::clock_arrival::chosen($key)]"
    puts "handoff_sdc: $::env(CORNER) $clock counts from [get_full_name $::clock_arrival::chosen($key)]"
}
close $stream

# Give the worst setup and hold slack, in ps
set stream [open $::env(OUT).slack w]
foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { error "handoff_sdc: no $check path" }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $stream [format "%s\t%.3f\t%s" $check $slack $endpoint]
    puts [format "handoff_sdc: %s flow constraints, worst %s %.2f ps at %s" $::env(CORNER) $check $slack $endpoint]
}
close $stream
