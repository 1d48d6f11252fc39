# An SRAM moved off the manufacturing grid and onto its neighbour
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
lassign [lsort [lmap inst $srams {$inst getName}]] first second
set moved [$block findInst $first]
lassign [[$block findInst $second] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1003}] [expr {$y + 1}]

# An SRAM supply pin left on no net
[$moved findITerm VDDARRAY!] disconnect

# A flip-flop cut from its clock, so its data pin is timed by nothing
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
