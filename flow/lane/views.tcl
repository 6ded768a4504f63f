# Lane views for the top
# Variables: IN_DB, SDC, SPEF (extracted parasitics; estimated from placement without it), VIEW_DIR,
# VIEW (lef or liberty), CORNERS (one corner), KIT_DIR, VIEW_WRITER (stock, the default, or corrected)
#
# The stock writer is write_timing_model as it stands. Measured on run R1's lane, its model reads the lane-to-channel
# paths up to 39.9 ps off flat timing (make check-lane-abstract, 10 ps allowed): it counts the SDC's 10 fF output
# load into the clock-to-output table, writes one clock-to-output table of the latest arrival that the top also
# uses for hold, and writes the input checks without the derates and at 0 ps slew. The corrected writer clears the
# load, writes the checks from the lane's own derated timing over clock and data slew, and adds an early
# clock-to-output arc in a cell mode of its own. The flow sets the corrected writer (LANE_VIEW_WRITER in
# flow/flow.mk), and runs/lane_views.rst gives the runs on each.

source flow/common/load.tcl
file mkdir $::env(VIEW_DIR)
set name [[ord::get_db_block] getName]

set writer [expr {[info exists ::env(VIEW_WRITER)] && $::env(VIEW_WRITER) ne "" ? $::env(VIEW_WRITER) : "stock"}]
if {$writer ni {stock corrected}} { error "views: VIEW_WRITER is $writer, not stock or corrected" }

