set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)/talus_dpc
set design talus_dpc
set odb $build_dir/routed_trial.odb
set ::clock_tree_built 1
set partitions {dpc_beam}
source $flow_dir/setup.tcl
source $flow_dir/extract.tcl
source $flow_dir/report_timing.tcl
source $flow_dir/clock.tcl
source $flow_dir/scan.tcl
source $flow_dir/talus_dpc/balance.tcl

# REPAIR PLAN FROM THE TRIAL ROUTE
# Global route estimates miss what the routed top shows: on a scan hop from
# the north cell's gated branch to the strip's, the estimate put hold at
# +0.38 ns where the extracted routes gave -0.06 ns, because the estimate
# reads the long Metal2 and Metal3 clock wire to the gate about 0.3 ns slow.
# Extracted, a partition output with 525 um of top wire missed the
# transition limit that the estimate had passed with a 50% margin. This
# session extracts the trial route and writes the repairs it calls for, and
# the next one makes them on the globally routed database and routes the
# top again from there. The router can't route the repairs into the trial
# route itself: it drops segments of the double-width clock wires that it
# reads back.
set_propagated_clock [all_clocks]
file mkdir $build_dir/spef_trial
read_extracted $build_dir/spef_trial
report_figures trial
set plan {}

# Clock balance: the estimates of the tree stage read the extracted trunk
# and trees up to 0.9 ns slow, and by different amounts in each branch. At
# 40e6814 the partitions' registers came 0.2 to 0.53 ns after the mean of
# the top's own. Each region of the top's registers is brought to a common
# base, the output registers to the base plus their offset, and each
# partition to the mean that the top's registers then reach, by buffers in
# front of the early branches.
set regions [branch_pins 0]
set latencies [branch_latencies 0]
set total 0
dict for {name group} $regions {
  incr total [llength $group]
}
set shift [expr {[llength [dict get $regions egress]] * $egress_offset / $total}]
set base 0.0
dict for {name latency} $latencies {
  if {[dict exists $regions $name]} {
    set offset [expr {$name eq "egress" ? $egress_offset : 0.0}]
    set base [expr {max($base, $latency - $offset)}]
  } else {
    set base [expr {max($base, $latency - $shift)}]
  }
}
dict for {name latency} $latencies {
  if {[dict exists $regions $name]} {
    set target [expr {$base + ($name eq "egress" ? $egress_offset : 0.0)}]
  } else {
    set target [expr {$base + $shift}]
  }
  set cells [delay_cells [expr {$target - $latency}]]
  puts [format "eco plan: clock %s %.3f ns, target %.3f ns, %d buffers" $name $latency $target [llength $cells]]
  if {[llength $cells] > 0} {
    lappend plan [list delay_clock $name $cells]
  }
}

# Hold: an endpoint under the margin at the fast corner gets one delay cell
# at its pin, the smaller one where it covers the shortfall, if the slow
# corner's setup keeps that cell's delay and the margin to spare. The
# delays are the cells' at a light load (fast; slow aged).
set hold_margin 0.08
set delay_cells {
  sg13g2_dlygate4sd1_1 {0.08 0.30}
  sg13g2_dlygate4sd3_1 {0.24 0.70}
}
set transition_margin 0.95

set unmet {}
set ends [lmap end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  list [get_full_name [[$end path] pin]] [expr {[$end slack] * 1e9}]
}]
foreach end $ends {
  lassign $end name slack
  set pin [get_pins [string map {[ \[ ] \]} $name]]
  set setup [get_property $pin slack_max]
  set shortfall [expr {$hold_margin - $slack}]
  set chosen ""
  dict for {cell delays} $delay_cells {
    lassign $delays fast slow
    if {$fast >= $shortfall && $setup >= $slow + 0.3} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    lappend unmet [format "hold %s: %.3f ns, setup %.3f ns" $name $slack $setup]
    continue
  }
  lappend plan [list pad_hold $name $chosen]
  puts [format "eco plan: hold %s %.3f ns, setup %.3f ns: %s" $name $slack $setup $chosen]
}

# Transition: a net with a pin over 95% of the 0.8 ns limit at either
# corner gets a buffer beside its driver.
set nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    continue
  }
  if {$slew > $transition_margin * 0.8} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] [format %.3f $slew]
  }
}
set block [ord::get_db_block]
dict for {name slew} $nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [$net getSigType] ne "SIGNAL"} {
    lappend unmet "transition $name: $slew ns, no signal driver"
    continue
  }
  set box [$driver getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend plan [list buffer_net $name sg13g2_buf_4 $x $y]
  puts "eco plan: transition $name $slew ns: sg13g2_buf_4 at $x $y"
}

set channel [open $build_dir/eco_plan.tcl w]
puts $channel "# Generated by flow/talus_dpc/eco_plan.tcl from the extracted trial route."
foreach step $plan {
  puts $channel $step
}
close $channel
foreach line $unmet {
  puts "eco plan: not repaired, $line"
}
puts "eco plan: [llength $plan] repairs, [llength $unmet] not repaired"
