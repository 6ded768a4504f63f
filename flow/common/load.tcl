# OpenROAD session
# Variables: KIT_DIR, IN_DB (the previous checkpoint; none at the floorplan), EXTRA_LEFS, CORNERS (default SS),
# VT_FLAVOURS (default LVT RVT SLVT), EXTRA_LIBS (Liberty read at every corner), EXTRA_LIBS_<corner> (Liberty of
# that corner only, such as a hardened block's view)

source $::env(KIT_DIR)/kit.tcl
set_thread_count 4
suppress_message STA 1212

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : "LVT RVT SLVT"}]

# Read the checkpoint, or the technology, cells and macros for a new one
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
    read_db $::env(IN_DB)
} else {
    read_lef $kit(tech_lef)
    foreach vt $flavours { read_lef $kit(cell_lef,$vt) }
    foreach lef $kit(macro_lefs) { read_lef $lef }
    if {[info exists ::env(EXTRA_LEFS)]} {
        foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
    }
}
set extra_libs [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]
proc corner_libs {corner} {
    set name EXTRA_LIBS_$corner
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Read Liberty by corner; the macros have one typical view for every corner
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt $flavours {
            foreach lib $kit(libs,$corner,$vt) { read_liberty -corner $corner $lib }
        }
        foreach lib [concat $kit(macro_libs) $extra_libs [corner_libs $corner]] { read_liberty -corner $corner $lib }
    }
} else {
    foreach vt $flavours {
        foreach lib $kit(libs,$corners,$vt) { read_liberty $lib }
    }
    foreach lib [concat $kit(macro_libs) $extra_libs [corner_libs $corners]] { read_liberty $lib }
}
