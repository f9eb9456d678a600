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

proc eco_restore_guides {net} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [dict get $::guides [$net getName]] {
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

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# a second round starts from a filled database
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# cells, connections and guides as routed
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
set ::guides [dict create]
foreach net [eco_signal_nets] {
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  dict set ::guides [$net getName] [eco_guides $net]
}

# nets that the repair changes get estimates from their global routes, every other net keeps its extracted values
global_route -start_incremental
estimate_parasitics -global_routing
eco_extract 5_3_eco_before
eco_report before
set hold_before [worst_slack -min]

repair_design -slew_margin $::env(DCR_ECO_SLEW_MARGIN) -cap_margin $::env(DCR_ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(DCR_ECO_SETUP_MARGIN) -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(DCR_ECO_HOLD_MARGIN) -verbose
eco_report repaired

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# every net on a new, resized or moved cell or on a cell within half a micron of one, and every net whose pins
# changed, loses its wire. The neighbours' nets give the router room beside the change.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {$dbu / 2}]
set areas {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  puts "eco: [$inst getName] [[$inst getMaster] getName]"
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMax] + $halo}]]
}
set touched [dict create]
set near 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] <= $x2 && $x1 <= [$box xMax] && [$box yMin] <= $y2 && $y1 <= [$box yMax]} {
      incr near
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
      break
    }
  }
}
foreach net [eco_signal_nets] {
  set name [$net getName]
  if {![dict exists $connections $name]
      || [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $areas] cells new, resized or moved, $near cells within half a micron, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# the global router also reroutes nets that the repair only tried: untouched nets get their own guides back
foreach net [eco_signal_nets] {
  if {![dict exists $touched [$net getName]] && [eco_guides $net] ne [dict get $::guides [$net getName]]} {
    eco_restore_guides $net
  }
}

# a pin of an untouched net can be left without an access point (DRT-1231): that net loses its wire too, and the
# router runs again
set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
file delete $drc_report
if {![dict size $touched]} {
  close [open $drc_report w]
}
for {set round 0} {[dict size $touched]} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $round == 2} {
    error "eco: detailed routing failed: $message"
  }
  file delete $drc_report
  foreach {match pin} $pins {
    set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
    if {[dict exists $touched [$net getName]]} {
      error "eco: $pin has no access point on a net already routed again"
    }
    puts "eco: [$net getName] routed again for $pin"
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] $net
  }
}

# routing must be clean and every pin on its wire
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set unrouted 0
set open {}
foreach net [eco_signal_nets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    lappend open [$net getName]
    continue
  }
  foreach pin [eco_open_pins $net] {
    lappend open "[$net getName] ($pin)"
  }
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log]
puts "eco: $violations routing violations, $unrouted nets unrouted, [llength $open] open, $antennas antenna violations"
if {$violations || [llength $open] || $antennas} {
  error "eco: routing left $violations violations and $antennas antenna violations, open nets [lrange $open 0 9]"
}

eco_extract 5_3_eco_after
eco_report after
if {[worst_slack -min] < min($hold_before, 0)} {
  error [format "eco: hold %.1f ps after the eco, %.1f ps before" [worst_slack -min] $hold_before]
}
