# Top ECO: regular threshold hold cells on setup paths swapped for a lower threshold of the same footprint
# Sourced by flow/top/eco.tcl inside its incremental global route, with SS and FF loaded and the wires extracted.
#
# Run T13's setup misses at SS were stream input paths through seven regular threshold BUFx2 that hold repair had
# put there, with 28 to 46 ps of hold slack left at FF. A regular threshold BUFx2 takes 32.8 ps at SS and 17.0 ps at
# FF; the super-low threshold one 21.2 and 12.7 ps (the kit's Liberty at 10 ps slew and 2.9 fF). Each swap so gives
# about 11.6 ps of setup for 4.3 ps of hold. A path short of SWAP_SETUP_PS of setup swaps its cells, worst path
# first, while its hold slack stays at or above the hold goal.
#
# The swaps are planned from the slacks read here and the table below, then made at once: run T14 tried each
# swap with replace_cell and read the slack back, but replace_cell leaves the nets of the cell without their
# extracted wires, so every later reading was too hopeful, and its stream inputs missed setup by up to 87 ps once
# extracted. The ECO reads the extracted wires again after the swaps; a swap of threshold keeps the footprint and
# the pins, so the wires stay valid.

# The goal keeps 10 ps more than the margin: in run T15, stream input paths left at 25 ps here read up to 7.6 ps
# short of hold in shift at FF in sign-off, when the shift constraints still gave every port path 20 ps of skew
set swap_goal [expr {$hold_margin + 10.0}]
set swap_setup [expr {[info exists ::env(SWAP_SETUP_PS)] ? $::env(SWAP_SETUP_PS) : 15.0}]
# Setup gained at SS and hold lost at FF, in ps, by each regular threshold cell swapped for its super-low one
set swap_gain [dict create BUFx2 {11.6 4.3} HB1xp67 {10.6 4.0} HB2xp67 {17.9 6.1} HB3xp67 {26.0 8.7} \
    HB4xp67 {34.6 11.4}]

# The paths short of setup, their slack, hold slack, and regular threshold hold cells. The path ends are read
# first and the pins' hold slack afterwards, since a slack query frees the path ends found before it.
set swap_found {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $swap_setup] {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        if {![regexp {^hold} [get_full_name $inst]]} continue
        if {![regexp {^(BUFx2|HB[1-4]xp67)_ASAP7_75t_R$} [get_property $inst ref_name] -> kind]} continue
        lappend cells [list [get_full_name $inst] $kind [get_full_name $pin]]
    }
    lappend swap_found [list [get_property $path_end slack] $cells [get_full_name [get_property $path_end endpoint]]]
}
set swap_paths {}
foreach entry $swap_found {
    lassign $entry setup cells end
    set object [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $end]]
    if {![llength $object]} { set object [get_ports [string map {"[" "\\[" "]" "\\]"} $end]] }
    set hold [get_property $object slack_min]
    foreach cell $cells {
        set hold [expr {min($hold, [get_property [get_pins [lindex $cell 2]] slack_min])}]
    }
    lappend swap_paths [list $setup $hold [lmap cell $cells { lrange $cell 0 1 }] $end]
}

# Plan the swaps, worst path first; a cell already swapped for another path counts for this one too
set planned [dict create]
foreach entry [lsort -real -index 0 $swap_paths] {
    lassign $entry setup hold cells end
    foreach cell $cells {
        lassign $cell name kind
        if {[dict exists $planned $name]} {
            lassign [dict get $swap_gain $kind] gain loss
            set setup [expr {$setup + $gain}]
            set hold [expr {$hold - $loss}]
        }
    }
    set count 0
    foreach cell $cells {
        if {$setup >= $swap_setup} break
        lassign $cell name kind
        if {[dict exists $planned $name]} continue
        lassign [dict get $swap_gain $kind] gain loss
        if {$hold - $loss < $swap_goal} continue
        dict set planned $name $kind
        set setup [expr {$setup + $gain}]
        set hold [expr {$hold - $loss}]
        incr count
    }
    if {$count} {
        note [format "swap: %s, %d cells, setup %.1f to %.1f ps, hold %.1f to %.1f ps by the table" $end $count \
            [lindex $entry 0] $setup [lindex $entry 1] $hold]
    }
}
dict for {name kind} $planned {
    replace_cell $name ${kind}_ASAP7_75t_SL
}
note "swap: [llength $swap_paths] paths within $swap_setup ps of setup, [dict size $planned] hold cells to super-low threshold"
