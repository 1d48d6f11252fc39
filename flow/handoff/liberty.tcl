source [file join [file dirname [file normalize [info script]]] load.tcl]

# CONSTRAINTS
# The functional constraints without set_driving_cell, because
# write_timing_model would count the clock port's driving cell into every
# arc. scan_en and test_mode are left free, so that the view keeps the scan
# and test arcs that shift mode times.
set sdc $::env(WORK)/liberty_$corner.sdc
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

write_timing_model -library_name ${design}_$library_corner -cell_name $design $::env(OUT)
