set case_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $case_dir/beam_stub.lef
read_liberty $::env(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $case_dir/trunk_case.v
link_design trunk_case
create_clock -name clk -period 10 [get_ports clk]

# FLOORPLAN
initialize_floorplan -site CoreSite -die_area {0 0 240 120} -core_area {10.08 11.34 229.92 108.66}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
place_pins -hor_layers Metal5 -ver_layers Metal4

# PLACEMENT
# The leaf buffers and their flops sit at the two ends, so that the trunk
# between them is 180 um long. Each stub partition has its clock pin on its
# east edge with a diode 6 um east of the pin, as at the top, and its feed
# buffer about 70 um east of the pin.
set block [ord::get_db_block]
proc put {name x y {status PLACED}} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus $status
}
put u_north 60.48 90.72 FIRM
put u_south 60.48 15.12 FIRM
put root 120 60
put tie 120 40
put west 30 60
put east 210 60
put diode_north 106.8 97.88
put diode_south 106.8 22.28
put drive_north 170 97.88
put drive_south 170 22.28
for {set index 0} {$index < 8} {incr index} {
  put flop_$index [expr {20 + 10 * ($index % 2)}] [expr {30 + 8 * $index}]
  put flop_[expr {$index + 8}] [expr {200 + 10 * ($index % 2)}] [expr {30 + 8 * $index}]
}
detailed_placement
foreach name {clk trunk leaf_west leaf_east feed_north feed_south} {
  [$block findNet $name] setSigType CLOCK
}

# CLOCK RULE
# clk and feed_south take the trunk rule. trunk and feed_north keep the
# default width, as the top's feed nets did before they counted as trunk.
source $::env(KIT_DIR)/clock_ndr.tcl
assign_ndr -ndr clock_double -net clk
assign_ndr -ndr clock_double -net feed_south

# ROUTING
# Every net keeps to Metal4 and Metal5 apart from its pin access, as the
# trunk does in its own routing session.
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
global_route
detailed_route -verbose 0

# METAL3 JOG
# A via stack from the middle of the longest Metal4 or Metal5 wire of
# feed_south down to a 2 um Metal3 stub, drawn after routing because the
# router keeps to Metal4 and Metal5 here. A check that allowed 3 um for each
# shape below Metal4 would pass it.
set technology [[ord::get_db] getTech]
set wire [[$block findNet feed_south] getWire]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set longest 0
$paths begin $wire
while {[$paths getNextPath $path]} {
  set point [odb::dbWirePath_point_get $path]
  lassign [list [$point getX] [$point getY]] x0 y0
  while {[$paths getNextShape $shape]} {
    set point [odb::dbWirePathShape_point_get $shape]
    lassign [list [$point getX] [$point getY]] x y
    set layer [[odb::dbWirePathShape_layer_get $shape] getName]
    set length [expr {abs($x - $x0) + abs($y - $y0)}]
    if {![[odb::dbWirePathShape_shape_get $shape] isVia] && $layer in {Metal4 Metal5} && $length > $longest} {
      set longest $length
      set jog [list [expr {($x + $x0) / 2}] [expr {($y + $y0) / 2}] $layer]
    }
    lassign [list $x $y] x0 y0
  }
}
if {$longest < 20000} {
  error "feed_south has no Metal4 or Metal5 wire of 20 um"
}
lassign $jog x y layer
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$technology findLayer $layer] ROUTED
$encoder addPoint $x $y
if {$layer eq "Metal5"} {
  $encoder addTechVia [$technology findVia Via4_YX]
}
$encoder addTechVia [$technology findVia Via3_XY]
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
puts "feed_south: Metal3 jog at [expr {$x / 1000.0}] [expr {$y / 1000.0}] from $layer"

# PIN ACCESS BEYOND THE REACH
# A default-width Metal4 chain from feed_south's partition pin, 1 um east and
# then 4 um north, so that it leaves the 2.5 um reach of the pin. Each of its
# shapes touches the one before.
set box [[[$block findInst u_south] findITerm clk] getBBox]
set x [$box xMax]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
$encoder append $wire
$encoder newPath [$technology findLayer Metal4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 1000}] $y
$encoder addPoint [expr {$x + 1000}] [expr {$y + 4000}]
$encoder end
write_db $::env(OUT)
