# Threshold voltage mix and clock balance of the final netlists

set slvt_limit 32.0
set exchange_limit_ps 20.0
set channel_limit_ps 50.0

# Run each corner in a session of its own, as for flat timing
if {![info exists ::env(CORNER)]} {
    set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/scratch_checks/targets"}]
    file mkdir $report_dir

    # Plant a fault on request: every LVT cell of the lane made SLVT
    set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
    if {$fault eq "slvt"} {
        set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "build/dateline_lane/final.v"}]
        set source [open $lane_netlist]
        set copy [open $report_dir/fault_lane.v w]
        puts -nonewline $copy [regsub -all {_ASAP7_75t_L\M} [read $source] {_ASAP7_75t_SL}]
        close $source
        close $copy
        puts "check_targets: fault: every LVT cell of $lane_netlist made SLVT, in $report_dir/fault_lane.v"
        set ::env(LANE_NETLIST) $report_dir/fault_lane.v
    }
    set verdicts {}
    foreach corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF TT"}] {
        set ::env(CORNER) $corner
        set log $report_dir/$corner.log
        puts "check_targets: $corner, log $log"
        flush stdout
        set start [clock seconds]
        set session [open "|[info nameofexecutable] -no_init -exit [info script] 2>@1" r]
        set stream [open $log w]
        set verdict ""
        while {[gets $session line] >= 0} {
            puts $stream $line
            if {[regexp {^(check_targets|flat_timing):} $line]} { puts $line; flush stdout }
            if {[string match "TARGETS *" $line]} { set verdict $line }
            if {[string match "FLAT FAIL *" $line]} { set verdict "TARGETS FAIL $corner [string range $line 10 end]" }
        }
        close $stream
        catch {close $session}
        if {$verdict eq ""} { set verdict "TARGETS FAIL $corner ended without a verdict; see $log" }
        puts "$verdict ([expr {[clock seconds] - $start}] s)"
        lappend verdicts $verdict
    }
    unset ::env(CORNER)

    # Give one verdict for every corner
    set failed [lmap verdict $verdicts { expr {[string match "TARGETS PASS*" $verdict] ? [continue] : [string range $verdict 13 end]} }]
    if {[llength $failed]} {
        puts "FAIL check-targets [join $failed {; }]"
        exit 1
    }
    puts "PASS check-targets [join [lmap verdict $verdicts { string range $verdict 13 end }] {; }]"
    exit 0
}

# Load the flat design in functional mode
set ::env(MODE) func
set flat_load_only 1
set corner $::env(CORNER)
source scripts/flat_timing.tcl
set label "check_targets: $corner"
proc fail {text} {
    puts "$::label: $text"
    puts "TARGETS FAIL $::corner $text"
    exit 1
}
set failed {}

# Plant a fault on request: the register clock 40 ps late at its port, or the core clock 100 ps late at its port
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "latency"} {
    set_clock_latency -source 40 [get_clocks axil_clk]
    puts "$label: fault: source latency of 40 ps on axil_clk"
}
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "insertion"} {
    set_clock_latency -source 100 [get_clocks clk]
    puts "$label: fault: source latency of 100 ps on clk"
}

# Count the threshold voltages of each level's own cells
# Taps, fillers, decaps, macros and the lanes themselves are not counted. The
# lane is counted once, in u_lane0, since every lane is the same netlist.
foreach level {lane top} { foreach vt {L R SL} { set count($level,$vt) 0 } }
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[string match "u_lane0/*" $name]} {
        set level lane
    } elseif {[string first / $name] < 0} {
        set level top
    } else {
        continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram|dateline_lane)} $master]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { fail "no threshold voltage in the name of $master ($name)" }
    incr count($level,$vt)
}
foreach level {lane top} {
    set cells [expr {$count($level,L) + $count($level,R) + $count($level,SL)}]
    if {$cells == 0} { fail "no standard cell counted in the $level" }
    set share [expr {100.0 * $count($level,SL) / $cells}]
    puts [format "%s: %s cells, LVT %d, RVT %d, SLVT %d (%.1f%%, at most %.0f%%)" $label $level \
        $count($level,L) $count($level,R) $count($level,SL) $share $slvt_limit]
    set figure(slvt,$level) $share
    if {$share > $slvt_limit} { lappend failed [format "%s SLVT %.1f%%" $level $share] }
}

# Measure each register's clock latency, midway between early and late
# The measurement is the one that the constraints' port budgets use.
if {[info commands ::clock_arrival::latencies] eq ""} { fail "the SDC did not load the clock arrival procedures" }
set latency [dict create]
set sinks [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set instance [get_full_name [$pin instance]]
        dict set latency $instance [expr {[lindex [dict values $corners] 0] * 1e12}]
        dict set sinks $instance $clock
    }
}
puts "$label: clock latency of [dict size $latency] registers"

