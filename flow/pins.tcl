# PIN HELPERS

# Draws a pin as one box on a layer, fixed, for places the pin placer can't
# reach: a vertical layer on a vertical edge, or an inner edge of the outline.
proc draw_pin {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: no port $name"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
    [expr {int(round($x0 * $dbu))}] [expr {int(round($y0 * $dbu))}] \
    [expr {int(round($x1 * $dbu))}] [expr {int(round($y1 * $dbu))}]
  $pin setPlacementStatus FIRM
}

# Port names of a list of patterns, each group in bit order.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
