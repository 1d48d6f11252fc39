# EDIT COMMANDS
# The edit list names cells and pins as the database does and refers to a
# net by what drives it: {drv CELL PIN}, {port NAME}, {new NET}, {const 0},
# or a clock source, {clock PORT} or {gclk GATE}, which is joined at the
# nearest leaf once the cell is placed.

set eco_cells {}
set eco_pending_clocks {}
set eco_touched [dict create]
set eco_removed {}
set eco_ties 0

proc touch {net} {
  global eco_touched
  if {$net ne "NULL"} {
    dict set eco_touched [$net getName] 1
  }
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
    $iterm disconnect
  }
}

proc eco_cell {name master} {
  global eco_cells
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: cell $name exists already"
  }
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $library_cell $name]
  lappend eco_cells $inst
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

proc reference_net {reference} {
  global eco_ties
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    drv {
      set net [[[find_cell $name] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    new {
      set net [$block findNet $name]
    }
    const {
      incr eco_ties
      set tie [eco_cell eco_tie_$eco_ties [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set net [eco_net eco_tie_net_$eco_ties]
      [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "eco: $reference has no net"
  }
  return $net
}

proc eco_pin {name pin reference} {
  global eco_pending_clocks
  set iterm [[find_cell $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  disconnect_pin $iterm
  if {[lindex $reference 0] in {clock gclk}} {
    lappend eco_pending_clocks [list $iterm $reference]
    return
  }
  set net [reference_net $reference]
  $iterm connect $net
  touch $net
}

proc eco_port {name reference} {
  set bterm [[ord::get_db_block] findBTerm $name]
  touch [$bterm getNet]
  $bterm disconnect
  set net [reference_net $reference]
  $bterm connect $net
  touch $net
}

# Every load of the net that a pin drives goes to another net.
proc eco_move {name pin reference} {
  set old [[[find_cell $name] findITerm $pin] getNet]
  set net [reference_net $reference]
  touch $old
  touch $net
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach bterm [$old getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
}

# A removed flop leaves the scan chain: whatever took scan data from it
# takes it from the flop's own scan input.
proc eco_remove {name} {
  set inst [find_cell $name]
  set scan_in [$inst findITerm SCD]
  set output [$inst findITerm Q]
  if {$scan_in ne "NULL" && $output ne "NULL" && [$output getNet] ne "NULL"} {
    set source [$scan_in getNet]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        disconnect_pin $iterm
        $iterm connect $source
      }
    }
    foreach bterm [[$output getNet] getBTerms] {
      touch [$bterm getNet]
      $bterm disconnect
      $bterm connect $source
    }
  }
  remove_cell $inst
}

proc remove_cell {inst} {
  global eco_removed
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
  lappend eco_removed [$inst getName]
  odb::dbInst_destroy $inst
}

# DEAD LOGIC
# A cell whose outputs reach no input is removed, with any diode on those
# nets, and the cells that drove it are looked at again. Flops, clock gates
# and blocks stay.
proc is_load {iterm} {
  return [expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"}]
}

proc sweep_dead_logic {} {
  global eco_touched
  set block [ord::get_db_block]
  set queue [dict keys $eco_touched]
  set swept 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[is_load $iterm]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne "NULL"} {
      set master [$driver getMaster]
      if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]} {
        continue
      }
      set used 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set used 1
        }
      }
      if {$used} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [[$iterm getNet] getName]
        }
      }
      remove_cell $driver
      incr swept
    }
    foreach iterm [$net getITerms] {
      remove_cell [$iterm getInst]
      incr swept
    }
    odb::dbNet_destroy $net
  }
  puts "eco: $swept dead cells swept"
}

