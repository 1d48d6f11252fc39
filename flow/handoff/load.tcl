set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set corner $::env(CORNER)
set odb $::env(ODB)

# One corner a session, because with several loaded write_timing_model
# gives every view the slow clock-to-output.
set corners [list $corner]
set skip_constraints 1
source $flow_dir/setup.tcl
set library_corner [lindex [dict get $corner_names $corner] 0]

# A partition is timed through its own hand-off view of the same corner.
foreach library [split [string trim $::env(PARTITION_LIBS)]] {
  read_liberty -corner $corner $library
}

read_spef -corner $corner $::env(SPEF)
