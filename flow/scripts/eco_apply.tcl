# functional eco on the routed slice: the edit written by scripts/eco_diff.py, placed on spare cells or beside
# its loads and routed, without moving a frozen cell; flow/scripts/eco_repair.tcl repairs it in a round of its own
source $::env(DCR_SCRIPTS)/eco_procs.tcl
eco_fence_take

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

proc eco_fail {message} {
  error "eco: $message"
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match DFF* $master] || [string match SDF* $master]}
}

proc eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc eco_snapshot {cells_name connections_name guides_name} {
  upvar $cells_name cells $connections_name connections $guides_name guides
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set connections [dict create]
  set guides [dict create]
  foreach net [eco_signal_nets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    dict set guides [$net getName] [eco_guides $net]
  }
}

# cells, connections and guides as frozen
eco_snapshot frozen connections guides

# the patch
set cells {}
set pins {}
set endpoints {}
set file [open $::env(DCR_ECO_PATCH)]
foreach line [split [read $file] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    cell {lappend cells [lrange $fields 1 end]}
    pin {lappend pins [lrange $fields 1 end]}
    endpoint {lappend endpoints [lrange $fields 1 end]}
  }
}
close $file
if {![llength $endpoints]} {
  eco_fail "the patch changes nothing"
}

# every master, instance, port and reused net of the patch must be there before anything changes
foreach cell $cells {
  lassign $cell name master_name role
  if {[$db findMaster $master_name] eq "NULL"} {
    eco_fail "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    eco_fail "$name is already in the database"
  }
}
foreach pin $pins {
  lassign $pin name pin_name kind value
  if {$kind eq "old" && [$block findNet $value] eq "NULL"} {
    eco_fail "no net $value"
  }
}
foreach endpoint $endpoints {
  lassign $endpoint kind name pin_name source_kind source
  if {$source_kind eq "old" && [$block findNet $source] eq "NULL"} {
    eco_fail "no net $source"
  }
  if {$kind eq "port" ? [$block findBTerm $name] eq "NULL" : [$block findInst $name] eq "NULL"} {
    eco_fail "no $kind $name"
  }
}

# timing as frozen, with every net extracted. An edit that touches more nets than the incremental router takes
# (it crashed at 12,814 nets) is routed afresh instead, with every wire removed and the flow's own settings
set ::full_route [expr {[info exists ::env(DCR_ECO_FULL_ROUTE)] && $::env(DCR_ECO_FULL_ROUTE)}]
if {!$::full_route} {
  global_route -start_incremental
  estimate_parasitics -global_routing
}
eco_extract 5_3_eco_frozen
eco_report frozen
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

# the edit
proc eco_net {kind name} {
  set net [[ord::get_db_block] findNet $name]
  if {$kind eq "new" && $net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

set added {}
foreach cell $cells {
  lassign $cell name master_name role
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lappend added $inst
}
set clocked {}
foreach pin $pins {
  lassign $pin name pin_name kind value
  set iterm [[$block findInst $name] findITerm $pin_name]
  if {$kind eq "clock"} {
    lappend clocked $iterm
  } elseif {$kind in {new old}} {
    $iterm connect [eco_net $kind $value]
  }
}

# changed points take their new logic, and the port buffer keeps the pin on a net of its own
set swept {}
set port_buffers 0
foreach endpoint $endpoints {
  lassign $endpoint kind name pin_name source_kind source
  set source_net [eco_net $source_kind $source]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      eco_fail "no port $name"
    }
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        lappend swept [[$iterm getInst] getName]
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_port_[incr port_buffers]]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $port_net
    lappend added $buffer
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $source_net
  if {$old_net ne "NULL"} {
    foreach driver [$old_net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend swept [[$driver getInst] getName]
      }
    }
  }
}

