set design $::env(DESIGN)
set mode $::env(MODE)
read_db $::env(ODB)

# TIMING VIEWS
# The aged slow views are read into the default corner, because write_sdc
# leaves out every set_driving_cell and set_load of a named one.
foreach library [lsort [glob $::env(KIT_DIR)/lib/*_slow_1p08V_125C_aged.lib]] {
  read_liberty $library
}
foreach library [split [string trim $::env(PARTITION_LIBS)]] {
  read_liberty $library
}
read_spef $::env(SPEF)

# CONSTRAINTS
# The port budgets are written against the reference register that the
# constraints choose on the extracted tree.
set ::clock_tree_built 1
read_sdc constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(OUT)
