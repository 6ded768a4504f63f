# Top trim, second part: the last setup and hold misses on the ECO's own wires, by threshold voltage alone
# Variables: IN_DB (the first part's database), SPEF (the ECO's extracted wires), OUT_DB, SDC, SDC_EXPECTED,
# CORNERS (SS TT FF), REPORT_DIR, KIT_DIR, SETUP_GOAL_PS (default 5), HOLD_GOAL_PS (default 5), TRIM_ROUNDS (default 6)
#
# The ECO decides on the route stage's wires and then routes every net again, so what sign-off reads differs from
# what the ECO read: release run R1 missed setup by 32.5 ps at SS through hold cells that the ECO had put on
# clk to axil_clk paths, where the register clock read 29 ps later on the route stage's wires than on its own, and
# hold by 2.1 ps at FF on two scan paths. This stage reads the ECO's own wires at every corner and changes only the
# threshold voltage of cells: the low, regular and super-low threshold twins share one footprint and pins, so no
# wire changes, the extraction stays valid, and the finish stage's extraction reads the same wires.
#
# A round plans its swaps from the slacks read and the fractions below, makes them, and reads the wires again
# (replace_cell drops the extracted wires of a cell's nets in this session). Setup misses take the next faster
# twin of cells on the path, hold cells first, while the hold slack through each cell stays above the goal; hold
# misses take the next slower twin of cells on the path, the launching register last, while the setup slack
# through each stays above the goal.

source flow/common/load.tcl
source flow/common/rc.tcl
set block [ord::get_db_block]
proc read_wires {} {
    foreach corner $::corners {
        if {[llength $::corners] > 1} { read_spef -corner $corner $::env(SPEF) } else { read_spef $::env(SPEF) }
    }
}
read_wires
set ::clock_tree_built 1
source flow/common/read_sdc.tcl
set_propagated_clock [all_clocks]

# As in the ECO: the lanes' clock-to-output 15% early for hold, and shift paths timed with scan_en free
set_timing_derate -early -cell_delay 0.85 [get_cells u_lane*]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set setup_goal [expr {[info exists ::env(SETUP_GOAL_PS)] ? $::env(SETUP_GOAL_PS) : 5.0}]
set hold_goal [expr {[info exists ::env(HOLD_GOAL_PS)] ? $::env(HOLD_GOAL_PS) : 5.0}]
set rounds [expr {[info exists ::env(TRIM_ROUNDS)] ? $::env(TRIM_ROUNDS) : 6}]
file mkdir $::env(REPORT_DIR)
set out [open $::env(REPORT_DIR)/trim.txt w]
proc note {text} {
    puts $::out $text
    puts "trim: $text"
}
proc worst {min_max} { return [format %.1f [expr {[sta::worst_slack_cmd $min_max] * 1e12}]] }
note "before: setup [worst max] ps, hold [worst min] ps, goals $setup_goal and $hold_goal ps, corners $corners"

# The twins, slowest first, and the change in a cell's delay for one step, as a share of its delay on the path
# (the kit's Liberty for BUFx2, BUFx4, BUFx6f and HB4xp67 at 12 to 35 ps slew and 0.6 to 1.4 fF): one step faster
# takes 16 to 27% off at SS and 11 to 20% at FF; one step slower adds 19 to 33% at SS and 12 to 29% at FF. The
# hold lost at FF by a faster twin counts 12% of the FF delay, taken as 0.57 of the SS delay on the setup path;
# the setup lost at SS by a slower twin counts 33% of the SS delay, taken as 1.75 times the FF delay on the hold
# path. The readings after each round decide; the shares only keep a round from overshooting.
set twins {R L SL}
proc twin {master step} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> kind vt]} { return "" }
    set index [expr {[lsearch $::twins $vt] + $step}]
    if {$index < 0 || $index >= [llength $::twins]} { return "" }
    set name ${kind}_ASAP7_75t_[lindex $::twins $index]
    return [expr {[llength [get_lib_cells -quiet */$name]] ? $name : ""}]
}
set faster_gain 0.16
set faster_hold_loss [expr {0.12 * 0.57}]
set slower_gain 0.12
set slower_setup_loss [expr {0.33 * 1.75}]

proc escaped {name} { return [string map {"[" "\\[" "]" "\\]"} $name] }
proc pin_slack {name min_max} {
    set pin [get_pins -quiet [escaped $name]]
    if {![llength $pin]} { set pin [get_ports [escaped $name]] }
    return [get_property $pin [expr {$min_max eq "min" ? "slack_min" : "slack_max"}]]
}
proc is_register {master} { return [regexp {^(SDF|DFF|DHL|DLL|ICG|dateline_lane|fakeram)} $master] }

