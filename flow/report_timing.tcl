# TIMING FIGURES
# One line a corner, for the run records: setup and hold slack, and the
# slew, capacitance and fanout limits that are missed.

proc count_violations {args} {
  set text [sta::redirect_string_begin; report_check_types -violators {*}$args; sta::redirect_string_end]
  return [regexp -all -line {VIOLATED} $text]
}

proc report_figures {label} {
  foreach corner [sta::scenes] {
    puts [format "figures: %s %s setup_wns %.3f setup_tns %.2f hold_wns %.3f hold_tns %.2f" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  puts [format "figures: %s slew %d capacitance %d fanout %d" $label \
    [count_violations -max_slew] [count_violations -max_capacitance] [count_violations -max_fanout]]
}