# Mean register latency of the core clock against the specification's target (Top clock tree): at most 700 ps at
# SS, over every register of clk, the lanes' included, and printed for the top's own registers too
set latency_limit_ps 700.0
set every_clk {}
set top_clk {}
dict for {register clock} $sinks {
    if {$clock ne "clk"} continue
    lappend every_clk [dict get $latency $register]
    if {[string first / $register] < 0} { lappend top_clk [dict get $latency $register] }
}
if {![llength $every_clk] || ![llength $top_clk]} { fail "no clock latency of a clk register" }
set figure(mean_latency) [expr {[tcl::mathop::+ {*}$every_clk] / double([llength $every_clk])}]
set top_mean_latency [expr {[tcl::mathop::+ {*}$top_clk] / double([llength $top_clk])}]
puts [format "%s: mean clk latency %.1f ps over %d registers (the top's own %d: %.1f ps)%s" $label \
    $figure(mean_latency) [llength $every_clk] [llength $top_clk] $top_mean_latency \
    [expr {$corner eq "SS" ? [format ", at most %.0f ps at SS" $latency_limit_ps] : ""}]]

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : "none"}]
}

# Name the register of a path's start or end pin
proc register_of {pin} {
    return [get_full_name [$pin instance]]
}

# Collect the registers that capture data from one clock in the other, and those that launch it
# Each endpoint's worst path names only one launching register, so the
# launching side is taken from the fan-in cones of the endpoints.
proc exchanging {from to} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -from [get_clocks $from] -to [get_clocks $to]] {
        lappend ends [get_property $path_end endpoint]
    }
    set launching {}
    if {[llength $ends]} {
        # Take the start instances of the cones, flat, through no disabled arc or constant
        foreach instance [sta::find_fanin_insts $ends 1 1 0 0 0 0] {
            set register [get_full_name $instance]
            if {[dict exists $::sinks $register] && [dict get $::sinks $register] eq $from} { lappend launching $register }
        }
    }
    return [list [lsort -unique $launching] [lsort -unique [lmap pin $ends { register_of $pin }]]]
}

# Set apart the clk and axil_clk registers that exchange data
lassign [exchanging clk axil_clk] core_out register_in
lassign [exchanging axil_clk clk] register_out core_in
set core [lsort -unique [concat $core_out $core_in]]
set registers [lsort -unique [concat $register_in $register_out]]
set core_times [lmap register $core { expr {[dict exists $latency $register] ? [dict get $latency $register] : [continue]} }]
set register_times [lmap register $registers { expr {[dict exists $latency $register] ? [dict get $latency $register] : [continue]} }]
if {![llength $core_times] || ![llength $register_times]} { fail "no register exchanges data between clk and axil_clk" }
set core_mean [mean $core_times]
set register_mean [mean $register_times]
set difference [expr {$register_mean - $core_mean}]
puts [format "%s: clk at %d exchanging registers, latency %.1f to %.1f ps, mean %.1f ps" $label [llength $core_times] \
    [tcl::mathfunc::min {*}$core_times] [tcl::mathfunc::max {*}$core_times] $core_mean]
puts [format "%s: axil_clk at %d exchanging registers, latency %.1f to %.1f ps, mean %.1f ps" $label \
    [llength $register_times] [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] $register_mean]
puts [format "%s: axil_clk minus clk at the exchanging registers %+.1f ps (within %.0f ps)" $label $difference \
    $exchange_limit_ps]
if {abs($difference) > $exchange_limit_ps} { lappend failed [format "axil_clk %+.1f ps from clk" $difference] }

# Compare each lane's mean clock arrival with the top registers at its ports
set worst_channel 0.0
set far {}
foreach lane $lanes {
    set name [get_full_name $lane]
    set lane_times [dict values [dict filter $latency key "$name/*"]]
    if {![llength $lane_times]} { fail "no clock latency inside $name" }
    set lane_mean [mean $lane_times]
    set inputs [get_pins $name/* -filter "direction == input"]
    set outputs [get_pins $name/* -filter "direction == output"]
    set facing {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -through $inputs] {
        lappend facing [register_of [get_property $path_end startpoint]]
    }
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -through $outputs] {
        lappend facing [register_of [get_property $path_end endpoint]]
    }
    set top_times [lmap register [lsort -unique $facing] {
        expr {[string match "$name/*" $register] || ![dict exists $latency $register] ? [continue] : [dict get $latency $register]}
    }]
    if {![llength $top_times]} { fail "no top register faces $name" }
    set offsets [lmap time $top_times { expr {$time - $lane_mean} }]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set worst [expr {max(abs($low), abs($high))}]
    set worst_channel [expr {max($worst_channel, $worst)}]
    puts [format "%s: %s mean latency %.1f ps, %d top registers at its ports %+.1f to %+.1f ps from it (within %.0f ps)" \
        $label $name $lane_mean [llength $top_times] $low $high $channel_limit_ps]
    if {$worst > $channel_limit_ps} { lappend far $name }
}
if {[llength $far]} { lappend failed [format "top registers up to %.1f ps from the mean of %s" $worst_channel [join $far {, }]] }

# Give the verdict of this corner
if {$corner eq "SS" && $figure(mean_latency) > $latency_limit_ps} {
    lappend failed [format "mean clk latency %.1f ps over %.0f ps" $figure(mean_latency) $latency_limit_ps]
}
set figures [format "SLVT lane %.1f%% top %.1f%%, axil_clk %+.1f ps from clk, channel registers within %.1f ps of their lane, mean clk latency %.1f ps" \
    $figure(slvt,lane) $figure(slvt,top) $difference $worst_channel $figure(mean_latency)]
if {[llength $failed]} {
    puts "TARGETS FAIL $corner $figures: [join $failed {, }]"
    exit 1
}
puts "TARGETS PASS $corner $figures"
