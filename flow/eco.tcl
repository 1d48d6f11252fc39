# ECO HELPERS
# A repair on a routed database moves and adds cells. The wires of every net
# whose pins changed, or whose cells moved, are destroyed so that the
# incremental global route and the detailed route lay them again.

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc snapshot_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

proc destroy_changed_wires {before} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: wires of $count changed nets destroyed"
  return $count
}

# The router refuses the kept wiring of a routed top (DRT-1010, pin patches
# that it reads as slanted wires), so an ECO there destroys every signal
# wire and routes again from the updated guides.
proc destroy_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of $count nets destroyed"
}