# logic that nothing reads any more goes, as far back as it stays unread
set removed 0
while {[llength $swept]} {
  set inst [$block findInst [lindex $swept end]]
  set swept [lrange $swept 0 end-1]
  if {$inst eq "NULL" || [$inst isBlock] || [eco_register $inst] || [$inst isDoNotTouch]
      || [string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach net [lsort -unique $inputs] {
    if {[eco_loads $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend swept [[$iterm getInst] getName]
      }
    }
  }
}
puts "eco: [llength $added] cells added by the patch, $removed cells of the old logic removed"

# places wanted by the new cells: the middle of the nets they connect to, each net at the middle of its other
# pins, found over a few rounds
proc eco_net_middle {net inst wanted} {
  set xs {}
  set ys {}
  foreach other [$net getITerms] {
    set other_inst [$other getInst]
    if {$other_inst eq $inst} {
      continue
    }
    if {[dict exists $wanted [$other_inst getName]]} {
      lassign [dict get $wanted [$other_inst getName]] x y
    } elseif {[$other_inst isPlaced]} {
      lassign [eco_center $other_inst] x y
    } else {
      continue
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

set wanted [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set middle [eco_net_middle $net $inst $wanted]
      if {[llength $middle]} {
        lappend xs [lindex $middle 0]
        lappend ys [lindex $middle 1]
      }
    }
    if {[llength $xs]} {
      dict set wanted [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $wanted [$inst getName]]} {
    eco_fail "[$inst getName] connects to nothing placed"
  }
}

# a new register hangs on the clock net of the nearest register
foreach iterm $clocked {
  set inst [$iterm getInst]
  lassign [dict get $wanted [$inst getName]] x y
  set best {}
  set best_distance inf
  foreach other [$block getInsts] {
    if {$other eq $inst || ![eco_register $other] || ![$other isPlaced]} {
      continue
    }
    lassign [eco_center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance && [[$other findITerm CLK] getNet] ne "NULL"} {
      set best $other
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm CLK] getNet]
}

# spare cells within reach take the new cells: one of the same function as it is, another by a change of master
# where its pins allow it and the new master is no wider, else the new cell is put in the spare's place
proc eco_family {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} base
  regsub {(x\d+(p\d+)?f?|xp\d+)$} $base {} base
  return $base
}

# a spare's inputs sit on its group's tie net, which is dont_touch
proc eco_release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc eco_pin_names {master} {
  lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}

set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    lappend spares $inst
  }
}
set reach [expr {$::env(DCR_ECO_SPARE_REACH) * $dbu}]
set choices {}
foreach inst $added {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![dict exists $wanted [$inst getName]]} {
    continue
  }
  lassign [dict get $wanted [$inst getName]] x y
  foreach spare $spares {
    set spare_master [$spare getMaster]
    set same [expr {[eco_family [$master getName]] eq [eco_family [$spare_master getName]]}]
    if {[eco_register $inst] != [eco_register $spare]} {
      continue
    }
    if {!$same && [$master getWidth] > [$spare_master getWidth]} {
      continue
    }
    lassign [eco_center $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $reach} {
      lappend choices [list [expr {$distance + ($same ? 0 : 2 * $dbu)}] $inst $spare $same]
    }
  }
}
set taken [dict create]
set on_spares {}
set spare_uses 0
foreach choice [lsort -real -index 0 $choices] {
  lassign $choice cost inst spare same
  if {[dict exists $taken $inst] || [dict exists $taken $spare]} {
    continue
  }
  dict set taken $inst 1
  dict set taken $spare 1
  set master [$inst getMaster]
  set spare_name [$spare getName]
  $spare setDoNotTouch 0
  if {$same || [eco_pin_names $master] eq [eco_pin_names [$spare getMaster]]} {
    if {[$master getWidth] <= [[$spare getMaster] getWidth] && [$master getName] ne [[$spare getMaster] getName]} {
      $spare swapMaster $master
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mterm [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$mterm eq "CLK" && [[$spare findITerm CLK] getNet] ne "NULL"} {
        $iterm disconnect
        continue
      }
      $iterm disconnect
      set spare_iterm [$spare findITerm $mterm]
      eco_release $spare_iterm
      $spare_iterm connect $net
    }
    puts "eco: [$inst getName] on spare $spare_name ([[$spare getMaster] getName])"
    set added [lsearch -all -inline -not -exact $added $inst]
    odb::dbInst_destroy $inst
    lappend on_spares $spare
  } else {
    set location [$spare getLocation]
    set orient [$spare getOrient]
    foreach iterm [$spare getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        eco_release $iterm
      }
    }
    odb::dbInst_destroy $spare
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    puts "eco: [$inst getName] ([$master getName]) in the place of spare $spare_name"
    lappend on_spares $inst
  }
  incr spare_uses
}
puts "eco: $spare_uses spare cells used, [llength $spares] were free"

