# FLOORPLAN REPORT
# Written as JSON for scripts/check_floorplan.py.

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
  return "\[[join $items ,]\]"
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[json_string $key]: $value"
  }
  return "{[join $fields {, }]}"
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc json_box {box} {
  return [json_list [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
}

proc json_polygon {polygon} {
  set points {}
  set vertices [$polygon getPoints]
  for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend points [json_list [list [microns [$point getX]] [microns [$point getY]]]]
  }
  return [json_list $points]
}

proc routing_layer {level} {
  set layer [expr {$level > 0 ? [[ord::get_db_tech] findRoutingLayer $level] : "NULL"}]
  return [layer_name $layer]
}

proc layer_name {layer} {
  return [expr {$layer eq "NULL" ? "" : [$layer getName]}]
}

proc write_floorplan_report {path stage {extra {}}} {
  set block [ord::get_db_block]
  set report [list \
    design [json_string [$block getName]] \
    stage [json_string $stage] \
    die [json_polygon [$block getDieAreaPolygon]] \
    core [json_box [$block getCoreArea]] \
    signal_layers [json_list [list [json_string [routing_layer [$block getMinRoutingLayer]]] [json_string [routing_layer [$block getMaxRoutingLayer]]]]]]

  # rows
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  lappend report row_area_um2 [format %.1f $row_area]

  # instances
  set macros {}
  set cells {}
  set cell_area 0.0
  set unplaced 0
  set open_supply {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open_supply [json_string "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[$master isBlock]} {
      lappend macros [json_object [list \
        name [json_string [$inst getName]] \
        master [json_string [$master getName]] \
        orient [json_string [$inst getOrient]] \
        status [json_string [$inst getPlacementStatus]] \
        box [json_box [$inst getBBox]]]]
    } elseif {![$master isFiller]} {
      set box [$inst getBBox]
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
      if {[$inst isPlaced]} {
        lappend cells [json_list [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
      }
    }
  }
  lappend report macros [json_list $macros] cells [json_list $cells] \
    cell_area_um2 [format %.1f $cell_area] unplaced $unplaced open_supply_pins [json_list $open_supply]

  # ports
  set pins {}
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set entry [json_object [list \
          name [json_string [$bterm getName]] \
          net [json_string [[$bterm getNet] getName]] \
          layer [json_string [layer_name [$box getTechLayer]]] \
          box [json_box $box]]]
        if {[$bterm getSigType] in {POWER GROUND}} {
          lappend supply_pins $entry
        } else {
          lappend pins $entry
        }
      }
    }
  }
  lappend report pins [json_list $pins] supply_pins [json_list $supply_pins]

  # routing obstructions
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstructions [json_object [list layer [json_string [layer_name [$box getTechLayer]]] box [json_box $box]]]
  }
  lappend report obstructions [json_list $obstructions]

  # power grid layers
  set grid {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend layers [$wire getTechLayer]
        }
      }
    }
    lappend grid [$net getName] [json_list [lmap layer [lsort -unique $layers] {json_string [$layer getName]}]]
  }
  lappend report grid_layers [json_object $grid]

  # scan cells, and the buffers and clock gates between them and the ports
  set scan {}
  set buffers {}
  set gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      set clock [[$inst findITerm CLK] getNet]
      lappend scan [json_object [list \
        name [json_string [$inst getName]] \
        scan_in [json_string [net_name [[$inst findITerm SCD] getNet]]] \
        scan_enable [json_string [net_name [[$inst findITerm SCE] getNet]]] \
        out [json_string [net_name [[$inst findITerm Q] getNet]]] \
        clock [json_string [net_name $clock]]]]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      lappend gates [json_list [list [json_string [net_name [[$inst findITerm CLK] getNet]]] \
        [json_string [net_name [[$inst findITerm GCLK] getNet]]]]]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend buffers [json_list [list [json_string [net_name [[$inst findITerm A] getNet]]] \
        [json_string [net_name [[$inst findITerm X] getNet]]]]]
    }
  }
  # hardened partitions, with the nets on their own chain pins
  set blocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm "scan_in\[0\]"] eq "NULL"} {
      continue
    }
    set chains {}
    for {set chain 0} {[$inst findITerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
      lappend chains [json_list [list \
        [json_string [net_name [[$inst findITerm "scan_in\[$chain\]"] getNet]]] \
        [json_string [net_name [[$inst findITerm "scan_out\[$chain\]"] getNet]]]]]
    }
    lappend blocks [json_object [list name [json_string [$inst getName]] chains [json_list $chains]]]
  }
  lappend report scan_cells [json_list $scan] scan_blocks [json_list $blocks] \
    buffers [json_list $buffers] clock_gates [json_list $gates]

  lappend report {*}$extra
  set channel [open $path w]
  puts $channel [json_object $report]
  close $channel
  puts "report: wrote $path"
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
