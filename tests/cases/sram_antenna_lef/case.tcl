# A test block for the top's SRAM LEF copies (scripts/sram_antenna_lef.py):
# one RM_IHPSG13_1P_256x64_c2_bm_bist whose input A_ADDR[4] (Metal2, its own
# metal at a ratio of 61.6) takes 185 um of Metal2 wire, and OpenROAD's
# check_antennas on that net.
#   openroad -exit -no_init case.tcl   with SRAM_LEF (the LEF to read) and
#   CASE: bare      the wire alone
#         diode_m3  a diode joined to that wire only through Metal3
#         diode_m2  a diode at the wire's end, joined on Metal2
# Prints "sram_antenna_lef: CASE N net violations".
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] sram_antenna_case]
$block setDieArea [odb::Rect {} 0 0 1000000 800000]
set sram [odb::dbInst_create $block [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] u_sram]
$sram setLocation 0 400000
$sram setPlacementStatus FIRM
set net [odb::dbNet_create $block n]
[$sram findITerm {A_ADDR[4]}] connect $net

set case $::env(CASE)
set m2 [$tech findLayer Metal2]
set via1 [$tech findVia Via1_XX]
set via2 [$tech findVia Via2_XX]
# The diode's pin A spans x 0.38 to 0.63 um and y 1.13 to 2.68 um.
if {$case ne "bare"} {
  set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] u_diode]
  $diode setLocation [expr {$case eq "diode_m2" ? 398270 : 430270}] 213000
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect $net
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m2 ROUTED
# From the pin's centre at (398.77, 400.13) um down 185 um.
$encoder addPoint 398770 400130
$encoder addPoint 398770 215130
switch $case {
  bare {}
  diode_m2 {
    $encoder addTechVia $via1
  }
  diode_m3 {
    $encoder addTechVia $via2
    $encoder addPoint 430770 215130
    $encoder addTechVia $via2
    $encoder addPoint 430770 214900
    $encoder addTechVia $via1
  }
  default {
    error "sram_antenna_lef: unknown CASE $case"
  }
}
$encoder end
set violations [check_antennas -verbose -net n]
puts "sram_antenna_lef: $case $violations net violations"