# PLACEMENT
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell that drives cells of the release goes to the middle of those
# loads, so that a late signal reaches them over the shortest wire. The
# others go to the middle of everything they join, pass by pass.
proc place_new_cells {} {
  global eco_cells
  set located [dict create]
  foreach inst $eco_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {[is_load $other] && [$load getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} {
          lassign [pin_point $other] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set located [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set left 0
    foreach inst $eco_cells {
      if {[dict exists $located [$inst getName]]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {RESET_B SCD SCE}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $located [$neighbour getName]]} {
            lassign [dict get $located [$neighbour getName]] x y
          } elseif {[$neighbour getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} {
            lassign [pin_point $other] x y
          } else {
            continue
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
      if {$count == 0} {
        incr left
        continue
      }
      dict set located [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    if {$left == 0} {
      break
    }
  }
  foreach inst $eco_cells {
    if {![dict exists $located [$inst getName]]} {
      error "eco: [$inst getName] is joined to no placed cell"
    }
    $inst setLocation {*}[dict get $located [$inst getName]]
    $inst setPlacementStatus PLACED
  }
}

proc legalize_new_cells {} {
  global eco_cells legal_reach
  set new [dict create]
  foreach inst $eco_cells {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $legal_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Instances that repair or padding added join the new cells.
proc collect_new_cells {} {
  global eco_cells before
  set known [dict create]
  foreach inst $eco_cells {
    dict set known [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || [dict exists $known $name]} {
      continue
    }
    lappend eco_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
    }
  }
}

# Added cells take an eco_ name, so that the frozen check can tell them.
# Timing must not be asked for after this, since the timer keeps the old
# names.
proc name_new_cells {} {
  global eco_cells
  set count 0
  foreach inst $eco_cells {
    set name [$inst getName]
    if {![string match eco_* $name] && ![string match *$* $name]} {
      $inst rename eco_added_[incr count]
    }
  }
  puts "eco: $count cells that repair added renamed"
}

# NETS BY DISTANCE
proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net and every net that carries it through plain buffers.
proc net_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend copies $output
        }
      }
    }
  }
  return $copies
}

proc nearest_net {iterm candidates} {
  global max_fanout
  set point [pin_point $iterm]
  set best NULL
  set best_distance 0
  foreach net $candidates {
    set driver [net_driver $net]
    if {[net_loads $net] >= $max_fanout || $driver eq "NULL"} {
      continue
    }
    set length [distance $point [pin_point $driver]]
    if {$best eq "NULL" || $length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  return $best
}

proc connect_nearest_copy {iterm net} {
  set nearest [nearest_net $iterm [net_copies $net]]
  if {$nearest eq "NULL"} {
    set nearest $net
  }
  disconnect_pin $iterm
  $iterm connect $nearest
  touch $nearest
}

# Each input of a new cell on a net that was there before moves to the
# nearest copy of that net with a free load.
proc spread_fanout {} {
  global eco_cells
  set block [ord::get_db_block]
  foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[string match eco_* [$net getName]] || [[$iterm getMTerm] getName] in {CLK SCE SCD}} {
        continue
      }
      connect_nearest_copy $iterm $net
    }
  }
}

# The clock source of a net: a port or a clock gate, through buffers and
# inverters.
set clock_sources [dict create]
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[dict exists $clock_sources $name]} {
    return [dict get $clock_sources $name]
  }
  set source ""
  set current $net
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$current getBTerms]] > 0} {
      set source [list port [[lindex [$current getBTerms] 0] getName]]
      break
    }
    set driver [net_driver $current]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set source [list gate [$inst getName]]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set current [$input getNet]
  }
  dict set clock_sources $name $source
  return $source
}

proc connect_clock_leaf {iterm reference} {
  global eco_cells
  set block [ord::get_db_block]
  lassign $reference kind name
  if {$kind eq "gclk" && [$block findNet ${name}_clock] ne "NULL"} {
    set net [$block findNet ${name}_clock]
    $iterm connect $net
    touch $net
    return
  }
  set wanted [expr {$kind eq "clock" ? [list port $name] : [list gate $name]}]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match eco_* [$inst getName]] || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {[clock_source $net] eq $wanted} {
      dict set leaves [$net getName] $net
    }
  }
  set net [nearest_net $iterm [dict values $leaves]]
  if {$net eq "NULL"} {
    error "eco: no leaf of $reference with a free load near [[$iterm getInst] getName]"
  }
  $iterm connect $net
  touch $net
}

# A new clock gate with more sinks than the fanout limit drives them
# through buffers of its own, each beside the flops it clocks. The gate's
# output then feeds only buffers, so it is a clock trunk net and takes the
# trunk rule, as the release's trunk nets do; flow/eco/trunk.tcl routes it
# on the clock layers.
proc split_gated_clocks {} {
  global eco_cells max_fanout
  set block [ord::get_db_block]
  set buffers 0
  foreach gate $eco_cells {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_point $iterm] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] <= $max_fanout} {
      continue
    }
    set groups [expr {([llength $sinks] + $max_fanout - 1) / $max_fanout}]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    set sinks [lsort -integer -index 1 $sinks]
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
      set group [lrange $sinks $first [expr {$first + $size - 1}]]
      incr buffers
      set buffer [eco_cell eco_clock_buffer_$buffers sg13g2_buf_4]
      set output [eco_net eco_clock_net_$buffers]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    assign_ndr -ndr clock_double -net [$net getName]
  }
  puts "eco: $buffers clock buffers behind new clock gates"
}

