set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set corner $::env(CORNER)
set build_dir $::env(BUILD_DIR)/$design
set odb $build_dir/placed.odb

# Each timing view is written in a session with its corner alone: with
# several loaded, every view gets the slow clock-to-output.
set corners [list $corner]
source $flow_dir/setup.tcl

# The views carry no port driver, because write_timing_model would count
# the clock port's driving cell into every arc.
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
