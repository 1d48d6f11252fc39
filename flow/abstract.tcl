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
# The views are written from a copy of the functional constraints without
# set_driving_cell, because write_timing_model would count the clock port's
# driving cell into every arc. scan_en and test_mode are left free so that
# the view keeps the scan and test arcs that the top's shift mode times.
set sdc $build_dir/abstract_$corner.sdc
set channel [open constraints/$design/func.sdc]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# VIEWS
file mkdir $build_dir/spef_$corner
read_extracted $build_dir/spef_$corner
report_clock_latency
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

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

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
