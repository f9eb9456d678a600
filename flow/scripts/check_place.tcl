# checks of a placed level, with the committed constraints read afresh
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_SOURCE).odb
puts "read_sdc $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
proc result {name failures detail} {
  puts "CHECK $name [expr {$failures ? "FAIL" : "PASS"}] $detail"
}

# timing at each corner
foreach corner $::env(CORNERS) {
  # a path found by find_timing_paths is freed by the next search
  set slacks {}
  foreach side {max min} {
    set worst none
    foreach path [find_timing_paths -scene $corner -path_delay $side -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks $worst
  }
  puts "TIMING $corner setup_wns [lindex $slacks 0] hold_wns [lindex $slacks 1]"
}
report_tns
report_wns
report_design_area

# cell areas and threshold flavours
set areas [dict create standard 0.0 physical 0.0 macro 0.0]
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict set areas macro [expr {[dict get $areas macro] + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    dict set areas physical [expr {[dict get $areas physical] + $area}]
  } else {
    dict set areas standard [expr {[dict get $areas standard] + $area}]
    set flavour other
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set free [expr {$core_area - [dict get $areas macro]}]
puts [format "AREA core %.1f macros %.1f standard %.1f taps %.1f utilization %.1f%%" $core_area [dict get $areas macro] \
  [dict get $areas standard] [dict get $areas physical] [expr {100.0 * ([dict get $areas standard] + [dict get $areas physical]) / $free}]]
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts "FLAVOURS [join [lmap {name count} $flavours {format "%s %d (%.1f%%)" $name $count [expr {100.0 * $count / $cells}]}] {, }]"
report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set count 0
regexp {There are (\d+) unconstrained endpoints} $text -> count
puts $text
result unconstrained $count "$count endpoints"

# macros: placed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set failures 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps $other"
    }
  }
  lappend macros $name $box
  puts "macro $name [[$inst getMaster] getName] [$inst getOrient] ([microns [$box xMin]], [microns [$box yMin]]) ([microns [$box xMax]], [microns [$box yMax]]) [join $problems {, }]"
  if {[llength $problems]} {
    incr failures
  }
}
result macros $failures "[expr {[llength $macros] / 2}] macros, $failures illegal"

set failed [catch {check_placement -verbose} message]
result placement $failed [expr {$failed ? $message : "legal"}]

# supplies: every supply pin on a net, and each supply net joined to its pins
set failures 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr failures
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    puts "check_power_grid [$net getName]: $message"
    incr failures
  }
  if {[llength [$net getBTerms]] == 0} {
    puts "supply net [$net getName] has no pins"
    incr failures
  }
}
result supply $failures "$failures supply faults"

