set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set mode $::env(MODE)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(BUILD_DIR)/$design/placed.odb"}]
set skip_constraints 1
if {$design eq "talus_dpc"} {
  set partitions {dpc_beam}
}
source $flow_dir/setup.tcl

set failures {}

# FAULT CASES
# A test case may plant faults: a Tcl script that edits the database in this
# session, and constraints read after the mode's own.
if {[info exists ::env(FAULT_TCL)]} {
  source $::env(FAULT_TCL)
}

# CONSTRAINTS THAT MATCH NOTHING
sta::redirect_string_begin
read_sdc constraints/$design/$mode.sdc
if {[info exists ::env(FAULT_SDC)]} {
  read_sdc $::env(FAULT_SDC)
}
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    lappend failures "sdc: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set messages [string trim [sta::redirect_string_end]]
puts $messages
foreach line [split $messages "\n"] {
  if {[string match "Warning:*" $line]} {
    lappend failures "check_setup: $line"
  }
}
if {$messages ne "" && ![string match "*Warning:*" $messages]} {
  lappend failures "check_setup: [lindex [split $messages "\n"] 0]"
}

# MACRO PLACEMENT
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {int(round(0.005 * [$block getDbUnitsPerMicron]))}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
foreach inst $blocks {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro: $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $blocks {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $message"
  }
}

if {[llength $failures] > 0} {
  puts "check_ci: $design $mode FAILED"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "check_ci: $design $mode passed"
