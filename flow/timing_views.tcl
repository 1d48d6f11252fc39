# Shared by the partition's timing views (abstract.tcl) and the hand-off
# views (handoff/liberty.tcl).

# VIEW CONSTRAINTS
# A view is written from a copy of the functional constraints without
# set_driving_cell, because write_timing_model would count the clock port's
# driving cell into every arc. The fast view also goes without set_load:
# write_timing_model keeps that load in each clock-to-output delay and the
# reader adds its own through the table, so the output buffer would be
# charged twice, which is optimistic for hold. The slow and typical views
# keep it, as it only adds pessimism to setup.
#
# view_constraints SOURCE_SDC OUT_SDC CORNER writes the copy and reads it,
# then frees scan_en and test_mode, so that the view keeps the scan and test
# arcs that the reader's shift mode times, and propagates the clocks.
proc view_constraints {source out corner} {
  set dropped {set_driving_cell}
  if {$corner eq "fast"} {
    lappend dropped set_load
  }
  set channel [open $source]
  set lines [split [read $channel] "\n"]
  close $channel
  set channel [open $out w]
  foreach line $lines {
    if {[lindex [split [string trim $line]] 0] ni $dropped} {
      puts $channel $line
    }
  }
  close $channel
  set ::clock_tree_built 1
  read_sdc $out
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
}

# EARLY CLOCK-TO-OUTPUT
# write_timing_model writes one clock-to-output arc per output and clock
# from the late arrivals. Even without derates these are slower than the
# early ones, because late timing reads the upper end of the kit's pin
# capacitance ranges, and at an output that a multiplexer drives the late
# arrival is the longest of its paths. A fast view is moved to the early
# arrivals for hold. Its setup then reads optimistic by the same amount, and
# setup is timed at the slow corner.
#
# move_to_early_outputs VIEW TAG shifts each rising_edge cell_rise and
# cell_fall table of VIEW by the early minus the late arrival at its output
# from its related clock, both read without derates, and rewrites VIEW.
# Paths from input ports are cut first, since an input with an input delay
# of the same clock (test_mode) would otherwise stand for the late arrival
# of a clock-to-output arc. It therefore leaves the session's constraints
# changed and its derates removed. TAG prefixes the messages. Every output
# must have a clock-to-output arc, each arc a clocked arrival from its clock,
# and both tables of each arc must move, or it stops.

proc early_output_arrival {tag clock port side edge} {
  set path [lindex [find_timing_paths -from [get_clocks $clock] -to $port -path_delay ${side}_$edge] 0]
  if {$path eq ""} {
    error "$tag: no arrival from $clock at [get_full_name $port] ($side $edge)"
  }
  return [expr {[$path data_arrival_time] * 1e9}]
}

# The rising_edge arcs of a view as a list of {pin related_pin}.
proc clock_to_output_arcs {lines} {
  set arcs {}
  set pin ""
  set related ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    if {[regexp {^\s*timing_type : rising_edge;} $line]} {
      lappend arcs [list $pin $related]
    }
  }
  return $arcs
}

proc move_to_early_outputs {view tag} {
  set channel [open $view]
  set lines [split [read $channel] "\n"]
  close $channel
  set arcs [clock_to_output_arcs $lines]
  set arc_pins [lsort -unique [lmap arc $arcs {lindex $arc 0}]]
  set ports {}
  foreach port [all_outputs] {
    dict set ports [get_full_name $port] $port
  }
  set outputs [lsort [dict keys $ports]]
  if {$arc_pins ne $outputs} {
    error "$tag: clock-to-output arcs at [llength $arc_pins] pins for [llength $outputs] outputs"
  }

  unset_timing_derate
  set_false_path -from [all_inputs -no_clocks]
  set shifts {}
  foreach arc $arcs {
    lassign $arc pin clock
    foreach edge {rise fall} {
      set early [early_output_arrival $tag $clock [dict get $ports $pin] min $edge]
      set late [early_output_arrival $tag $clock [dict get $ports $pin] max $edge]
      dict set shifts $pin $clock $edge [expr {$early - $late}]
    }
  }

  set pin ""
  set related ""
  set type ""
  set table ""
  set moved 0
  set spread 0.0
  set rewritten {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\((?:scalar|template_\d+)\) \{} $line -> table
    if {$type eq "rising_edge" && $table in {cell_rise cell_fall}
        && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
      set shift [dict get $shifts $pin $related [string range $table 5 end]]
      set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
      set line "$head[join $values ,]$tail"
      set spread [expr {min($spread, $shift)}]
      incr moved
    }
    lappend rewritten $line
  }
  if {$moved != 2 * [llength $arcs]} {
    error "$tag: $moved clock-to-output tables moved for [llength $arcs] arcs"
  }
  set channel [open $view w]
  puts -nonewline $channel [join $rewritten "\n"]
  close $channel
  puts "$tag: clock-to-output moved to the early arrivals in $moved tables of [llength $arcs] arcs, by up to [format %.1f [expr {-$spread * 1000}]] ps"
}
