set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/extract.tcl
read_db $::env(ODB)

# RC CORNERS
# One extraction with the kit's nominal rules. The maximum and minimum take
# the capacitance scale of the flow's slow and fast corners through C_UNIT,
# as the flow's own extraction does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
set nominal $::env(OUT_NOM)
write_spef $nominal
set channel [open $nominal]
set text [read $channel]
close $channel
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  error "spef: no '*C_UNIT 1 PF' line in $nominal"
}
foreach {rc view_corner} {MAX slow MIN fast} {
  set scale [dict get $rc_scale $view_corner]
  set channel [open $::env(OUT_$rc) w]
  puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $channel
}
