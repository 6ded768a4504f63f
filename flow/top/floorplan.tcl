# Dateline-EC top floorplan

source flow/common/load.tcl

# Read the netlist
read_verilog $::env(NETLIST)
link_design dateline_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc snap {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

# Find the lanes, west to east by their index
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "dateline_lane"} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "lane instance [$inst getName] has no index"
  }
  lappend lanes [list $index $inst]
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 6} {
  error "expected six lanes, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0 1] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
puts "floorplan: lane [format %.3f $lane_width] x [format %.3f $lane_height] um"

# Size the die from the lanes, the end regions and the channels
# Lane origins sit on a multiple of 0.432 um, the common pitch of the
# placement sites and the M5 tracks, so the lanes' edge pins stay on track.
set site_width 0.054
set row_height 0.27
set lane_pitch 0.432
set intake_width 20.0
set east_width 70.0
set lane_gap 2.16
set core_margin 1.08
set channel_rows 40
set lane_rows [expr {int(ceil($lane_height / $row_height - 1e-9))}]
set lane_y [expr {$core_margin + $channel_rows * $row_height}]

# Put the lanes' edge pins in global-route cells that reach well outside them
# The global router takes a pin in the 0.57 um cell, counted from the die
# origin, that holds its centre. With the lanes on the row grid (11.88 um),
# the south pins' centres (0.096 um above the edge) fell in a cell wholly
# inside the lanes, which has no capacity, and 14 links overflowed there.
# Search at most one row below for the origin whose south and north pin cells
# reach furthest past the lane's edges; the lanes then sit off the row grid.
set gcell 0.57
set pin_depth 0.0
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] > 0 && [$box yMax] < [$lane_master getHeight]} continue
      set depth [um [expr {[$box yMax] - [$box yMin]}]]
      if {$depth > $pin_depth} { set pin_depth $depth }
    }
  }
}
set best_reach -1.0
set row_y $lane_y
for {set step 0} {$step <= 270} {incr step} {
  set y [expr {$row_y - $step * 0.001}]
  set south_centre [expr {$y + $pin_depth / 2.0}]
  set north_centre [expr {$y + $lane_height - $pin_depth / 2.0}]
  set south_reach [expr {$y - floor($south_centre / $gcell + 1e-9) * $gcell}]
  set north_reach [expr {(floor($north_centre / $gcell + 1e-9) + 1) * $gcell - ($y + $lane_height)}]
  set reach [expr {min($south_reach, $north_reach)}]
  if {$reach > $best_reach + 1e-9} {
    set best_reach $reach
    set lane_y [expr {round($y * 1000) / 1000.0}]
  }
}
puts "floorplan: lane edge pins [format %.3f $pin_depth] um deep, their cells reach [format %.3f $best_reach] um outside"
set lane_x {}
set x [expr {$core_margin + $intake_width}]
foreach lane $lanes {
  set x [snap $x $lane_pitch]
  lappend lane_x $x
  set x [expr {$x + $lane_width + $lane_gap}]
}
set die_width [expr {[snap [expr {[lindex $lane_x end] + $lane_width + $east_width}] $site_width] + $core_margin}]
set die_height [expr {2 * $core_margin + (2 * $channel_rows + $lane_rows) * $row_height}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.2f [expr {$die_width / $die_height}]]"

# Make the die, rows and tracks
# The core sits 1.08 um inside the die, so the rails of the outer rows and
# their vias stay inside it.
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Limit signals to M7
# M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# Place the lanes in one row, pins north and south
foreach lane $lanes x $lane_x {
  set name [[lindex $lane 1] getName]
  place_macro -macro_name $name -location [list $x $lane_y] -orientation R0
  puts "floorplan: $name at ([format %.3f $x], [format %.3f $lane_y])"
}
source flow/common/check_macros.tcl

# Cut rows around the lanes and add taps
# A 1.08 um keep-out on each side fills the 2.16 um gap between lanes, so the
# gaps hold no cells. Two rows stay free above and below each lane.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

# Collect port names by pattern
proc ports_matching {patterns {except {}}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $except $name] >= 0} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Keep the latent stream on the west edge
set_io_pin_constraint -pin_names [ports_matching {s_axis_*}] -region left:*

# Put clocks, resets and scan at the north end of the east edge
# The clk trunk starts here and runs west along the north channel.
set top_of_east [expr {$die_height - 2.0}]
set control_floor [expr {$die_height - 16.0}]
set slave_floor [expr {$die_height - 52.0}]
set_io_pin_constraint -pin_names [ports_matching {clk s_axil_aclk rst_n s_axil_aresetn scan_*}] \
  -region right:$control_floor-$top_of_east

# Put the AXI4-Lite slave below them, by the registers
set_io_pin_constraint -pin_names [ports_matching {s_axil_* irq} {s_axil_aclk s_axil_aresetn}] \
  -region right:$slave_floor-$control_floor

# Put the write master at the south end, where the fragment links arrive
set_io_pin_constraint -pin_names [ports_matching {m_axi_*}] -region right:2.0-$slave_floor

# Place the pins, none on the long edges
place_pins -hor_layers {M4 M6} -ver_layers {M5} -exclude top:* -exclude bottom:*

write_db $::env(OUT_DB)
