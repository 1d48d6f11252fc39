source [file join [file dirname [file normalize [info script]]] load.tcl]
set mode $::env(MODE)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]

# GROUP FIGURES
# One path an endpoint. The unconstrained group is left out, and a group's
# name, which can hold spaces, ends the line.
proc group_figures {side group} {
  set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set violators 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violators
    }
  }
  return [list [llength $ends] $worst $total $violators]
}

proc report_text {side count format fields} {
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
  set options [list -format $format -fields $fields -digits 3]
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_string_begin
  sta::report_path_ends $ends
  return [sta::redirect_string_end]
}

set channel [open $::env(OUT) w]
puts $channel "Timing of $design in $mode mode at $library_corner"
puts $channel "database $odb"
puts $channel "parasitics $::env(SPEF)"
puts $channel "libraries $::env(KIT_DIR)/lib [string trim $::env(PARTITION_LIBS)]"
puts $channel ""

# SUMMARY
foreach side {max min} check {setup hold} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    lassign [group_figures $side $group] endpoints worst total violators
    if {$endpoints == 0} {
      continue
    }
    puts $channel [format "summary: %-5s endpoints %6d wns %9.4f tns %10.4f violators %5d group %s" \
      $check $endpoints $worst $total $violators $group]
  }
  puts $channel [format "summary: %-5s endpoints %6s wns %9.4f tns %10.4f violators %5s all" $check - \
    [sta::worst_slack -$side] [sta::total_negative_slack -$side] -]
}

# PATHS
# The worst setup path once more with the clock network summed up, for the
# excerpts.
puts $channel "\nWORST SETUP PATH\n"
puts $channel [report_text max 1 full {}]
puts $channel "\nSETUP PATHS\n"
puts $channel [report_text max 10 full_clock_expanded {slew cap input_pins fanout}]
puts $channel "\nHOLD PATHS\n"
puts $channel [report_text min 10 full_clock_expanded {slew cap input_pins fanout}]
puts $channel "\nEND OF REPORT"
close $channel
