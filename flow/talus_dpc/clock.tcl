set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/talus_dpc
set design talus_dpc
set odb $build_dir/repaired.odb
set partitions {dpc_beam}
source $flow_dir/setup.tcl

# Rows cover only the top's own regions, so a repeater that repair puts
# over a partition can lie far from a legal site.
set legal_reach {2000 1000}
source $flow_dir/clock.tcl
source $flow_dir/scan.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# The platform's clock wire estimate (2.5 ohm/um) reads long extracted
# branches up to 0.65 ns slow, which puts the partitions after the top's
# registers. The trunk runs on Metal4 and above at double width, and this
# pair is fitted to the balance rather than to the trunk's own R and C.
set_wire_rc -clock -resistance 3.2e-04 -capacitance 1.7e-04
estimate_parasitics -placement

source $flow_dir/talus_dpc/balance.tcl

# Sinks of a clock port by region, and each partition's clock pin. A spare
# flop joins a region only within 150 um of the box of that region's other
# sinks, so that the groups in the channels and margins do not stretch its
# tree. The others hang on the spare branch whose junction lies nearer, the
# west trunk's crossing or the far trunk's junction, since a flop far from
# its branch got a cloned repeater on the branch's root net, ahead of the
# delay chain.
proc clock_sinks {port} {
  set sinks {}
  set spares {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "dpc_beam"} {
      dict lappend sinks [$inst getName] $iterm
      continue
    }
    set region [region_of {*}[point_of $iterm]]
    if {[string match spare_* [$inst getName]]} {
      lappend spares $iterm
      continue
    }
    if {$region eq ""} {
      error "clock: [$inst getName] on $port lies in no region with rows"
    }
    if {[string match u_egress.* [$inst getName]]} {
      set region egress
    }
    dict lappend sinks $region $iterm
  }
  set boxes {}
  dict for {region iterms} $sinks {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [point_of $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    dict set boxes $region [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  foreach iterm $spares {
    lassign [point_of $iterm] x y
    set home [expr {$x >= ($::b0x1 + $::b2x1) / 2.0 + 20.0 ? "spare_east" : "spare"}]
    dict for {region box} $boxes {
      lassign $box x0 y0 x1 y1
      if {$region ni {u_beam0 u_beam1 u_beam2 u_beam3 egress} && $x >= $x0 - 150.0 && $x <= $x1 + 150.0 \
          && $y >= $y0 - 150.0 && $y <= $y1 + 150.0} {
        set home $region
        break
      }
    }
    dict lappend sinks $home $iterm
  }
  return $sinks
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [point_of $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Repeaters along a path of waypoints, each leg first along x and then along
# y, evenly spaced along the whole path and at most trunk_spacing apart, the
# last at its end. Extra repeaters shorten the spacing. Returns the last net.
set trunk_spacing 1000.0
set branch_paths {}
proc add_branch {name input waypoints {extra 0}} {
  dict set ::branch_paths $name [list $input $waypoints]
  set legs {}
  set total 0.0
  foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    foreach {ax ay bx by} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1] {
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$length > 0.0} {
        lappend legs [list $ax $ay $bx $by $length]
        set total [expr {$total + $length}]
      }
    }
  }
  set steps [expr {max(1, int(ceil($total / $::trunk_spacing))) + $extra}]
  set points {}
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$total * $step / $steps}]
    foreach leg $legs {
      lassign $leg ax ay bx by length
      if {$along <= $length + 1e-6} {
        set t [expr {$length > 0.0 ? $along / $length : 1.0}]
        lappend points [list [expr {$ax + $t * ($bx - $ax)}] [expr {$ay + $t * ($by - $ay)}]]
        break
      }
      set along [expr {$along - $length}]
    }
  }
  if {[llength $points] == 0} {
    set points [list [lindex $waypoints end]]
  }
  return [add_clock_chain $name sg13g2_buf_16 $points $input]
}