# SCAN CHAINS
# The clock port behind a clock pin, through clock gates.
proc clock_domain {iterm} {
  set source [clock_source [$iterm getNet]]
  while {[lindex $source 0] eq "gate"} {
    set source [clock_source [[[find_cell [lindex $source 1]] findITerm CLK] getNet]]
  }
  return [lindex $source 1]
}

# A new flop enters the chain just ahead of the nearest flop of its clock.
proc join_scan_chain {inst} {
  global eco_cells
  set block [ord::get_db_block]
  set new [dict create]
  foreach cell $eco_cells {
    dict set new [$cell getName] 1
  }
  set domain [clock_domain [$inst findITerm CLK]]
  set point [pin_point [$inst findITerm SCD]]
  set best NULL
  set best_distance 0
  foreach other [$block getInsts] {
    if {![string match sg13g2_sdf* [[$other getMaster] getName]] || [dict exists $new [$other getName]]} {
      continue
    }
    set scan_in [$other findITerm SCD]
    if {[$scan_in getNet] eq "NULL" || [clock_domain [$other findITerm CLK]] ne $domain} {
      continue
    }
    set length [distance $point [pin_point $scan_in]]
    if {$best eq "NULL" || $length < $best_distance} {
      set best $other
      set best_distance $length
    }
  }
  if {$best eq "NULL"} {
    error "eco: no scan flop of $domain for [$inst getName]"
  }
  set next [$best findITerm SCD]
  set source [$next getNet]
  disconnect_pin $next
  [$inst findITerm SCD] connect $source
  touch $source
  set output [[$inst findITerm Q] getNet]
  $next connect $output
  touch $output
  puts "eco: [$inst getName] joins the scan chain ahead of [$best getName]"
}

# REPAIR ON THE CHANGED NETS ONLY
# Nets that the ECO left alone are held. Cells of the release are held only
# where nothing is buffered: a held cell also stops repair from buffering
# the nets into it.
set eco_held {}
proc hold_unchanged {{cells 0}} {
  global eco_touched eco_held eco_cells
  set block [ord::get_db_block]
  set eco_held {}
  foreach net [$block getNets] {
    if {![dict exists $eco_touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend eco_held $net
    }
  }
  if {!$cells} {
    return
  }
  set new [dict create]
  foreach inst $eco_cells {
    dict set new [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend eco_held $inst
    }
  }
}

proc release_unchanged {} {
  global eco_held
  foreach object $eco_held {
    $object setDoNotTouch 0
  }
  set eco_held {}
}

# HOLD
set eco_pads 0
proc pad_hold {margin} {
  global eco_touched eco_pads
  # Path ends do not outlive the next timing query, so they are read first.
  set ends [lmap end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    list [get_full_name [[$end path] pin]] [$end slack]
  }]
  set candidates {}
  foreach end $ends {
    lassign $end name slack
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $eco_touched [[$iterm getNet] getName]]} {
      continue
    }
    if {[get_property $pin slack_max] < 1.0} {
      puts "eco: hold at $name is [format %.3f [expr {$slack * 1e9}]] ns, with too little setup slack to pad"
      continue
    }
    lappend candidates [list $pin $iterm]
  }

  # The pin's new net is marked as changed, so a later round can pad it again.
  foreach candidate $candidates {
    lassign $candidate pin iterm
    incr eco_pads
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
      -buffer_name eco_hold_$eco_pads -net_name eco_hold_net_$eco_pads
    dict set eco_touched [[$iterm getNet] getName] 1
  }
  puts "eco: [llength $candidates] delay cells for hold"
  return [llength $candidates]
}

# CHANGES
proc changed_nets {} {
  global eco_touched eco_cells
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets $name $net
    }
  }
  foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc report_changes {before} {
  global eco_removed eco_cells
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set removed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "eco: cells added $added, removed $removed, resized $resized, nets to route [llength [changed_nets]]"
}
