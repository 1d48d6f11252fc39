set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/talus_dpc
set design talus_dpc
set odb $build_dir/clocked.odb
set partitions {dpc_beam}
set ::clock_tree_built 1
source $flow_dir/setup.tcl

# Rows cover only the top's own regions, so a repeater that repair puts
# over a partition can lie far from a legal site.
set legal_reach {2000 1000}
source $flow_dir/report_timing.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARTITION DIODES
# The partitions' abstracts carry no antenna figures, so the checker can't
# see the gates behind their inputs or the gates their outputs drive. Each
# partition input gets a diode beside its pin, and each gate that a
# partition drives gets one beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "partition_diode_[incr diodes]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dpc_beam"} {
    continue
  }
  set east [[$inst getBBox] xMax]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net [expr {$east + 6000}] [[$iterm getBBox] yMin]
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "diodes: $diodes beside partition pins and the gates they drive"
global_connect
detailed_placement -max_displacement $::legal_reach
check_placement -verbose
estimate_parasitics -placement

# GLOBAL ROUTE
# Signals route up to TopMetal1; trunks keep to Metal4 and above.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
proc route_incremental {} {
  global_route -start_incremental
  detailed_placement -max_displacement $::legal_reach
  global_route -end_incremental
}
file delete $build_dir/congestion.rpt
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
# The router writes its congestion report only where it finds overflow; an
# empty file records that it found none.
if {![file exists $build_dir/congestion.rpt]} {
  close [open $build_dir/congestion.rpt w]
}
estimate_parasitics -global_routing
report_figures global_route

# REPAIR
# The routed top read 0.24 ns worse in setup, 0.18 ns worse in hold at the
# fast corner and up to 25% slower in transition than these estimates, on
# the long wires to and from the partitions, so the margins cover that.
# Repair on the routed database itself stopped the router (DRT-1010).
repair_design -slew_margin 50 -cap_margin 30 -verbose
route_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.25 -verbose
# Hold buffers drive long wires slowly, so transitions are repaired again.
repair_design -slew_margin 50 -cap_margin 30 -verbose
route_incremental
estimate_parasitics -global_routing
report_figures global_route_repaired

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_antennas

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_figures routed_global
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_guides $build_dir/route.guide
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