# A branch laid again with extra repeaters; its loads move to the new end.
proc rebuild_branch {name extra} {
  set block [ord::get_db_block]
  lassign [dict get $::branch_paths $name] input waypoints
  set chain {}
  for {set index 1} {[set inst [$block findInst ${name}_$index]] ne "NULL"} {incr index} {
    lappend chain $inst
  }
  set tap [[[lindex $chain end] findITerm X] getNet]
  set loads {}
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach inst $chain {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set net [add_branch $name $input $waypoints $extra]
  foreach iterm $loads {
    $iterm connect $net
  }
  return $net
}

# CLK TRUNK
# The tree builder spans the whole L with one H-tree and places buffers over
# partitions and the notch, where there are no rows; legalized, they spread
# the top's registers over 7.6 ns. The trunk is laid by hand instead: along
# the west channel to the crossing west of the north-middle cell, then to
# each partition's clock pin and to a tap for each region of top logic, with
# repeaters at most trunk_spacing apart. The builder then grows a tree below
# each region's tap. The first repeater sits at the pin, for the port's
# driver, and the others are spread evenly along each branch.
set clk_sinks [clock_sinks clk]
lassign [point_of [lindex [[$block findBTerm clk] getBPins] 0]] pin_x pin_y
set crossing [list [expr {$b0x1 + 20.0}] $channel_y]
set corner [list $cell_x $north_row_y]
set pin_net [add_branch clk_pin [[$block findBTerm clk] getNet] \
  [list [list $pin_x $channel_y] [list [expr {$pin_x + 8.0}] $channel_y]]]
set west [add_branch clk_west $pin_net [list [list [expr {$pin_x + 8.0}] $channel_y] $crossing]]

proc pin_y {name} {
  global clk_sinks
  return [lindex [point_of [lindex [dict get $clk_sinks $name] 0]] 1]
}
proc finish_branch {name net} {
  global clk_sinks taps
  move_sinks [dict get $clk_sinks $name] $net
  dict set taps $name $net
}
set taps {}
finish_branch u_beam0 [add_branch clk_u_beam0 $west \
  [list $crossing [list [expr {$b0x1 + 10.0}] [pin_y u_beam0]]]]
finish_branch u_beam3 [add_branch clk_u_beam3 $west [list $crossing $corner [list $cell_x [pin_y u_beam3]]]]
finish_branch north [add_branch clk_north $west [list $crossing $corner [centroid [dict get $clk_sinks north]]]]

# The east trunk runs along the bottom rows of the north-middle cell and the
# strip to the east margin.
set junction [list [expr {$b1x1 - 10.0}] $north_row_y]
set east [add_branch clk_trunk_east $west [list $crossing $corner $junction]]
finish_branch egress [add_branch clk_egress $east [list $junction [centroid [dict get $clk_sinks egress]]]]
finish_branch u_beam1 [add_branch clk_u_beam1 $east \
  [list $junction [list [expr {$b1x1 + 10.0}] $north_row_y] [list [expr {$b1x1 + 10.0}] [pin_y u_beam1]]]]
set far_junction [list [expr {$b2x1 + 20.0}] $north_row_y]
set far [add_branch clk_trunk_far $east [list $junction $far_junction]]
finish_branch u_beam2 [add_branch clk_u_beam2 $far [list $far_junction [list [expr {$b2x1 + 20.0}] [pin_y u_beam2]]]]
foreach region {strip east} {
  if {[dict exists $clk_sinks $region]} {
    finish_branch $region [add_branch clk_$region $far [list $far_junction [centroid [dict get $clk_sinks $region]]]]
  }
}

# The spare flops outside the regions' boxes take branches of their own,
# from the west trunk and, in the east margin, from the far trunk, brought
# near the others after the balance. One branch for both put a cloned
# repeater 2.5 mm from its driver. Each starts with a buffer at its
# junction, so that the trunk carries no stub of its wire.
foreach {name input junction} [list spare $west $crossing spare_east $far $far_junction] {
  if {[dict exists $clk_sinks $name]} {
    lassign $junction x y
    set root [add_branch clk_${name}_root $input [list $junction [list [expr {$x + 8.0}] $y]]]
    finish_branch $name [add_branch clk_$name $root [list [list [expr {$x + 8.0}] $y] [centroid [dict get $clk_sinks $name]]]]
  }
}


# REG_CLK TRUNK
# reg_clk's registers and spare flops all sit in the north-middle cell.
set reg_sinks [clock_sinks reg_clk]
foreach name {spare spare_east} {
  if {[dict exists $reg_sinks $name]} {
    dict lappend reg_sinks north {*}[dict get $reg_sinks $name]
    dict unset reg_sinks $name
  }
}
if {[dict keys $reg_sinks] ne "north"} {
  error "clock: reg_clk reaches [dict keys $reg_sinks], expected the north-middle cell only"
}
lassign [point_of [lindex [[$block findBTerm reg_clk] getBPins] 0]] reg_x reg_y
set reg_pin_net [add_branch reg_clk_pin [[$block findBTerm reg_clk] getNet] \
  [list [list $reg_x $reg_y] [list [expr {$reg_x + 8.0}] $reg_y]]]
set reg_tap [add_branch reg_clk_west $reg_pin_net \
  [list [list [expr {$reg_x + 8.0}] $reg_y] [list $cell_x $reg_y] [centroid [dict get $reg_sinks north]]]]
move_sinks [dict get $reg_sinks north] $reg_tap

# TREES BELOW THE TAPS
# Given the tap nets and every gated clock below them, the builder leaves
# the trunks alone. Leaf clusters hold at most 8 sinks for the fanout limit,
# each on a buf_8, and the H-tree takes a buffer every 350 um, both as in
# the partition. At 100 um the north region's tree, once the spare flops
# had joined it, ran 11 buffers deep from its tap and 0.9 ns later.
global_connect
detailed_placement -max_displacement $::legal_reach
estimate_parasitics -placement
set tree_nets [list $reg_tap]
foreach region {north strip east egress spare spare_east} {
  if {[dict exists $taps $region]} {
    lappend tree_nets [dict get $taps $region]
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -sink_clustering_buffer sg13g2_buf_8 -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 350 -apply_ndr none -dont_use_dummy_load
report_clock_fanout clk 8

# FANOUT
# At this buffer distance the builder can leave a small gated tree's root
# over the fanout limit (u_sched_ram's, with 16 loads). Such a net's loads
# are split by x into groups of 8, each behind a buffer of its own, before
# the balance, which then times the gate's branch with it.
set splits 0
foreach port {clk reg_clk} {
  dict for {name kind} [clock_tree_nets $port] {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [lindex [point_of $iterm] 0] $iterm]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set loads [lmap load [lsort -real -index 0 $loads] {lindex $load 1}]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      set output [add_clock_buffer clk_split_[incr splits] sg13g2_buf_8 {*}[centroid $group] $net]
      move_sinks $group $output
    }
    puts "clock: $name split into groups of 8, $splits buffers so far"
  }
}
report_clock_fanout clk 8
report_clock_fanout reg_clk 8
detailed_placement -max_displacement $::legal_reach
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# Each region's registers, and each partition's own (its clock pin plus its
# mean insertion delay), are brought to the latest of them at the slow
# corner. An early branch is laid again with more repeaters along its own
# route, one for each 0.15 ns that it is early, rather than a chain of
# buffers at its head. The output registers
# are clocked 0.2 ns after the others, within the port skew that sign-off
# allows, because the framer's in_valid check reaches them in the same
# cycle. The builder puts clock gates on its macro tree below a tap, which
# left the gated registers 0.6 to 1.1 ns ahead of the others and missed hold
# from them. Each such gate first takes its clock from a deeper net of the
# region's tree (retap_gate), and what remains is made up by buffers in
# front of the gate. These estimates are coarse, and the trial
# route's extraction corrects the branches again (resize_plan.tcl).
set extra_stages {}
foreach phase {trunk gate} {
  for {set round 1} {$round <= 4} {incr round} {
    set latencies [branch_latencies 1]
    set offsets [dict map {name value} $latencies {expr {$name eq "egress" ? $egress_offset : 0.0}}]
    if {$phase eq "trunk"} {
      set target [tcl::mathfunc::max {*}[lmap {name value} $latencies {
        expr {[string match gate:* $name] ? 0.0 : $value - [dict get $offsets $name]}}]]
    }
    set branches [dict filter $latencies script {name value} {
      expr {[string match gate:* $name] == ($phase eq "gate")}}]
    puts "clock: $phase round $round, target [format %.3f $target] ns, [dict map {name value} $branches {format %.3f $value}]"
    set added 0
    dict for {name latency} $branches {
      set step [expr {$phase eq "trunk" ? 0.15 : 0.12}]
      set count [expr {int(($target + [dict get $offsets $name] - $latency) / $step)}]
      if {$count < 1} {
        continue
      }
      if {$phase eq "trunk"} {
        dict incr extra_stages $name $count
        set net [rebuild_branch clk_$name [dict get $extra_stages $name]]
        if {[dict exists $taps $name]} {
          dict set taps $name $net
        }
      } elseif {$round == 1 && [retap_gate [string range $name 5 end] [expr {$target + [dict get $offsets $name] - $latency}]]} {
        set count 1
      } else {
        delay_branch $name [lrepeat $count sg13g2_buf_4] $phase$round
      }
      incr added $count
    }
    if {$added == 0} {
      break
    }
    global_connect
    detailed_placement -max_displacement $::legal_reach
    estimate_parasitics -placement
  }
}

# SPARE BRANCHES
# In shift scan_en reaches every flop, so the spare flops on their own
# branches are port registers there and must lie within sign-off's port
# skew of the mean. Each branch takes a buf_4 in front of its head for each
# 0.12 ns that its flops are early. The branches are not laid again, since
# the builder clones their last repeater.
foreach name {spare spare_east} {
  if {![dict exists $taps $name]} {
    continue
  }
  set spare_pins [lmap iterm [dict get $clk_sinks $name] {sta::find_pin "[[$iterm getInst] getName]/CLK"}]
  set latency [mean_arrival $spare_pins]
  set count [expr {int(($target - $latency) / 0.12)}]
  puts "clock: $name branch [format %.3f $latency] ns against a target of [format %.3f $target] ns, $count buffers added"
  if {$count >= 1} {
    delay_branch $name [lrepeat $count sg13g2_buf_4] spare
    global_connect
    detailed_placement -max_displacement $::legal_reach
    estimate_parasitics -placement
    puts "clock: $name branch [format %.3f [mean_arrival $spare_pins]] ns"
  }
}

# TRUNKS
# Nets above the leaf buffers run on Metal4 and above at double width.
source $kit_dir/clock_ndr.tcl
assign_trunk_rule clk clock_double
assign_trunk_rule reg_clk clock_double
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

# LEGALIZATION
global_connect
detailed_placement -max_displacement $::legal_reach
check_placement -verbose

# POST-TREE REPAIR
set ::clock_tree_built 1
read_constraints $design
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_clock_latency

repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement -max_displacement $::legal_reach
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_design_area
report_tns
report_wns
report_worst_slack -min
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

write_db $build_dir/clocked.odb
