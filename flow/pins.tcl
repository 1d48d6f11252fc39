# PIN HELPERS

# One fixed box on a layer.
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

# Draws the signal and clock pins of a pin order file. Supply rows are left
# to the power grid. Every other port must have a row, because an unplaced
# port would otherwise pass the floorplan unnoticed.
proc draw_pin_order {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set columns {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {$columns eq ""} {
      set columns [split $line ,]
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != [llength $columns]} {
      error "pins: $path: bad row $line"
    }
    foreach column $columns field $fields {
      set row($column) $field
    }
    if {$row(use) in {power ground}} {
      continue
    }
    draw_pin $row(name) $row(layer) $row(x0) $row(y0) $row(x1) $row(y1)
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "pins: $path has no row for port [$bterm getName]"
    }
  }
}
