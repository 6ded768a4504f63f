# Top views for the SoC
# Variables: IN_DB, SDC, SDC_EXPECTED, SPEF, VIEW_DIR, VIEW (lef or liberty), CORNERS (one corner), KIT_DIR,
# EXTRA_LIBS_<corner> (the lane's Liberty), VIEW_THREADS (default 2)

source flow/common/load.tcl
set_thread_count [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 2}]
file mkdir $::env(VIEW_DIR)
set name [[ord::get_db_block] getName]

# Write the abstract with every used layer blocked over the outline
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
    puts "views: wrote $::env(VIEW_DIR)/$name.lef"
} else {

    # Read the extracted wires of one corner
    if {[llength $::env(CORNERS)] != 1} { error "views: one corner per session, not $::env(CORNERS)" }
    source flow/common/rc.tcl
    read_spef $::env(SPEF)

    # Read the constraints with every driving cell left out
    # The top's constraints drive every input, the clock ports too, and write_timing_model would add that driver's
    # delay to every arc. They are not written for views, so set_driving_cell does nothing while they are read.
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} { incr ::views_drivers_skipped }
    set ::views_drivers_skipped 0
    set ::clock_tree_built 1
    source flow/common/read_sdc.tcl
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
    puts "views: left out $::views_drivers_skipped set_driving_cell commands of $::env(SDC)"
    set_propagated_clock [all_clocks]

    # Write the timing model of this corner
    set view $::env(VIEW_DIR)/${name}_$::env(CORNERS).lib
    write_timing_model -library_name ${name}_$::env(CORNERS) -cell_name $name $view
    puts "views: wrote $view"
}
