set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/talus_dpc
set design talus_dpc
set netlist $build_dir/synth.v
set partitions {dpc_beam}
# The SRAMs' LEFs are read from run-time copies whose input gate areas leave
# room for the metal inside each macro (scripts/sram_antenna_lef.py), so that
# the antenna checks of the routes see the ratio that the layout reaches.
set sram_lef_dir $build_dir/sram_lef
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/pins.tcl

# NETLIST CLEANUP
remove_buffers

# SCAN REPLACEMENT
# scan_replace crashes on IHP once the power grid exists, so it runs first.
set_dft_config -max_chains 5 -clock_mixing no_mix
scan_replace
connect_scan_enable

# OUTLINE
# Three columns and two rows of partition-sized cells with 40 um channels.
# The north-east cell is the notch, less a strip above u_beam2 for the
# ingress stage; a margin along the east edge carries egress and u_beam2's wires.
# Partition origins fall on the 0.48 um x and 0.42 um y track grid, so the
# channels are 39.84 um and 39.90 um wide.
set block [ord::get_db_block]
set partition [[ord::get_db] findMaster dpc_beam]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set channel_x 39.84
set channel_y 39.9
set west_margin 20.16
set south_margin 20.16
set north_margin 20.0
set east_margin 100.0
set strip 200.0
set columns [list $west_margin \
  [expr {$west_margin + $partition_width + $channel_x}] \
  [expr {$west_margin + 2 * ($partition_width + $channel_x)}]]
set rows [list $south_margin [expr {$south_margin + $partition_height + $channel_y}]]
set die_width [expr {[lindex $columns 2] + $partition_width + $east_margin}]
set die_height [expr {[lindex $rows 1] + $partition_height + $north_margin}]
set notch_x [lindex $columns 2]
set notch_y [expr {[lindex $rows 0] + $partition_height + $strip}]
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_margin 5.0
set core [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] $core_margin \
  [expr {$die_width - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$die_height - $core_margin}] \
  $core_margin [expr {$die_height - $core_margin}]]
puts [format "floorplan: %.2f x %.2f um, notch %.2f x %.2f um" $die_width $die_height \
  [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]
initialize_floorplan -site CoreSite -die_area $outline -core_area $core

# ROUTING TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
set cells {
  u_beam0 0 0
  u_beam1 1 0
  u_beam2 2 0
  u_beam3 0 1
}
foreach {name column row} $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "dpc_beam"} {
    error "floorplan: no dpc_beam instance $name"
  }
  place_macro -macro_name $name -location [list [lindex $columns $column] [lindex $rows $row]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# CLOCK FEEDS
# Each partition's clock pin lies on its east edge, under a Metal5 window of
# its abstract. Metal4 is blocked for 2.4 um beyond the pin, so the trunk
# reaches the pin from Metal5 through a via at full width. A feed that comes
# in on Metal4 is narrowed by the router to default width near the pin.
set dbu [$block getDbUnitsPerMicron]
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach {name column row} $cells {
  set inst [$block findInst $name]
  set pin [[$inst findITerm clk] getBBox]
  if {[$pin xMax] != [[$inst getBBox] xMax]} {
    error "floorplan: $name/clk is not on the partition's east edge"
  }
  odb::dbObstruction_create $block $metal4 [$pin xMax] [expr {[$pin yMin] - round(0.84 * $dbu)}] \
    [expr {[$pin xMax] + round(2.4 * $dbu)}] [expr {[$pin yMax] + round(0.84 * $dbu)}]
}

# TOP SRAMS
# Both sit in the north-middle cell with the top logic. The schedule is on
# its north edge facing south; the twiddle table is mirrored on its south
# edge, facing north, nearest the partitions that its broadcast feeds.
set cell_x [lindex $columns 1]
set cell_y [lindex $rows 1]
set sram_places {
  u_sched_ram   RM_IHPSG13_1P_256x64_c2_bm_bist north
  u_twiddle_ram RM_IHPSG13_1P_256x32_c2_bm_bist south
}
foreach {pattern master edge} $sram_places {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$pattern*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] $master instances match $pattern"
  }
  set inst [lindex $found 0]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr {round(($cell_x + ($partition_width - $width) / 2.0) / 0.48) * 0.48}]
  set y [expr {$edge eq "south" ? $cell_y : $cell_y + $partition_height - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$edge eq "south" ? "MX" : "R0"}] -exact
  $inst setPlacementStatus FIRM
}

# CELL ROWS
# Rows are kept only where the top's logic goes: the north-middle cell, the
# strip above u_beam2 and the east margin. The channels between partitions
# carry their wires and the clock trunk, and logic there would crowd the mouths.
set south_top [expr {[lindex $rows 0] + $partition_height}]
set north_bottom [lindex $rows 1]
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
set regions [list \
  [list $cell_x $north_bottom [expr {$cell_x + $partition_width}] $core_top] \
  [list $notch_x $south_top $core_right [expr {$notch_y - $core_margin}]] \
  [list [expr {$notch_x + $partition_width}] $core_margin $core_right $south_top]]

# The abstracts carry no antenna figures, so every partition input gets a
# diode beside its pin. u_beam0's and u_beam1's pins face channels, which get
# a 12 um strip of rows beside each pin field for them, 4 um off the edge.
foreach name {u_beam0 u_beam1} {
  set inst [$block findInst $name]
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
    set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
  }
  set edge [ord::dbu_to_microns [[$inst getBBox] xMax]]
  lappend regions [list [expr {$edge + 4.0}] [expr {$low - 8.0}] [expr {$edge + 16.0}] [expr {$high + 8.0}]]
}

# The west channel runs some 1.5 mm from the west pins to the top logic, too
# far for one driver, so it gets rows for the repeaters of the clock trunks
# and of the register port and scan pins. A soft blockage keeps the placer's
# logic out of it; repair and the trees may still use it.
set west_channel [list [expr {$core_margin + 1.0}] $south_top $cell_x $north_bottom]
lappend regions $west_channel
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set site_height [ord::dbu_to_microns [$site getHeight]]
set count 0
foreach row [$block getRows] {
  lassign [$row getOrigin] origin_x origin_y
  set row_x [ord::dbu_to_microns $origin_x]
  set row_y [ord::dbu_to_microns $origin_y]
  set orient [$row getOrient]
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$row_y < $y0 - 0.001 || $row_y + $site_height > $y1 + 0.001} {
      continue
    }
    set first [expr {int(ceil(($x0 - $row_x) / $site_width - 0.001))}]
    set last [expr {int(floor(($x1 - $row_x) / $site_width + 0.001))}]
    if {$last - $first < 10} {
      continue
    }
    odb::dbRow_create $block "ROW_[incr count]" $site \
      [expr {$origin_x + $first * [$site getWidth]}] $origin_y $orient HORIZONTAL \
      [expr {$last - $first}] [$site getWidth]
  }
  odb::dbRow_destroy $row
}
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
lassign $west_channel x0 y0 x1 y1
set blockage [odb::dbBlockage_create $block [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] \
  [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]]
$blockage setSoft

# PINS
draw_pin_order constraints/talus_dpc/pins.csv

# POWER GRID
source $flow_dir/talus_dpc/pdn.tcl

# ROUTING LAYERS
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

write_db $build_dir/floorplan.odb
