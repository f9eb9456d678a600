# extraction reorders every wire and drops the router's patches, after which the detailed router read the routed
# nets as over a million violations and crashed: it runs in a session of its own, on a copy of the database
proc eco_extract {name} {
  set stem $::env(RESULTS_DIR)/$name
  write_db $stem.odb
  set script [open $stem.tcl w]
  puts $script "read_db $stem.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $stem.spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $stem.tcl >@ stdout 2>@ stderr
  file delete $stem.odb $stem.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stem.spef
  }
}

proc eco_report {name} {
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  puts [format "eco: %s setup %.1f ps (tns %.1f), hold %.1f ps, %d slew and %d capacitance violations" $name \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# every pin of a net must touch its wire on the pin's own layer; patches (RECT) are left out, since the decoder's
# offsets cannot be read from Tcl
proc eco_wire_boxes {wire} {
  set boxes [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {![llength $last]} {
        set last [list $x $y]
      }
      lassign $last from_x from_y
      dict lappend boxes [$layer getName] [list [expr {min($x, $from_x) - $half}] [expr {min($y, $from_y) - $half}] \
        [expr {max($x, $from_x) + $half}] [expr {max($y, $from_y) + $half}]]
      set last [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $last x y
      foreach box [$via getBoxes] {
        dict lappend boxes [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
    }
  }
  return $boxes
}

proc eco_open_pins {net} {
  set boxes [eco_wire_boxes [$net getWire]]
  set shapes {}
  foreach iterm [$net getITerms] {
    lappend shapes [$iterm getName] [lmap geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }]
  }
  foreach bterm [$net getBTerms] {
    set pin_boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$bterm getName] $pin_boxes
  }
  set open {}
  foreach {name pin_boxes} $shapes {
    set touched 0
    foreach pin_box $pin_boxes {
      lassign $pin_box layer x1 y1 x2 y2
      if {![dict exists $boxes $layer]} {
        continue
      }
      foreach box [dict get $boxes $layer] {
        lassign $box wx1 wy1 wx2 wy2
        if {$wx1 <= $x2 && $x1 <= $wx2 && $wy1 <= $y2 && $y1 <= $wy2} {
          set touched 1
          break
        }
      }
      if {$touched} {
        break
      }
    }
    if {!$touched} {
      lappend open $name
    }
  }
  return $open
}

proc eco_guides {net} {
  lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]
  }
}

proc eco_restore_guides {net guides} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

proc eco_signal_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    expr {[$net getSigType] in {POWER GROUND} || [$net isSpecial] ? [continue] : $net}
  }
}

proc eco_check_moved {frozen} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name]} {
      lassign [dict get $frozen $name] master_name location orient
      if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
      }
    }
  }
  if {[llength $moved]} {
    error "eco: [llength $moved] frozen cells moved: [lrange $moved 0 9]"
  }
}

# cells added, removed and resized since the frozen database, with the figures given, and the removed cells listed
# for the except list of signoff's frozen placement check
proc eco_summary {frozen figures} {
  set block [ord::get_db_block]
  set added 0
  set removed {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name]} {
      incr added
    } elseif {[lindex [dict get $frozen $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  dict for {name state} $frozen {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
  set file [open $::env(REPORTS_DIR)/eco_removed.txt w]
  puts $file [join $removed \n]
  close $file
  set figures [dict merge [dict create "cells added" $added "cells removed" [llength $removed] \
    "cells resized" $resized "frozen cells moved" 0] $figures \
    [dict create "setup after (ps)" [format %.1f [worst_slack -max]] "hold after (ps)" [format %.1f [worst_slack -min]]]]
  set file [open $::env(REPORTS_DIR)/eco_summary.rpt w]
  dict for {label value} $figures {
    puts $file "$label\t$value"
    puts "eco: $label $value"
  }
  close $file
}

# The changed slice must keep the frozen abstract, which the top is routed against, so with DCR_ECO_FENCE set the
# router keeps out of the strips between the occupied box that the session starts from (eco_fence_take) and the die's edge. The
# obstructions are taken away again after routing, since they would widen the abstract themselves.
proc eco_fence_take {} {
  set box [[ord::get_db_block] getBBox]
  set ::eco_fence_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc eco_fence_begin {} {
  set ::eco_fence {}
  if {![info exists ::env(DCR_ECO_FENCE)] || !$::env(DCR_ECO_FENCE)} {
    return
  }
  set block [ord::get_db_block]
  lassign $::eco_fence_box left bottom right top
  set die [$block getDieArea]
  set strips [list [$die xMin] $top [$die xMax] [$die yMax] [$die xMin] [$die yMin] [$die xMax] $bottom \
    [$die xMin] [$die yMin] $left [$die yMax] $right [$die yMin] [$die xMax] [$die yMax]]
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    foreach {x1 y1 x2 y2} $strips {
      if {$x2 > $x1 && $y2 > $y1} {
        lappend ::eco_fence [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
      }
    }
  }
  puts "eco: router kept inside [join $::eco_fence_box] by [llength $::eco_fence] obstructions"
}

proc eco_fence_end {} {
  foreach obstruction $::eco_fence {
    odb::dbObstruction_destroy $obstruction
  }
  set ::eco_fence {}
}
