source $::env(DCR_SCRIPTS)/eco_procs.tcl
eco_fence_take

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
utl::teeStringBegin
estimate_parasitics -global_routing
set log [utl::teeStringEnd]

# A net whose stored guides miss a pin stops repair_design (RSZ-0074). The frozen slice of rebuild 8 kept the old
# guides of two nets on cells that its own repair round had resized, so the repair leaves such nets alone
set stale [lsort -unique [lmap {match name} \
  [regexp -all -inline {EST-0026\] Missing route to pin \S+ in net (\S+)\.} $log] {set name}]]
if {[llength $stale]} {
  puts "eco: global routes of [llength $stale] nets miss a pin, which the repair leaves alone: $stale"
  set_dont_touch [get_nets $stale]
}
eco_extract 5_3_eco_before
eco_report before
set hold_before [worst_slack -min]

repair_design -slew_margin $::env(DCR_ECO_SLEW_MARGIN) -cap_margin $::env(DCR_ECO_CAP_MARGIN) -verbose
# A frozen cell that cannot grow in place gets its old master back after an eco's repair, which left the slice's
# change 88 ps short once rerouted. The change's second round therefore repairs by threshold voltage, buffers,
# splits and clones alone, and never removes a buffer.
set moves {}
if {[info exists ::env(DCR_ECO_REPAIR_MOVES)] && $::env(DCR_ECO_REPAIR_MOVES) ne ""} {
  set moves [list -sequence $::env(DCR_ECO_REPAIR_MOVES)]
}
repair_timing -setup -setup_margin $::env(DCR_ECO_SETUP_MARGIN) -skip_last_gasp -verbose {*}$moves
repair_timing -hold -hold_margin $::env(DCR_ECO_HOLD_MARGIN) -verbose
if {[llength $stale]} {
  unset_dont_touch [get_nets $stale]
}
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
    eco_restore_guides $net [dict get $::guides [$net getName]]
  }
}

# A pin of an untouched net can be left without an access point (DRT-1231), which stops the router part way: that net
# loses its wire too, and the router runs again. A second detailed_route in the session that the first stopped in
# starts from what the stopped run left: on clean rebuild 4's top it stayed at 362 violations from its fourth iteration
# to its last, each iteration taking no time, where a fresh session on the same database ended clean at its sixth. So
# the step stops here and names the pins in 5_3_eco_pins.txt, and the Makefile runs the whole step again in a fresh
# session (eco_step_retry), which repairs as this one did and takes those nets' wires before its router runs.
set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
set pins_file $::env(RESULTS_DIR)/5_3_eco_pins.txt
file delete $drc_report
set earlier {}
if {[file exists $pins_file]} {
  set file [open $pins_file]
  set earlier [split [string trim [read $file]] \n]
  close $file
}
foreach pin $earlier {
  set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
  puts "eco: [$net getName] routed again for $pin, named by an earlier run of this step"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched [$net getName] $net
}
if {![dict size $touched]} {
  close [open $drc_report w]
} else {
  eco_fence_begin
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1} message]
  set log [utl::teeStringEnd]
  eco_fence_end
  if {$failed} {
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
    if {![llength $pins]} {
      error "eco: detailed routing failed: $message"
    }
    foreach pin $pins {
      set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
      if {[dict exists $touched [$net getName]]} {
        error "eco: $pin has no access point on a net already routed again"
      }
    }
    set file [open $pins_file w]
    puts $file [join [concat $earlier $pins] \n]
    close $file
    error "eco: routing stopped on pins without an access point, named in $pins_file for the step's next run"
  }
}
file delete $pins_file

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