# The cells on a path's data part with their delay on it: {instance master output_pin delay}
proc path_cells {path_end} {
    set cells {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {$previous ne ""} {
                set delay [expr {$arrival - $previous}]
            } elseif {[is_register $master]} {
                # The path starts at the register's output: its clock-to-output comes from the earliest clock
                # arrival, read once the paths are collected, since a pin query frees the paths found before it
                set delay [list clock $arrival]
            } else {
                set delay 0.0
            }
            lappend cells [list [get_full_name $inst] $master [get_full_name $pin] $delay]
        }
        set previous $arrival
    }
    return $cells
}
set swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
    # Paths short of setup: the path's cells that have a faster twin, the hold cells first
    set found {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $setup_goal] {
        lappend found [list max [get_property $path_end slack] \
            [get_full_name [get_property $path_end endpoint]] [path_cells $path_end]]
    }
    foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $hold_goal] {
        lappend found [list min [get_property $path_end slack] \
            [get_full_name [get_property $path_end endpoint]] [path_cells $path_end]]
    }
    if {![llength $found]} {
        note "round $round: no path short of the goals"
        break
    }
    set found [lmap entry $found {
        lset entry 3 [lmap cell [lindex $entry 3] {
            lassign $cell name master pin delay
            if {[lindex $delay 0] eq "clock"} {
                set clock [get_pins -quiet [escaped $name]/CLK]
                set delay [expr {[llength $clock] ? [lindex $delay 1] - [get_property $clock arrival_min_rise] : 0.0}]
            }
            list $name $master $pin $delay
        }]
        set entry
    }]

    # Plan, worst path first; a cell planned for one path counts for the others through it
    set planned [dict create]
    set misses 0
    foreach entry [lsort -real -index 1 $found] {
        lassign $entry kind slack end cells
        if {$kind eq "max"} {
            set step 1
            set goal $setup_goal
            # Hold cells first, then the slowest cells
            set order [lsort -real -decreasing -index 3 \
                [lmap cell $cells { expr {[is_register [lindex $cell 1]] ? [continue] : $cell} }]]
            set order [concat [lsearch -all -inline -regexp $order {^hold|HB[1-4]xp67}] \
                [lsearch -all -inline -not -regexp $order {^hold|HB[1-4]xp67}]]
        } else {
            set step -1
            set goal $hold_goal
            # Cells between registers first, the launching register last
            set order [lsort -real -decreasing -index 3 $cells]
            set order [concat [lmap cell $order { expr {[is_register [lindex $cell 1]] ? [continue] : $cell} }] \
                [lmap cell $order { expr {[is_register [lindex $cell 1]] ? $cell : [continue]} }]]
        }
        foreach cell $order {
            if {$slack >= $goal} break
            lassign $cell name master pin delay
            if {[string match u_lane* $name] || [regexp {^(dateline_lane|fakeram)} $master]} continue
            if {[dict exists $planned $name]} {
                if {[lindex [dict get $planned $name] 1] == $step} {
                    set slack [expr {$slack + $delay * ($step > 0 ? $faster_gain : $slower_gain)}]
                }
                continue
            }
            set new [twin $master $step]
            if {$new eq ""} continue
            if {$step > 0} {
                # Faster: the hold slack through the cell must stay above the goal
                set other [pin_slack $pin min]
                if {$other - $delay * $faster_hold_loss < $hold_goal + 2.0} continue
                set gain [expr {$delay * $faster_gain}]
            } else {
                # Slower: the setup slack through the cell, and at a register's own data pins, must stay above it
                set other [pin_slack $pin max]
                if {$other - $delay * $slower_setup_loss < $setup_goal + 5.0} continue
                if {[is_register $master]} {
                    set tight 0
                    foreach data [get_pins -quiet [escaped $name]/* -filter "direction == input"] {
                        if {[string match */CLK [get_full_name $data]]} continue
                        set data_slack [get_property $data slack_max]
                        if {$data_slack ne "" && $data_slack < $setup_goal + 10.0} { set tight 1 }
                    }
                    if {$tight} continue
                }
                set gain [expr {$delay * $slower_gain}]
            }
            dict set planned $name [list $new $step]
            set slack [expr {$slack + $gain}]
        }
        if {$slack < $goal} {
            incr misses
            note [format "  %s %s: %.1f ps by the plan, through %s" [expr {$kind eq "max" ? "setup" : "hold"}] $end \
                $slack [join [lmap cell $cells { format "%s (%s, %.1f ps)" {*}[lrange $cell 0 1] [lindex $cell 3] }] ", "]]
        }
    }
    if {![dict size $planned]} {
        note "round $round: [llength $found] paths short of the goals, no cell left to swap"
        break
    }
    dict for {name entry} $planned {
        replace_cell [escaped $name] [lindex $entry 0]
    }
    incr swaps [dict size $planned]
    read_wires
    note "round $round: [llength $found] paths short of the goals, [dict size $planned] cells swapped\
        ($misses paths short by the plan); wires read again: setup [worst max] ps, hold [worst min] ps"
    dict for {name entry} $planned { note "  $name to [lindex $entry 0]" }
}

note "after: $swaps cells swapped, setup [worst max] ps, hold [worst min] ps"
foreach kind {max min} {
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
        note [format "  still short of %s: %s %.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] \
            [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
}
close $out
write_db $::env(OUT_DB)
