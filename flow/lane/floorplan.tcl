# Lane floorplan
# Variables: DESIGN, NETLIST, OUT_DB, REPORT_DIR, TARGET_UTIL, KIT_DIR

source flow/common/load.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]
set um [$block getDbUnitsPerMicron]
file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/floorplan.txt w]

# Sum cell area with every flip-flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($um * $um)}]
        continue
    }
    if {[regsub {^DFF([HL])QN} [$master getName] {SDF\1} twin]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($um * $um)}]
}

# Find the macros by their place in the data flow
proc pick {macros pattern count} {
    set found [lsort -dictionary [lmap inst $macros {
        expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    if {[llength $found] != $count} {
        error "floorplan: $count macros expected for $pattern, found [llength $found]"
    }
    return $found
}
set buffers [pick $macros *symbol_buffer* 2]
set banks [pick $macros *table* 8]
set fifo [pick $macros *fragment_fifo* 2]
if {[llength $macros] != 12} { error "floorplan: 12 macros expected, found [llength $macros]" }

# Take the macro sizes from their masters, and set the spaces between them
proc size {name um} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [expr {[$master getWidth] / double($um)}] [expr {[$master getHeight] / double($um)}]]
}
lassign [size [lindex $buffers 0] $um] buffer_width buffer_height
lassign [size [lindex $banks 0] $um] bank_width bank_height
set halo_x 2.16
set halo_y 1.08
set table_gap 19.44
set bank_gap [expr {2 * $halo_y}]
set column_height [expr {4 * $bank_height + 3 * $bank_gap}]
set south_band 8.64
set side_band 10.8

# Size the core for the target utilization, no smaller than the macros need
set target $::env(TARGET_UTIL)
set core_area [expr {($cell_area + $macro_area) / $target}]
set min_height [expr {$bank_height + 2 * $halo_y + $south_band + $column_height}]
set min_width [expr {2 * $buffer_width + 2 * $side_band + 2 * $bank_width + $table_gap}]
set height [expr {max(sqrt($core_area * 138.0 / 150.0), $min_height)}]
set width [expr {max($core_area / $height, $min_width)}]
set height [expr {ceil($height / 1.08) * 1.08}]
set width [expr {ceil($width / 0.432) * 0.432}]
set margin 1.08
puts $report [format "cell area with scan flip-flops  %9.1f um2" $cell_area]
puts $report [format "macro area                      %9.1f um2" $macro_area]
puts $report [format "core for %.0f%%                   %9.1f um2" [expr {100 * $target}] $core_area]
puts $report [format "core                            %9.3f x %.3f um" $width $height]
puts $report [format "utilization of that core        %9.1f %%" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($um)}]
set y0 [expr {[$core yMin] / double($um)}]
set x1 [expr {[$core xMax] / double($um)}]
set y1 [expr {[$core yMax] / double($um)}]
set middle [expr {($x0 + $x1) / 2}]

# Keep macro rows inside the core, because place_macro rounds to the 48 nm pin grid of M4
proc below {y} { expr {floor($y / 0.048 + 1e-6) * 0.048} }
proc above {y} { expr {ceil($y / 0.048 - 1e-6) * 0.048} }

# Stand the symbol buffers against the west and east edges in the north, pins facing inward
set buffer_y [below [expr {$y1 - $buffer_height}]]
place_macro -macro_name [lindex $buffers 0] -location [list $x0 $buffer_y] -orientation MY
place_macro -macro_name [lindex $buffers 1] -location [list [expr {$x1 - $buffer_width}] $buffer_y] -orientation R0

# Put the FIFO banks against the south edge on both sides of the middle, pins facing each other
set west_x [expr {$middle - $table_gap / 2 - $bank_width}]
set east_x [expr {$middle + $table_gap / 2}]
set fifo_y [above $y0]
place_macro -macro_name [lindex $fifo 0] -location [list $west_x $fifo_y] -orientation MY
place_macro -macro_name [lindex $fifo 1] -location [list $east_x $fifo_y] -orientation R0

# Centre two facing columns of four table banks above the FIFO banks
set fifo_top [expr {$fifo_y + $bank_height + $halo_y}]
set column_y [expr {$fifo_top + ($y1 - $fifo_top - $column_height) / 2}]
for {set row 0} {$row < 4} {incr row} {
    set y [below [expr {$column_y + (3 - $row) * ($bank_height + $bank_gap)}]]
    place_macro -macro_name [lindex $banks $row] -location [list $west_x $y] -orientation MY
    place_macro -macro_name [lindex $banks [expr {$row + 4}]] -location [list $east_x $y] -orientation R0
}
foreach name [concat $buffers $banks $fifo] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $report [format "macro %-45s %-3s %8.3f %8.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($um)}] [expr {[$box yMin] / double($um)}]]
}

# Cut rows under the macros and their halos, and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins in data-flow order, north edge west to east
proc bits {port} {
    set names [lmap term [get_ports $port] {get_full_name $term}]
    return [lsort -dictionary $names]
}
proc place_row {names x_from x_to y} {
    set count [llength $names]
    set pitch [expr {($x_to - $x_from) / max($count - 1, 1)}]
    set index 0
    foreach name $names {
        set x [expr {$x_from + $index * $pitch}]
        set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
        incr index
    }
}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($um)}]
set die_height [expr {[$die yMax] / double($um)}]
set north {}
foreach port {scan_en scan_in* in_valid in_last in_data* rst_n clk tbl_valid tbl_addr* tbl_data*
              stat_sym_read stat_frag_word stat_frag_state stat_release scan_out*} {
    lappend north {*}[bits $port]
}
place_row $north 2.0 [expr {$die_width - 2.0}] [expr {$die_height - 0.096}]

# Place the fragment link on the south edge, centred under the FIFO banks
set south {}
foreach port {frag_grant frag_ready frag_ready_state frag_ready_count* frag_ready_words* frag_valid frag_last
              frag_state frag_data*} {
    lappend south {*}[bits $port]
}
set span [expr {0.576 * ([llength $south] - 1)}]
place_row $south [expr {$middle - $span / 2}] [expr {$middle + $span / 2}] 0.096

# Check that every port has a place
set unplaced [lmap term [$block getBTerms] {
    expr {[[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE" ? [$term getName] : [continue]}
}]
if {[llength $unplaced]} { error "floorplan: ports without a place: $unplaced" }
puts $report "pins [llength $north] north, [llength $south] south"
close $report

write_db $::env(OUT_DB)
