# Placement reports
# Variables: REPORT_DIR; runs on the loaded block with its constraints

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set reports $::env(REPORT_DIR)
file mkdir $reports

# Report the worst setup and hold paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt

# List the worst endpoints with their start and logic depth
set worst [open $reports/worst_paths.txt w]
puts $worst [format "%8s %5s  %s" slack_ps depth "start -> end"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path_end points] {
        set owner [get_full_name [[get_property $point pin] instance]]
        if {$owner ne ""} { lappend cells $owner }
    }
    puts $worst [format "%8.1f %5d  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
        [expr {[llength [lsort -unique $cells]] - 2}] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [$path_end pin]]]
}
close $worst
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.txt

# Count cells by kind and threshold voltage
set counts [dict create macro 0 tap 0 L 0 R 0 SL 0 scan_flop 0 plain_flop 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($um * $um)}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr counts macro
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts tap
        continue
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    dict incr counts $vt
    if {[string match SDF* $name]} { dict incr counts scan_flop }
    if {[string match DFF* $name]} { dict incr counts plain_flop }
}
set logic [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($um * $um)}]

set out [open $reports/place.txt w]
puts $out [format "worst setup slack  %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "total negative     %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "worst hold slack   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "core               %8.1f um2" $core_area]
puts $out [format "utilization        %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "cells              %8d (taps %d, macros %d apart)" $logic [dict get $counts tap] [dict get $counts macro]]
foreach {vt label} {L LVT R RVT SL SLVT} {
    puts $out [format "  %-5s            %8d  %5.1f %%" $label [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / max($logic, 1)}]]
}
puts $out [format "scan flip-flops    %8d" [dict get $counts scan_flop]]
puts $out [format "plain flip-flops   %8d" [dict get $counts plain_flop]]
close $out
puts "report: [exec cat $reports/place.txt]"
