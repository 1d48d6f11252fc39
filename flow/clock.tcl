# CLOCK TREE HELPERS

# The output that carries a clock on through a buffer, an inverter or a clock
# gate, or NULL where the clock ends (a register, a macro or a partition).
proc clock_through {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [$inst findITerm X]
  }
  if {[string match sg13g2_inv_* $master]} {
    return [$inst findITerm Y]
  }
  if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
    return [$inst findITerm GCLK]
  }
  return NULL
}

# Every net of the tree below a port, as a dict of net name and kind. A trunk
# net feeds only buffers, inverters, clock gates and partitions' clock pins,
# since the trunk runs on into each partition; a leaf net feeds at least one
# register or SRAM.
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock: no net on port $port"
  }
  set kinds {}
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $kinds [$net getName]]} {
      continue
    }
    set kind trunk
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[info exists ::partitions] && [[$inst getMaster] getName] in $::partitions} {
        continue
      }
      set output [clock_through $inst]
      if {$output eq "NULL"} {
        set kind leaf
      } elseif {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
    dict set kinds [$net getName] $kind
  }
  return $kinds
}

proc clock_trunk_nets {port} {
  set names {}
  dict for {name kind} [clock_tree_nets $port] {
    if {$kind eq "trunk"} {
      lappend names $name
    }
  }
  return $names
}

# Trunk nets take the double-width rule; leaves keep the default.
proc assign_trunk_rule {port rule} {
  set trunk [clock_trunk_nets $port]
  foreach name $trunk {
    assign_ndr -ndr $rule -net $name
  }
  puts "clock: $rule on [llength $trunk] trunk nets below $port"
  return $trunk
}

# Largest fanout and the count of nets above the limit in the tree.
proc report_clock_fanout {port limit} {
  set block [ord::get_db_block]
  set worst 0
  set over 0
  dict for {name kind} [clock_tree_nets $port] {
    set loads 0
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set worst [expr {max($worst, $loads)}]
    if {$loads > $limit} {
      incr over
    }
  }
  puts "clock: largest fanout $worst, $over nets over $limit"
}

# HAND-BUILT TRUNKS

proc microns_to_dbu {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# A clock buffer at a location (um) fed from a net; returns its new output net.
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [microns_to_dbu $x] [microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# A chain of buffers along a list of points, each fed by the one before;
# returns the last output net.
proc add_clock_chain {prefix master points input} {
  set net $input
  set index 0
  foreach point $points {
    lassign $point x y
    set net [add_clock_buffer ${prefix}_[incr index] $master $x $y $net]
  }
  return $net
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Delay in front of a net's loads: count buffers at one place, the loads
# moved behind the last.
proc add_clock_delay {prefix master count x y net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [list $x $y]
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set last [add_clock_chain $prefix $master $points $net]
  foreach iterm $loads {
    $iterm connect $last
  }
  return $last
}

# Mean of the latest arrival at a list of pins, in ns.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock: no arrival at [llength $pins] pins"
  }
  return [expr {$total / $count}]
}
