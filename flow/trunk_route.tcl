# CLOCK TRUNK ROUTE
# Routes the clock trunk nets (the nets with the clock_double rule, above the
# leaf buffers) alone, on their own layers, before any other net. The
# detailed router has one layer range for all nets, so the trunk is routed in
# a session of its own: every other signal net is made special for the
# session and its guides are dropped, so the router neither routes it nor
# sees it. The other nets get their guides back from the guide file in the
# detail stage, where the trunk is held as fixed wiring
# (scripts/trunk_hold.py).
#
# Environment: DESIGN, TRUNK_IN (globally routed database), TRUNK_OUT,
# TRUNK_LAYERS (the clock layer range of the level).
set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)/$design
set odb $::env(TRUNK_IN)
if {$design eq "talus_dpc"} {
  set partitions {dpc_beam}
}
set skip_constraints 1
source $flow_dir/setup.tcl

set block [ord::get_db_block]
set trunk 0
set others {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_double"} {
    if {[llength [$net getGuides]] == 0} {
      error "trunk route: trunk net [$net getName] has no guides"
    }
    incr trunk
    continue
  }
  $net setSpecial
  lappend others $net
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
if {$trunk == 0} {
  error "trunk route: no net has the clock_double rule"
}
puts "trunk route: $trunk trunk nets, [llength $others] other nets held back"

set_routing_layers -signal $::env(TRUNK_LAYERS) -clock $::env(TRUNK_LAYERS)
set drc_report $build_dir/trunk_drc.rpt
proc route_trunk {} {
  global drc_report
  detailed_route -output_drc $drc_report -verbose 1
}
route_trunk
set markers [detailed_route_num_drvs]

# ANTENNAS
# Only the trunk is wired here, so only its antennas are checked and
# repaired; the detail stage repairs the other nets'.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  route_trunk
  set markers [detailed_route_num_drvs]
  incr round
}
check_antennas -report_file $build_dir/trunk_antennas.rpt
puts "trunk route: $markers router markers"

foreach net $others {
  $net clearSpecial
}
write_db $::env(TRUNK_OUT)
