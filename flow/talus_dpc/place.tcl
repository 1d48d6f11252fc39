set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/talus_dpc
set design talus_dpc
set odb $build_dir/floorplan.odb
set partitions {dpc_beam}
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

# GLOBAL PLACEMENT
# Repair keeps to the platform's usable cells.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
global_placement -density 0.50 -timing_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
# Chains 0 to 3 run through the top's clk flops and then through the same
# chain of u_beam0 to u_beam3 in turn; chain 4 holds the reg_clk flops.
# Synchronizer first stages go to the front so that no chain ends on one.
set block [ord::get_db_block]
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    clk {
      lappend core_flops $inst
    }
    reg_clk {
      lappend port_flops $inst
    }
    default {
      error "scan: [$inst getName] is clocked from no clock port"
    }
  }
}
set beams [lmap name {u_beam0 u_beam1 u_beam2 u_beam3} {$block findInst $name}]
set first_stages {*sync_stage* *release_stage*}
set chain 0
foreach order [scan_orders 4 $core_flops $first_stages] {
  connect_chain $chain [concat [flop_links $order] [partition_links $chain $beams]]
  incr chain
}
connect_chain 4 [flop_links [lindex [scan_orders 1 $port_flops $first_stages] 0]]

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_design_area
report_wns
report_tns

# GLOBAL ROUTE
# The partitions enter as their abstracts, so what crosses each mouth is the
# top's own wiring.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
file delete $build_dir/congestion.rpt
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/congestion.rpt \
  -allow_congestion -verbose
# The router writes its congestion report only where it finds overflow; an
# empty file records that it found none.
if {![file exists $build_dir/congestion.rpt]} {
  close [open $build_dir/congestion.rpt w]
}
estimate_parasitics -global_routing
report_wns
report_tns

write_db $build_dir/routed_global.odb

# MOUTHS
# Where each partition's pin field reaches top-owned area: the north ends of
# the channels east of u_beam0 and u_beam1 and of the east margin, and for
# u_beam3 the edge of the top logic facing its field.
source $flow_dir/report_floorplan.tcl
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
proc pin_span {name} {
  set low 1e9
  set high -1e9
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
    set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
  }
  return [list $low $high]
}
proc signal_nets {name} {
  set count 0
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}
proc tracks {length layers} {
  set total 0
  foreach layer $layers {
    set pitch [dict get {Metal2 0.48 Metal3 0.42 Metal4 0.48 Metal5 0.42 TopMetal1 2.28} $layer]
    incr total [expr {int(floor($length / $pitch + 1e-6))}]
  }
  return $total
}
lassign [box_of u_beam0] b0x0 b0y0 b0x1 b0y1
lassign [box_of u_beam1] b1x0 b1y0 b1x1 b1y1
lassign [box_of u_beam2] b2x0 b2y0 b2x1 b2y1
lassign [box_of u_beam3] b3x0 b3y0 b3x1 b3y1
set die_x [ord::dbu_to_microns [[$block getDieArea] xMax]]
lassign [pin_span u_beam3] field_low field_high
set vertical {Metal2 Metal4 TopMetal1}
set horizontal {Metal3 Metal5}
set mouths {}
foreach {name axis x0 y0 x1 y1 layers} [list \
  u_beam0 horizontal $b0x1 $b0y1 $b1x0 $b0y1 $vertical \
  u_beam1 horizontal $b1x1 $b1y1 $b2x0 $b1y1 $vertical \
  u_beam2 horizontal $b2x1 $b2y1 $die_x $b2y1 $vertical \
  u_beam3 vertical $b1x0 [expr {$field_low - 50.0}] $b1x0 [expr {$field_high + 50.0}] $horizontal] {
  set length [expr {$axis eq "horizontal" ? $x1 - $x0 : $y1 - $y0}]
  lappend mouths [json_object [list \
    name [json_string $name] axis [json_string $axis] \
    box [json_list [list $x0 $y0 $x1 $y1]] \
    layers [json_list [lmap layer $layers {json_string $layer}]] \
    tracks [tracks $length $layers] \
    estimate [signal_nets $name]]]
}

write_floorplan_report $build_dir/route_report.json global_route [list \
  mouths [json_list $mouths] \
  guides [json_string $build_dir/route.guide] \
  congestion [json_string $build_dir/congestion.rpt] \
  scan_stitched true]
