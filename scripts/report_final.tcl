read_db $::env(ODB)
source flow/report_floorplan.tcl

# The top's channel mouths are those of its global route, whose partitions
# are fixed since the floorplan.
set extra {}
if {[info exists ::env(MOUTHS)]} {
  lappend extra mouths $::env(MOUTHS) scan_stitched true
}
write_floorplan_report $::env(OUT) final $extra
