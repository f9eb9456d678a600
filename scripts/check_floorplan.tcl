# floorplan rules of a placed level: openroad -exit -no_init scripts/check_floorplan.tcl
# with DCR_LEVEL (dcr_slice or dcr_top), DCR_DB (the placed database) and DCR_CONFIG (the level's config.mk)

set level $::env(DCR_LEVEL)
read_db $::env(DCR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
set checks 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc result {name ok detail} {
  incr ::checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

proc setting {name} {
  set text [read [open $::env(DCR_CONFIG)]]
  if {![regexp -line "^export $name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    return ""
  }
  return $value
}

proc instances_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# edge of the die nearest to a pin
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    south [expr {$y - [$::die yMin]}] \
    north [expr {[$::die yMax] - $y}] \
    west [expr {$x - [$::die xMin]}] \
    east [expr {[$::die xMax] - $x}]]
  set best {}
  foreach {edge distance} $distances {
    if {$best eq {} || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}

# utilization of the core less the macros, standard cells and taps
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# signal pins: layers
set top_layer [setting MAX_ROUTING_LAYER]
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} {
        lappend high [$bterm getName]
      }
    }
  }
}

if {$level eq "dcr_slice"} {
  # routing layers
  result routing_layers [expr {$top_layer eq "M6" && [llength $high] == 0}] "top routing layer $top_layer, pins above it: [llength $high]"

  # utilization: 54% at RTL freeze, with four points for repair before the freeze
  result utilization [expr {$utilization >= 50.0 && $utilization <= 58.0}] [format "%.1f%% of the core less the SRAMs" $utilization]

  # way SRAMs: two mirrored pairs spanning the core height
  set ways [instances_of fakeram_256x128]
  set orients [lmap inst $ways {$inst getOrient}]
  result macro_orientation [expr {$orients eq {MY R0 MY R0}}] "west to east: $orients"
  set short {}
  foreach inst $ways {
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] > 0.1 * $dbu || [$core yMax] - [$box yMax] > 0.3 * $dbu} {
      lappend short [$inst getName]
    }
  }
  result macro_height [expr {[llength $ways] == 4 && [llength $short] == 0}] "[llength $ways] way SRAMs, short of the core height: [llength $short]"
  set channels {}
  if {[llength $ways] == 4} {
    foreach {left right} [list 0 1 2 3] {
      lappend channels [format %.2f [um [expr {[[[lindex $ways $right] getBBox] xMin] - [[[lindex $ways $left] getBBox] xMax]}]]]
    }
  }
  set ok [expr {[llength $channels] == 2}]
  foreach width $channels {
    set ok [expr {$ok && $width >= 12.0 && $width <= 16.0}]
  }
  result pair_channels $ok "widths $channels um, about 14 um planned"

  # keep-outs: no standard cell within the halo beside a way SRAM
  set halo [expr {[lindex [setting MACRO_PLACE_HALO] 0] * $dbu}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach way $ways {
      set way_box [$way getBBox]
      set x0 [expr {[$way_box xMin] - $halo}]
      set x1 [expr {[$way_box xMax] + $halo}]
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < [$way_box yMax] && [$way_box yMin] < [$box yMax]} {
        if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} {
          incr intruders
        }
      }
    }
  }
  result keep_outs [expr {$intruders == 0}] "$intruders cells inside the SRAM halos"

  # pins: all on the south edge, between the pairs
  set wrong {}
  set inner_left [expr {[[[lindex $ways 1] getBBox] xMax]}]
  set inner_right [expr {[[[lindex $ways 2] getBBox] xMin]}]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[pin_edge $bterm] ne "south" || [$box xMin] < $inner_left || [$box xMax] > $inner_right} {
      lappend wrong [$bterm getName]
    }
  }
  result pin_sides [expr {[llength $wrong] == 0}] "pins off the south edge between the pairs: [llength $wrong] [lrange $wrong 0 4]"
} else {
  result routing_layers [expr {$top_layer eq "M7" && [llength $high] == 0}] "top routing layer $top_layer, pins above it: [llength $high]"

  # strip
  set width [um [$die dx]]
  set height [um [$die dy]]
  result aspect [expr {$width / $height >= 5.0}] [format "%.2f x %.2f um, %.2f:1" $width $height [expr {$width / $height}]]

  # slices in one row, R0, channels of at most 12 um
  set slices [instances_of dcr_slice]
  set orients [lsort -unique [lmap inst $slices {$inst getOrient}]]
  set rows [lsort -unique [lmap inst $slices {[$inst getBBox] yMin}]]
  result slice_row [expr {[llength $slices] == 4 && $orients eq {R0} && [llength $rows] == 1}] "[llength $slices] slices, orientations $orients, [llength $rows] row"
  set channels {}
  foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    lappend channels [format %.2f [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]]
  }
  set ok [expr {[llength $channels] == 3}]
  foreach channel $channels {
    set ok [expr {$ok && $channel > 0.0 && $channel <= 12.0}]
  }
  result channels $ok "widths $channels um, at most 12"

  # keep-outs: a placement blockage over each channel, and no cell in a channel above the spine
  set blocked 0
  foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    set x0 [[$left getBBox] xMax]
    set x1 [[$right getBBox] xMin]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
        incr blocked
        break
      }
    }
  }
  set spine_top [[[lindex $slices 0] getBBox] yMin]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $spine_top} {
      continue
    }
    foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
      if {[$box xMax] > [[$left getBBox] xMax] && [$box xMin] < [[$right getBBox] xMin]} {
        incr intruders
      }
    }
  }
  result keep_outs [expr {$blocked == 3 && $intruders == 0}] "$blocked channels under a blockage, $intruders cells in the channels above the spine"

  # pins by interface
  set sides {gw_* north dc_* south clk south alert_* west s_axi_* west axi_clk west rst_n west axi_rst_n west scan_* west tod* east}
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set expected {}
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected ne [pin_edge $bterm]} {
      lappend wrong $name
    }
  }
  result pin_sides [expr {[llength $wrong] == 0}] "pins off their edge: [llength $wrong] [lrange $wrong 0 4]"

  # alert queue SRAMs in the west end
  set west_end [[[lindex $slices 0] getBBox] xMin]
  set misplaced 0
  foreach inst [instances_of fakeregfile_128x64] {
    if {[[$inst getBBox] xMax] > $west_end} {
      incr misplaced
    }
  }
  result west_end [expr {[llength [instances_of fakeregfile_128x64]] == 2 && $misplaced == 0}] "alert queue SRAMs outside the west end: $misplaced"
}

puts "[expr {$checks - $failures}] passed, $failures failed"
if {$failures} {
  exit 1
}
