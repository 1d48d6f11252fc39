# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rails reach TopMetal1 straps as in the partitions. TopMetal2 straps,
# 4 um wide and 25 um apart, run east to west over the whole block, so no
# two wide TopMetal2 lines come within 5 um of each other.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition's TopMetal1 supply pins join the TopMetal2 straps above them.
define_pdn_grid -name partitions -macro -cells dpc_beam -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMS
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -halo {2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# A vertical edge of the outline at x that spans y0 to y1.
proc on_outline {block x y0 y1} {
  set points [[$block getDieAreaPolygon] getPoints]
  set count [$points size]
  for {set index 0} {$index < $count} {incr index} {
    set a [$points get $index]
    set b [$points get [expr {($index + 1) % $count}]]
    if {[$a getX] == $x && [$b getX] == $x} {
      set low [expr {min([$a getY], [$b getY])}]
      set high [expr {max([$a getY], [$b getY])}]
      if {$y0 >= $low && $y1 <= $high} {
        return 1
      }
    }
  }
  return 0
}

# SUPPLY PINS
# The block is fed where its TopMetal2 straps meet the outline, so each
# strap end on the outline becomes a 10 um pin segment.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pin_length [expr {10 * $dbu}]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $topmetal2} {
        continue
      }
      foreach edge [list [$wire xMin] [$wire xMax]] {
        if {![on_outline $block $edge [$wire yMin] [$wire yMax]]} {
          continue
        }
        set x0 [expr {$edge == [$wire xMin] ? $edge : $edge - $pin_length}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $topmetal2 $x0 [$wire yMin] [expr {$x0 + $pin_length}] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "pdn: $count $name pins on the outline"
}
