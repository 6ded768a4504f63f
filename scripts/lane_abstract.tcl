# Lane abstract against flat timing

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set report_dir [setting REPORT_DIR build/scratch_checks/lane_abstract]
set lane_libs [setting LANE_LIBS build/dateline_lane/views]
set tolerance_ps [setting TOLERANCE_PS 10.0]

# Run the flat and the abstract session of each corner side by side, one thread each
if {![info exists ::env(KIND)]} {
    file mkdir $report_dir
    set fault [setting FAULT ""]
    if {$fault ni {"" corner}} {
        puts "FAIL check-lane-abstract unknown fault $fault"
        exit 1
    }
    if {$fault eq "corner"} {
        puts "lane_abstract: fault: the lane's SS Liberty read at every corner"
    }

    proc drain {channel key} {
        if {[gets $channel line] >= 0} {
            puts $::logs($key) $line
            if {[string match "lane_abstract:*" $line]} { puts $line; flush stdout }
            if {[string match "ABSTRACT *" $line]} { lappend ::results($key) $line }
            return
        }
        if {[eof $channel]} {
            fconfigure $channel -blocking 1
            catch {close $channel}
            close $::logs($key)
            incr ::running -1
        }
    }

    set failed {}
    set rows {}
    foreach corner [setting CORNERS "SS TT FF"] {
        set start [clock seconds]
        set ::running 0
        foreach kind {flat abstract} {
            set key $kind,$corner
            set ::results($key) {}
            set ::logs($key) [open $report_dir/$kind.$corner.log w]
            set ::env(KIND) $kind
            set ::env(CORNER) $corner
            set channel [open "|[info nameofexecutable] -no_init -exit [info script] 2>@1" r]
            fconfigure $channel -blocking 0
            fileevent $channel readable [list drain $channel $key]
            incr ::running
        }
        unset ::env(KIND) ::env(CORNER)
        while {$::running > 0} { vwait ::running }
        puts "lane_abstract: $corner sessions done in [expr {[clock seconds] - $start}] s"

        # Pair each flat figure with its abstract one
        foreach kind {flat abstract} {
            foreach line $::results($kind,$corner) {
                lassign $line - - - direction check slack from to
                set figure($kind,$corner,$direction,$check) [list $slack $from $to]
            }
        }
        foreach direction {outputs inputs} {
            foreach check {setup hold} {
                set flat_key flat,$corner,$direction,$check
                set abstract_key abstract,$corner,$direction,$check
                if {![info exists figure($flat_key)] || ![info exists figure($abstract_key)]} {
                    lappend failed "$corner $direction $check without a figure; see $report_dir"
                    continue
                }
                lassign $figure($flat_key) flat flat_from flat_to
                lassign $figure($abstract_key) abstract abstract_from abstract_to
                set difference [expr {$abstract - $flat}]
                lappend rows [list $corner $direction $check $flat $abstract $difference $flat_to $abstract_to]
                if {abs($difference) > $tolerance_ps} {
                    lappend failed [format "%s %s %s abstract %+.1f ps off flat" $corner $direction $check $difference]
                }
            }
        }
    }

    # Give the table and one verdict
    puts [format "%-6s %-8s %-6s %10s %12s %11s  %s" corner paths check flat_ps abstract_ps difference "flat endpoint / abstract endpoint"]
    foreach row $rows {
        lassign $row corner direction check flat abstract difference flat_to abstract_to
        set label [expr {$direction eq "outputs" ? "lane-out" : "lane-in"}]
        puts [format "%-6s %-8s %-6s %+10.1f %+12.1f %+11.1f  %s / %s" $corner $label $check $flat $abstract $difference \
            $flat_to $abstract_to]
    }
    if {[llength $failed]} {
        puts "FAIL check-lane-abstract [join $failed {; }] (tolerance $tolerance_ps ps)"
        exit 1
    }
    puts "PASS check-lane-abstract [llength $rows] figures within $tolerance_ps ps of flat timing"
    exit 0
}

set kind $::env(KIND)
set corner $::env(CORNER)
set label "lane_abstract: $kind $corner"
sta::set_thread_count 1

# Load the flat design, or the top on the lane's Liberty of this corner
set ::env(MODE) func
if {$kind eq "flat"} {
    set flat_load_only 1
    source scripts/flat_timing.tcl
    set label "lane_abstract: $kind $corner"
} else {
    set kit_dir [setting KIT_DIR build/kit]
    set top_netlist [setting TOP_NETLIST build/dateline_top/final.v]
    set top_spef [setting TOP_SPEF build/dateline_top/final.spef]
    set lane_corner [expr {[setting FAULT ""] eq "corner" ? "SS" : $corner}]
    set lane_lib $lane_libs/dateline_lane_$lane_corner.lib
    source $kit_dir/kit.tcl
    foreach file [list $top_netlist $top_spef $lane_lib] {
        if {![file readable $file]} {
            puts "$label: missing $file"
            exit 1
        }
    }
    suppress_msg 1212
    foreach vt {LVT RVT SLVT} {
        foreach lib $kit(libs,$corner,$vt) { read_liberty $lib }
    }
    foreach lib $kit(macro_libs) { read_liberty $lib }
    read_liberty $lane_lib
    read_verilog $top_netlist
    link_design dateline_top
    read_spef $top_spef

    # Read the constraints as the flat session does
    set ::clock_tree_built 1
    read_sdc flow/sdc/dateline_top.func.sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    puts "$label: top on $lane_lib"
}

# Collect the lanes' functional pins
# Scan pins are left out, because scan_en holds their paths off in functional mode.
set lanes [get_cells -filter "ref_name == dateline_lane" *]
if {[llength $lanes] != 6} {
    puts "$label: [llength $lanes] lanes, not 6"
    exit 1
}
set outputs {}
set inputs {}
foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
        set port [get_property $pin lib_pin_name]
        if {[string match scan_* $port] || $port eq "clk"} continue
        if {[get_property $pin direction] eq "output"} { lappend outputs $pin } else { lappend inputs $pin }
    }
}
puts "$label: [llength $outputs] lane outputs, [llength $inputs] lane inputs"

# Find the worst path of each direction and check, and write it out
set paths_file [open $report_dir/$kind.$corner.paths.txt w]
# A flat path runs through a lane pin into or out of the lane's registers, and
# on the abstract a path into the lane ends at the pin's own setup or hold arc.
foreach direction {outputs inputs} {
    set pins [set $direction]
    foreach {check side} {setup max hold min} {
        set along [expr {$direction eq "inputs" && $kind eq "abstract" ? "-to" : "-through"}]
        set ends [find_timing_paths $along $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        set worst ""
        foreach path_end $ends {
            if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
        }
        if {$worst eq ""} {
            puts "$label: no $check path through the lane $direction"
            continue
        }
        set slack [expr {[$worst slack] * 1e12}]
        set from [get_full_name [get_property $worst startpoint]]
        set to [get_full_name [get_property $worst endpoint]]
        puts [format "%s: %s %s slack %+.1f ps, %s -> %s" $label $direction $check $slack $from $to]
        puts [format "ABSTRACT %s %s %s %s %.1f %s %s" $kind $corner $direction $check $slack $from $to]
        puts $paths_file "$kind $corner lane $direction $check"
        sta::redirect_string_begin
        report_checks $along $pins -path_delay $side -format full_clock_expanded -digits 1
        puts $paths_file [sta::redirect_string_end]
    }
}
close $paths_file