# the other new cells go where they are wanted, and only they are legalized
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach inst $added {
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    continue
  }
  lassign [dict get $wanted [$inst getName]] x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_legalize {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set movable [dict create]
foreach inst $added {
  if {$inst ni $on_spares} {
    dict set movable [$inst getName] 1
  }
}
eco_legalize $movable
global_connect

# every new, resized or moved cell and every cell within half a micron of one loses the wires of its nets, as does
# every net whose pins changed. The neighbours' nets give the router room beside the change.
proc eco_touched {cells connections} {
  set block [ord::get_db_block]
  set halo [expr {[$block getDbUnitsPerMicron] / 2}]
  set areas {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      if {[$box xMin] <= $x2 && $x1 <= [$box xMax] && [$box yMin] <= $y2 && $y1 <= [$box yMax]} {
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
  puts "eco: [llength $areas] cells new, resized or moved, [dict size $touched] nets to route again"
  return $touched
}

# A pin of an untouched net can be left without an access point (DRT-1231), which stops the router part way: that net
# loses its wire too, and the router runs again. A second detailed_route in the session where the first stopped starts
# from what the stopped run left (the frozen top's routed repair stayed at 362 violations in clean rebuild 4, and this
# edit on clean rebuild 5's top at 162), so the step names the pins in 5_3_eco_pins.txt and stops, and the Makefile
# runs the whole step again in a fresh session (eco_step_retry), which makes the same edit and takes those nets' wires
# before its router first runs.
set ::eco_pins_file $::env(RESULTS_DIR)/5_3_eco_pins.txt
set ::eco_pins_earlier {}
if {[file exists $::eco_pins_file]} {
  set file [open $::eco_pins_file]
  set ::eco_pins_earlier [split [string trim [read $file]] \n]
  close $file
}
set ::eco_pins_taken 0

proc eco_detailed_route {report touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  file delete $report
  if {!$::eco_pins_taken} {
    set ::eco_pins_taken 1
    foreach pin $::eco_pins_earlier {
      set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
      puts "eco: [$net getName] routed again for $pin, named by an earlier run of this step"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched [$net getName] $net
    }
  }
  eco_fence_begin
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1} message]
  set log [utl::teeStringEnd]
  eco_fence_end
  if {!$failed} {
    file delete $::eco_pins_file
    return
  }
  set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
  if {![llength $pins]} {
    eco_fail "detailed routing failed: $message"
  }
  foreach pin $pins {
    set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
    if {[dict exists $touched [$net getName]]} {
      eco_fail "$pin has no access point on a net already routed again"
    }
  }
  set file [open $::eco_pins_file w]
  puts $file [join [concat $::eco_pins_earlier $pins] \n]
  close $file
  eco_fail "routing stopped on pins without an access point, named in $::eco_pins_file for the step's next run"
}

# the nets that changed since a snapshot are routed again, the router's other guides are put back, and the routing
# must come out clean with every pin on its wire
proc eco_reroute {name cells connections guides} {
  set touched [eco_touched $cells $connections]
  if {$::full_route} {
    foreach net [eco_signal_nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched [$net getName] $net
    }
    puts "eco: every signal net routed again, [dict size $touched] nets"
    source $::env(DCR_ECO_ROUTE_SETTINGS)
    pin_access
    set congestion {}
    if {[info exists ::env(DCR_ECO_ALLOW_CONGESTION)] && $::env(DCR_ECO_ALLOW_CONGESTION)} {
      set congestion -allow_congestion
    }
    global_route -congestion_iterations 30 -verbose {*}$congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  } else {
    dict for {net_name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
    foreach net [eco_signal_nets] {
      set net_name [$net getName]
      if {![dict exists $touched $net_name] && [dict exists $guides $net_name]
          && [eco_guides $net] ne [dict get $guides $net_name]} {
        eco_restore_guides $net [dict get $guides $net_name]
      }
    }
  }
  if {![dict size $touched]} {
    return {}
  }

  set drc_report $::env(REPORTS_DIR)/5_3_${name}_drc.rpt
  eco_detailed_route $drc_report touched

  # long rerouted nets can break antenna rules again
  for {set round 0} {$round < 3} {incr round} {
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_${name}_antennas.log]
    if {!$antennas} {
      break
    }
    puts "eco: $antennas antenna violations, repaired and routed again"
    repair_antennas
    eco_detailed_route $drc_report touched
  }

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
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_${name}_antennas.log]
  puts "eco: $violations routing violations, $unrouted nets unrouted, [llength $open] open, $antennas antenna violations"
  if {$violations || [llength $open] || $antennas} {
    eco_fail "routing left $violations violations and $antennas antenna violations, open nets [lrange $open 0 9]"
  }
  return [dict keys $touched]
}

# the edit is routed first, since the repair needs its wires to see its delays
eco_check_moved $frozen
set rerouted [eco_reroute eco_edit $frozen $connections $guides]
eco_extract 5_3_eco_edit
eco_report edit

# summary of the edit, and the frozen cells for the repair round; that round, when it runs, writes the final summary
set repair [expr {[worst_slack -max] < min($setup_before, $::env(DCR_ECO_SETUP_MARGIN))
  || [worst_slack -min] < min($hold_before, $::env(DCR_ECO_HOLD_MARGIN))}]
eco_summary $frozen [dict create "spare cells used" $spare_uses "nets rerouted" [llength $rerouted] \
  "setup before (ps)" [format %.1f $setup_before] "hold before (ps)" [format %.1f $hold_before] "repair needed" $repair]
set file [open $::env(RESULTS_DIR)/eco_frozen_cells.tsv w]
dict for {name state} $frozen {
  puts $file "$name\t[join $state \t]"
}
close $file
set file [open $::env(RESULTS_DIR)/eco_rerouted.txt w]
puts $file [join $rerouted \n]
close $file