# Write the abstract with every used layer blocked over the outline
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
    puts "views: wrote $::env(VIEW_DIR)/$name.lef"
} elseif {$writer eq "stock"} {

    # Write the timing model of one corner, from constraints without drivers
    if {[llength $::env(CORNERS)] != 1} { error "views: one corner per session, not $::env(CORNERS)" }
    source flow/common/rc.tcl
    set sdc_without_drivers 1
    set clock_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
    if {$clock_tree} { set ::clock_tree_built 1 }
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
    }
    source flow/common/read_sdc.tcl
    if {$clock_tree} { set_propagated_clock [all_clocks] }
    if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} { estimate_parasitics -placement }
    set view $::env(VIEW_DIR)/${name}_$::env(CORNERS).lib
    write_timing_model -library_name ${name}_$::env(CORNERS) -cell_name $name $view
    puts "views: wrote $view"
} else {

    # Read the constraints without drivers or output loads, then the parasitics
    # write_timing_model adds a driver's delay to every arc. It also keeps the SDC's 10 fF output load, which stays
    # in the reduced parasitics once they are read, and the top adds its own load to that. The load is cleared
    # before the parasitics are read for that reason.
    if {[llength $::env(CORNERS)] != 1} { error "views: one corner per session, not $::env(CORNERS)" }
    source flow/common/rc.tcl
    set sdc_without_drivers 1
    set clock_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
    if {$clock_tree} { set ::clock_tree_built 1 }
    source flow/common/read_sdc.tcl
    set_load 0 [all_outputs]
    if {$clock_tree} { set_propagated_clock [all_clocks] }
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
    } else {
        estimate_parasitics -placement
    }

    # Time each input's setup and hold requirement with the lane's derates, at each pair of clock and data slews
    # write_timing_model times these checks without derates and from ideal edges, and the top derates no check arc.
    # Reconvergence credit is off meanwhile, so that the worst path from a port has the largest requirement. An ideal
    # clock has no slew to follow before the tree is built.
    set clock_slews [expr {$clock_tree ? {0 40 80} : {0}}]
    set data_slews {0 40 80 160 320}
    set inputs [get_ports -filter "direction == input" {rst_n in_* tbl_* frag_grant scan_in*}]
    set outputs [all_outputs]
    set ::sta_crpr_enabled 0
    set requirements {}
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew [get_ports clk]
        foreach data_slew $data_slews {
            puts "views: inputs at $data_slew ps, clock at $clock_slew ps"
            set_input_transition $data_slew $inputs
            foreach port $inputs {
                foreach rf {rise fall} {
                    foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max] {
                        if {![$path_end is_check]} continue
                        set start [get_property [lindex [get_property $path_end points] 0] arrival]
                        set data [expr {[$path_end data_arrival_time] * 1e12 - $start}]
                        set clock [expr {[$path_end target_clk_delay] * 1e12}]
                        set margin [expr {[$path_end margin] * 1e12}]
                        if {[$path_end min_max] eq "max"} {
                            dict lappend requirements [get_full_name $port],setup_rising,$rf [expr {$data - $clock + $margin}]
                        } else {
                            dict lappend requirements [get_full_name $port],hold_rising,$rf [expr {$clock - $data + $margin}]
                        }
                    }
                }
            }
        }
    }
    set_input_transition 0 $inputs
    set ::sta_crpr_enabled 1

    # Time each output's latest and earliest arrival at each clock slew, without derates as the model is timed
    # The top would read the model's one clock-to-output table for hold as well, so an early arc is added below.
    # A path end lasts only until the next search, so each arrival is read at once.
    unset_timing_derate
    set arrivals {}
    foreach clock_slew $clock_slews {
        puts "views: outputs, clock at $clock_slew ps"
        set_input_transition $clock_slew [get_ports clk]
        foreach port $outputs {
            foreach rf {rise fall} {
                foreach side {max min} {
                    foreach path_end [find_timing_paths -${rf}_to $port -path_delay $side] {
                        dict lappend arrivals [get_full_name $port],$rf,$side [expr {[$path_end data_arrival_time] * 1e12}]
                    }
                }
            }
        }
    }
    set_input_transition 0 [get_ports clk]

    # Write the model at ideal slews
    set view $::env(VIEW_DIR)/${name}_$::env(CORNERS).lib
    write_timing_model -library_name ${name}_$::env(CORNERS) -cell_name $name $view

    # Rewrite a table of a timing group with new axes and rows
    proc table_block {text table} {
        set start [string first "$table\(" $text]
        return [list $start [string first "\}" $text $start]]
    }
    proc table_list {text table attribute} {
        regexp "$attribute\\(\"(\[^\"\]*)\"\\)" [string range $text {*}[table_block $text $table]] -> values
        return [split [string map {" " ""} $values] ,]
    }
    proc set_table {text table template axes rows} {
        set lines [list "$table\($template\) \{"]
        foreach axis $axes {
            lappend lines "          index_[llength $lines]\(\"[join [lmap value $axis { format %.5f $value }] {, }]\"\);"
        }
        set rows [lmap row $rows { join [lmap value $row { format %.5f $value }] {, } }]
        lappend lines "          values(\"[join $rows "\", \\\n                 \""]\");" "        \}"
        return [string replace $text {*}[table_block $text $table] [join $lines "\n"]]
    }

    # Check that an output has both arrivals of each edge at every clock slew
    proc timed {arrivals pin count} {
        foreach key [list $pin,rise,max $pin,rise,min $pin,fall,max $pin,fall,min] {
            if {![dict exists $arrivals $key] || [llength [dict get $arrivals $key]] != $count} { return 0 }
        }
        return 1
    }

    # Read the written model and declare the two slew templates and the two arrival modes
    # The early arc belongs to a cell mode of its own. With no mode set, the timer keeps both arcs and takes the
    # later for setup and the earlier for hold.
    set source [open $view]
    set lines [split [read $source] "\n"]
    close $source
    set checks [llength [lsearch -all -regexp $lines {timing_type : (setup|hold)_rising;}]]
    set written {}
    set pin ""
    set group {}
    set rewritten 0
    foreach line $lines {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {^  lu_table_template\(template_1\)} $line]} {
            lappend written "  lu_table_template(clock_data_slew) \{" "    variable_1 : related_pin_transition;" \
                "    variable_2 : constrained_pin_transition;" "  \}" "  lu_table_template(clock_slew_load) \{" \
                "    variable_1 : input_net_transition;" "    variable_2 : total_output_net_capacitance;" "  \}"
        }
        if {[regexp {^  cell \(} $line]} {
            lappend written $line "    mode_definition(arrival) \{" "      mode_value(late) \{" "      \}" \
                "      mode_value(early) \{" "      \}" "    \}"
            continue
        }

        # Collect each timing group of the pin
        if {[regexp {^      timing\(\) \{} $line]} {
            set group [list $line]
            continue
        }
        if {![llength $group]} {
            lappend written $line
            continue
        }
        lappend group $line
        if {$line ne "      \}"} continue
        set text [join $group "\n"]
        set group {}

        # Give a check its requirement at every pair of slews
        if {[regexp {timing_type : (setup_rising|hold_rising);} $text -> check]} {
            foreach rf {rise fall} {
                if {![dict exists $requirements $pin,$check,$rf]} continue
                set values [dict get $requirements $pin,$check,$rf]
                if {[llength $values] != [llength $clock_slews] * [llength $data_slews]} continue
                set rows {}
                for {set row 0} {$row < [llength $values]} {incr row [llength $data_slews]} {
                    lappend rows [lrange $values $row [expr {$row + [llength $data_slews] - 1}]]
                }
                set text [set_table $text ${rf}_constraint clock_data_slew [list $clock_slews $data_slews] $rows]
                incr rewritten
            }

        # Shift a clock-to-output table by the clock slew, and add the early arc below the late one
        } elseif {[regexp {timing_type : rising_edge;} $text] && [regexp {cell_rise\(template_} $text]
                  && [timed $arrivals $pin [llength $clock_slews]]} {
            set late [string map {"rising_edge;" "rising_edge;\n        mode(arrival, \"late\");"} $text]
            set early [string map {"rising_edge;" "rising_edge;\n        mode(arrival, \"early\");"} $text]
            foreach rf {rise fall} {
                set loads [table_list $text cell_$rf index_1]
                set table [table_list $text cell_$rf values]
                set latest [dict get $arrivals $pin,$rf,max]
                foreach arc {late early} side {max min} {
                    set rows [lmap arrival [dict get $arrivals $pin,$rf,$side] {
                        lmap value $table { expr {$value + $arrival - [lindex $latest 0]} }
                    }]
                    set $arc [set_table [set $arc] cell_$rf clock_slew_load [list $clock_slews $loads] $rows]
                }
            }
            lappend written $late
            set text $early
        }
        lappend written $text
    }
    set target [open $view w]
    puts -nonewline $target [join $written "\n"]
    close $target
    puts "views: wrote $view, $rewritten of [expr {2 * $checks}] check tables at every slew, and an early arc on\
        [llength [lsearch -all -regexp $written {mode\(arrival, "early"\)}]] outputs"
}
