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
# east edge and its feed buffer about 50 to 70 um east of the pin. The north
# and south ones have a diode 6 um east of the pin, as at the top.
set block [ord::get_db_block]
proc put {name x y {status PLACED}} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus $status
}
put u_north 60.48 90.72 FIRM
put u_south 60.48 15.12 FIRM
put u_straight 60.48 37.8 FIRM
put u_bent 60.48 64.26 FIRM
put root 120 60
put tie 120 40
put west 30 60
put east 210 60
put diode_north 106.8 97.88
put diode_south 106.8 22.28
put drive_north 170 97.88
put drive_south 170 22.28
put drive_straight 150 45.36
put drive_bent 150 71.82
for {set index 0} {$index < 8} {incr index} {
  put flop_$index [expr {20 + 10 * ($index % 2)}] [expr {30 + 8 * $index}]
  put flop_[expr {$index + 8}] [expr {200 + 10 * ($index % 2)}] [expr {30 + 8 * $index}]
}
detailed_placement
foreach name {clk trunk leaf_west leaf_east feed_north feed_south feed_straight feed_bent} {
  [$block findNet $name] setSigType CLOCK
}

# CLOCK RULE
# clk and the south, straight and bent feeds take the trunk rule. trunk and
# feed_north keep the default width, as the top's feed nets did before they
# counted as trunk.
source $::env(KIT_DIR)/clock_ndr.tcl
foreach name {clk feed_south feed_straight feed_bent} {
  assign_ndr -ndr clock_double -net $name
}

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

# FEEDS DRAWN BY HAND
# The router's wiring of the straight and bent feeds is replaced by a via
# stack onto the feed buffer's output and a double-width run that ends short
# of the partition pin, as at the top.
set rule [$block findNonDefaultRule clock_double]
proc feed {name} {
  global block technology rule encoder
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set largest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      set area [expr {[$box dx] * [$box dy]}]
      if {[$layer getName] eq "Metal1" && $area > $largest} {
        set largest $area
        set x [expr {([$box xMin] + [$box xMax]) / 20 * 10}]
        set y [expr {([$box yMin] + [$box yMax]) / 20 * 10}]
      }
    }
  }
  if {$largest == 0} {
    error "$name has no Metal1 output pin"
  }
  $encoder begin $wire
  $encoder newPath [$technology findLayer Metal1] ROUTED
  $encoder addPoint $x $y
  foreach via {Via1_XY Via2_YX Via3_XY} {
    $encoder addTechVia [$technology findVia $via]
  }
  $encoder newPath [$technology findLayer Metal4] ROUTED [$rule getLayerRule [$technology findLayer Metal4]]
  $encoder addPoint $x $y
  return [list $x $y]
}

# The point of a hand-drawn feed's via stack, where its wiring begins.
proc feed_stack {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      return [lrange [$decoder getPoint] 0 1]
    }
  }
  error "[$net getName] has no wiring"
}

# Each stub starts 0.47 um above the south edge of the pin, where the
# router entered the partitions' pins at the top.
proc access {name} {
  set box [[[[ord::get_db_block] findInst $name] findITerm clk] getBBox]
  return [list [$box xMax] [expr {[$box yMin] + 470}]]
}

# STRAIGHT STUB
# feed_straight's double-width wire ends 2 um east of the pin, and a 2 um
# default-width piece joins it to the pin, as at the top of 4816396.
lassign [access u_straight] pin_x pin_y
lassign [feed feed_straight] x y
$encoder addPoint $x $pin_y
$encoder addPoint [expr {$pin_x + 2000}] $pin_y
$encoder newPath [$technology findLayer Metal4] ROUTED
$encoder addPoint $pin_x $pin_y
$encoder addPoint [expr {$pin_x + 2000}] $pin_y
$encoder end

# BENT STUB
# feed_bent comes in on Metal5 0.42 um below the access point, drops to
# Metal4 1.44 um east of the pin and reaches it through four default-width
# pieces, each within 1.6 um of the pin, as at the top of 8740bf9.
lassign [access u_bent] pin_x pin_y
set low [expr {$pin_y - 420}]
set high [expr {$pin_y + 420}]
set drop [expr {$pin_x + 1440}]
lassign [feed feed_bent] x y
$encoder addPoint $x $low
$encoder addTechVia [$technology findVia Via4_YX]
$encoder newPath [$technology findLayer Metal5] ROUTED [$rule getLayerRule [$technology findLayer Metal5]]
$encoder addPoint $x $low
$encoder addPoint $drop $low
$encoder addTechVia [$technology findVia Via4_YX]
foreach {x1 y1 x2 y2} [list $pin_x $pin_y [expr {$pin_x + 480}] $pin_y \
    [expr {$pin_x + 480}] $pin_y [expr {$pin_x + 480}] $high \
    [expr {$pin_x + 480}] $high $drop $high \
    $drop $low $drop $high] {
  $encoder newPath [$technology findLayer Metal4] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
}
$encoder end

# PATCHES AT THE STACKS
# At the stack onto feed_straight's buffer, a default-width Metal4 patch
# reaches 0.37 um beyond the end of the double-width wire, as the router drew
# them before the trunk hold widened them. At feed_bent's stack the same
# patch is at the rule's width and only lengthens the wire, which passes.
foreach {name width} {feed_straight 100 feed_bent 200} {
  set net [$block findNet $name]
  set wire [$net getWire]
  lassign [feed_stack $net] x y
  set away [expr {[lindex [access [expr {$name eq "feed_straight" ? "u_straight" : "u_bent"}]] 1] < $y ? 570 : -570}]
  $encoder append $wire
  $encoder newPath [$technology findLayer Metal4] ROUTED
  $encoder addPoint $x $y
  $encoder addRect -$width [expr {min(0, $away)}] $width [expr {max(0, $away)}]
  $encoder end
}
write_db $::env(OUT)
