set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set corner $::env(CORNER)
set build_dir $::env(BUILD_DIR)/$design
set odb $build_dir/final.odb

# Each timing view is written in a session with its corner alone: with
# several loaded, every view gets the slow clock-to-output.
set corners [list $corner]
set skip_constraints 1
source $flow_dir/setup.tcl
source $flow_dir/extract.tcl

# CONSTRAINTS
# The view's copy of the functional constraints (timing_views.tcl).
source $flow_dir/timing_views.tcl
view_constraints constraints/$design/func.sdc $build_dir/abstract_$corner.sdc $corner

# PARASITICS
file mkdir $build_dir/spef_$corner
read_extracted $build_dir/spef_$corner
report_clock_latency

# INSERTION DELAY
# The top balances its own registers against the mean arrival at this
# level's registers, which the view's clock tree paths don't give. The mean
# is taken both from the late arrivals, as the top's balance reads its own,
# and midway between early and late, as the port budgets are.
proc late_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "abstract: no clock arrival at the registers"
  }
  return $arrivals
}
proc mean_late_arrival {} {
  set arrivals [late_arrivals]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set arrivals [late_arrivals]
set late [mean_late_arrival]
set mean [mean_clock_arrival clk]

# The clock port has no driver here, and the first buffer behind it is
# slower on the edge that the top delivers: at the slow aged corner the
# registers came 20 to 35 ps later in flat timing than at an ideal edge.
# The means are therefore also given against the clock's transition at the
# port, for the top to read at its own slew.
set slews {0.0 0.025 0.05 0.075 0.1 0.15 0.2 0.3 0.4}
set slew_means {}
set slew_late_means {}
foreach slew $slews {
  set_input_transition $slew [get_ports clk]
  lappend slew_means [format %.4f [mean_clock_arrival clk]]
  lappend slew_late_means [format %.4f [mean_late_arrival]]
}
set_input_transition 0 [get_ports clk]

set fields [list \
  [format {"corner": "%s", "registers": %d} $corner [llength $arrivals]] \
  [format {"mean_ns": %.4f, "late_mean_ns": %.4f} $mean $late] \
  [format {"min_ns": %.4f, "max_ns": %.4f} [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]] \
  "\"slew_ns\": \[[join $slews {, }]\]" \
  "\"mean_by_slew_ns\": \[[join $slew_means {, }]\]" \
  "\"late_mean_by_slew_ns\": \[[join $slew_late_means {, }]\]"]
set channel [open $build_dir/insertion_$corner.json w]
puts $channel "{[join $fields {, }]}"
close $channel
puts "abstract: $corner insertion [format %.3f $mean] ns mean, [format %.3f $late] ns late mean, [llength $arrivals] registers"

# VIEWS
set view $build_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# EARLY CLOCK-TO-OUTPUT
# The fast view is moved to the early arrivals for hold (timing_views.tcl).
if {$corner eq "fast"} {
  move_to_early_outputs $view abstract
}

# CLOCK PIN WINDOW
# write_abstract_lef obstructs each layer whole, so the Metal5 window that the
# floorplan keeps clear above the clock pin is cut back out of the Metal5
# obstruction, for the top's feed to drop onto the pin at full width.
proc open_window {path layer window} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pattern "(\n    LAYER $layer ;\n)     RECT  (\\S+) (\\S+) (\\S+) (\\S+) ;\n(?=    LAYER|  END)"
  if {![regexp -indices $pattern $text match]} {
    error "abstract: no single $layer obstruction in $path"
  }
  regexp $pattern $text all head x0 y0 x1 y1
  lassign $window window_x0 window_y0 window_x1 window_y1
  if {abs($window_x1 - $x1) > 0.001} {
    error "abstract: the $layer window does not reach the east edge"
  }
  set rects [list [list $x0 $y0 $x1 $window_y0] [list $x0 $window_y1 $x1 $y1] \
    [list $x0 $window_y0 $window_x0 $window_y1]]
  set lines $head
  foreach rect $rects {
    append lines "     RECT  [join [lmap value $rect {format %.2f $value}] { }] ;\n"
  }
  set channel [open $path w]
  puts -nonewline $channel [string replace $text [lindex $match 0] [lindex $match 1] $lines]
  close $channel
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  set windows {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal5"} {
      lappend windows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  if {[llength $windows] != 1} {
    error "abstract: expected one Metal5 clock pin window, found [llength $windows]"
  }
  open_window $build_dir/$design.lef Metal5 [lindex $windows 0]
}
