set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/dpc_beam
set design dpc_beam
set netlist $build_dir/synth.v
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/pins.tcl

# NETLIST CLEANUP
remove_buffers

# SCAN REPLACEMENT
# scan_replace crashes on IHP once the power grid exists, so it runs first.
set_dft_config -max_chains 4 -clock_mixing no_mix
scan_replace
connect_scan_enable

# OUTLINE
# The two SRAMs side by side set the width. The height is chosen for the
# target utilization of cells and macros over the core. The width and the
# margins are whole sites (0.48 um) and rows (3.78 um), so that the
# partition's tracks continue the top's.
set utilization $::env(CORE_UTILIZATION)
set die_width 1479.84
set margin_x 10.08
set margin_y 11.34
set row_height 3.78
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$die_width - 2 * $margin_x}]
set rows [expr {int(ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" \
  $cell_area $macro_area $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ROUTING TRACKS
# Metal1 to Metal5 tracks follow the cell grid (0.48 um sites, 0.42 um pitch rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Two SRAMs on the north edge face south, two on the south edge are mirrored
# to face north, so all their pins open onto the logic band between them.
# The FFT input and delay memories sit at the west, coefficients and reorder at the east.
set core [[ord::get_db_block] getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set sram_places {
  u_in_ram      west north
  u_delay_ram   west south
  u_coef_ram    east north
  u_reorder_ram east south
}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  error "floorplan: expected 4 RM_IHPSG13_2P_256x32_c2_bm_bist, found [llength $srams]"
}
foreach {pattern side edge} $sram_places {
  set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] "*$pattern*"]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs match $pattern"
  }
  set inst [[ord::get_db_block] findInst [lindex $found 0]]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr {$side eq "west" ? $core_lx : $core_ux - $width}]
  set y [expr {$edge eq "south" ? $core_ly : $core_uy - $height}]
  set orient [expr {$edge eq "south" ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set sram_height $height
}

# KEEP-OUTS
# Each SRAM row, the gap between its two macros and a 12 um halo on the pin
# side lose their cell rows: the halo keeps room for pin access.
set halo 12.0
set band_ly [expr {$core_ly + $sram_height + $halo}]
set band_uy [expr {$core_uy - $sram_height - $halo}]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMin]] < $band_ly || [ord::dbu_to_microns [$box yMax]] > $band_uy} {
    odb::dbRow_destroy $row
  }
}

# PINS
draw_pin_order constraints/dpc_beam/pins.csv

# CLOCK PIN WINDOW
# The top's double-width clock feed must drop onto the Metal4 clock pin from
# Metal5, because the router narrows a wire that reaches the pin on Metal4 to
# default width for its last 2 um. Metal5 is kept clear above the pin and out
# to the east edge, with room for the feed and its double spacing, and the
# abstract opens the same window in its Metal5 obstruction.
set block [ord::get_db_block]
set clock_box [[$block findBTerm clk] getBBox]
set dbu [$block getDbUnitsPerMicron]
set window_x0 [expr {[$clock_box xMin] - round(2.88 * $dbu)}]
set window_y0 [expr {[$clock_box yMin] - round(0.84 * $dbu)}]
set window_y1 [expr {[$clock_box yMax] + round(0.84 * $dbu)}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] \
  $window_x0 $window_y0 [[$block getDieArea] xMax] $window_y1

# POWER GRID
source $flow_dir/dpc_beam/pdn.tcl

# ROUTING LAYERS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

write_db $build_dir/floorplan.odb
source $flow_dir/report_floorplan.tcl
write_floorplan_report $build_dir/floorplan_report.json floorplan
