read_db $::env(IN)
set block [ord::get_db_block]

# CLOCK TREE BUFFERS
set buffers {}
set waiting [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $waiting] > 0} {
  set net [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend waiting [[$inst findITerm X] getNet]
    }
  }
}

# WIDEST NET
# The buffer whose output net spans the most is given the weakest master.
set victim NULL
set widest -1
foreach inst $buffers {
  set box [[[$inst findITerm X] getNet] getTermBBox]
  set span [expr {[$box dx] + [$box dy]}]
  if {$span > $widest} {
    set widest $span
    set victim $inst
  }
}
if {$victim eq "NULL"} {
  error "weaken: no buffer in the clock tree below clk"
}
puts "weaken: [$victim getName] ([[$victim getMaster] getName]) drives a net of [ord::dbu_to_microns $widest] um half perimeter, now sg13g2_buf_1"
$victim swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
write_db $::env(OUT)
