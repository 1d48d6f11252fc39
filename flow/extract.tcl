# PARASITICS
# The routed layout is extracted with the kit's reference rules, which are
# nominal. The slow corners take 12% more capacitance and the fast one 12%
# less, the spread of the kit's other rule sets, as sign-off does.
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale {slow 1.12 slow_fresh 1.12 typ 1.0 fast 0.88}

proc read_extracted {spef_dir} {
  global rc_rules rc_scale
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules
  set nominal $spef_dir/extracted.spef
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  foreach corner [sta::scenes] {
    set scale [dict get $rc_scale $corner]
    set spef $spef_dir/$corner.spef
    set channel [open $spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
    read_spef -corner $corner $spef
  }
}
