source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/timing_views.tcl

# CONSTRAINTS
# The view's copy of the functional constraints, as for the partition's own
# timing views (timing_views.tcl).
view_constraints constraints/$design/func.sdc $::env(WORK)/liberty_$corner.sdc $corner

write_timing_model -library_name ${design}_$library_corner -cell_name $design $::env(OUT)

# The fast view's clock-to-output arcs are moved to the early arrivals.
if {$corner eq "fast"} {
  move_to_early_outputs $::env(OUT) handoff
}
