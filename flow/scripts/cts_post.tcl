# SRAM clock pins back on the tree: each joins the leaf net whose buffer stands nearest its pin, on the net it
# left, through buffers only so that the edge keeps its sense
proc clock_leaves {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[clock_leaves $out]
      }
    } else {
      incr flops
    }
  }
  set driver [$net getFirstOutput]
  if {$flops && $driver ne "NULL"} {
    lappend leaves [list $net [$driver getInst]]
  }
  return $leaves
}

set block [ord::get_db_block]
foreach {iterm name} $::sram_clock_pins {
  set leaves [clock_leaves [$block findNet $name]]
  if {![llength $leaves]} {
    error "cts: no leaf of $name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach leaf $leaves {
    lassign [[lindex $leaf 1] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance {*}$leaf]
    }
  }
  lassign $best distance net driver
  $iterm connect $net
  puts [format "cts: %s/%s on %s, %.1f um from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}] [$driver getName]]
}

if {[llength $::slice_clock_pins]} {
  source $::env(DCR_SCRIPTS)/slice_taps.tcl
}

# port budgets follow the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
source $::env(DCR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
