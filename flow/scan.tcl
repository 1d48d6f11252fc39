# SCAN HELPERS

# The scan flops' SCE and the clock gates' SCE come from synthesis tied low
# or open. Each is moved onto the scan_en port's net.
proc connect_scan_enable {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  set enable [$port getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $port connect $enable
  }
  set moved 0
  set released {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master] && ![string match sg13g2_slgcp_* $master]} {
      continue
    }
    set pin [$inst findITerm SCE]
    set old [$pin getNet]
    if {$old eq $enable} {
      continue
    }
    if {$old ne "NULL"} {
      $pin disconnect
      lappend released $old
    }
    $pin connect $enable
    incr moved
  }
  foreach net [lsort -unique $released] {
    release_tie_net $net
  }
  puts "scan: $moved scan enable pins joined to scan_en"
}

# Chains are stitched by location after global placement. The flops are cut
# into equal horizontal slices, one a chain; each chain runs west through the
# upper half of its slice and back east through the lower half, in 20 um
# columns, so that it starts and ends near the pin field on the east edge.
proc scan_orders {count flops {never_last {}}} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set located [lsort -real -index 2 $located]
  set total [llength $located]
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set slice [lrange $located $first $last]
    set middle [expr {[llength $slice] / 2}]
    set order [concat \
      [serpentine [lrange $slice $middle end] west] \
      [serpentine [lrange $slice 0 [expr {$middle - 1}]] east]]
    lappend orders [move_to_front $order $never_last]
  }
  return $orders
}

proc stitch_scan_chains {count flops {never_last {}}} {
  set chain 0
  foreach order [scan_orders $count $flops $never_last] {
    connect_chain $chain [flop_links $order]
    incr chain
  }
}

# Each link of a chain is the pin that takes scan data and the pin that
# passes it on: SCD and Q of a flop, or a partition's own chain pins.
proc flop_links {order} {
  set links {}
  foreach inst $order {
    lappend links [list [$inst findITerm SCD] [$inst findITerm Q]]
  }
  return $links
}

proc partition_links {chain partitions} {
  set links {}
  foreach inst $partitions {
    lappend links [list [$inst findITerm "scan_in\[$chain\]"] [$inst findITerm "scan_out\[$chain\]"]]
  }
  return $links
}

# The port that a clock pin traces back to through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc serpentine {located direction} {
  set column_width 20.0
  set columns {}
  foreach item $located {
    dict lappend columns [expr {int(floor([lindex $item 1] / $column_width))}] $item
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    foreach item $column {
      lappend order [lindex $item 0]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# A chain must not end on a flop that matches one of the patterns (the first
# stage of a synchronizer), so such flops are moved to the chain's start.
proc move_to_front {order patterns} {
  set front {}
  set rest {}
  foreach inst $order {
    set name [$inst getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {$hit} {
      lappend front $inst
    } else {
      lappend rest $inst
    }
  }
  return [concat $front $rest]
}

proc connect_chain {chain links} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach link $links {
    lassign $link scan_in scan_out
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: chain $chain has a link without scan pins"
    }
    set old [$scan_in getNet]
    if {$old ne "NULL"} {
      $scan_in disconnect
      release_tie_net $old
    }
    $scan_in connect $net
    set net [$scan_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[[$scan_out getInst] getName]_[[$scan_out getMTerm] getName]"]
      $scan_out connect $net
    }
  }
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    release_tie_net $old
  }
  $output connect $net
  puts "scan: chain $chain stitched through [llength $links] links"
}

# Destroy a tie cell's net, and the cell, once nothing else reads it.
proc release_tie_net {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach driver $drivers {
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}
