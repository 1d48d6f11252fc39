# GUIDES AROUND A HELD TRUNK
# Gives every net its guides back from the global route's guide file, except
# the clock trunk, which scripts/trunk_hold.py holds as special wiring and
# the detailed router must not route again.
proc restore_guides {guide_file} {
  read_guides $guide_file
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr held
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  if {$held == 0} {
    error "restore_guides: no held trunk net"
  }
  puts "restore_guides: $held held trunk nets keep their wiring"
}
