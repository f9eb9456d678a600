# SRAM clock pins back on the tree: each gets a leaf buffer of its own beside its pin, fed from the net that feeds
# the nearest leaf buffer, so that it is clocked with the registers around it. Only buffers are followed, so that
# the edge keeps its sense.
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
    lappend leaves [$driver getInst]
  }
  return $leaves
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set regions [info exists ::clock_regions]

# a net that feeds leaf buffers from far away, such as one whose leaves sit in a pair channel beyond an SRAM while
# the tree placed its driver on the other side, is routed long on lower metal and clocks those leaves late: it
# gets a buffer at the centre of its leaves, so that only one load hangs on the long wire
# The leaf drivers are taken in the order of their names. Sorted as Tcl's handles, whose text holds the object's
# address, their order changed from run to run: clean rebuilds 3 and 4 made the same 33 relays from the same placed
# database, but in another order and so under other names, and the top's database differed from its clock tree on.
set count 0
set drivers {}
if {!$regions} {
  set by_name [dict create]
  foreach driver [clock_leaves [[$block findBTerm clk] getNet]] {
    dict set by_name [$driver getName] $driver
  }
  set drivers [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}
foreach driver $drivers {
  set feed [[$driver findITerm A] getNet]
  set parent [$feed getFirstOutput]
  if {$parent eq "NULL"} {
    continue
  }
  set parent [$parent getInst]
  set leaves [lmap iterm [$feed getITerms] {expr {[$iterm getInst] ne $parent && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}}]
  if {[llength $leaves] < 2} {
    continue
  }
  set x 0
  set y 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    incr x $lx
    incr y $ly
  }
  set x [expr {$x / [llength $leaves]}]
  set y [expr {$y / [llength $leaves]}]
  lassign [$parent getLocation] px py
  if {abs($px - $x) + abs($py - $y) < 20 * $dbu} {
    continue
  }
  set buffer [odb::dbInst_create $block $leaf_master clock_relay_$count]
  set net [odb::dbNet_create $block clock_relay_${count}_clk]
  $net setSigType CLOCK
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %d leaves of %s relayed from %.1f um away" [llength $leaves] [$feed getName] \
    [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]]
  incr count
}

set count 0
foreach {iterm name} $::sram_clock_pins {
  set leaves [clock_leaves [$block findNet $name]]
  if {![llength $leaves]} {
    error "cts: no leaf of $name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [[$iterm getInst] getBBox]
  set side [expr {abs($x - [$macro xMin]) < abs($x - [$macro xMax]) ? -1 : 1}]
  set best {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$regions} {
      # in a region, the feed whose own driver is nearest, so that the SRAM's buffer sits at the leaves' level
      # at the end of a short wire
      set driver [[[$leaf findITerm A] getNet] getFirstOutput]
      if {[string match sram_clock_* [$leaf getName]] || $driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] bx by
      if {[clock_region $bx] ne [clock_region [expr {$x + $side * 3 * $dbu}]]} {
        continue
      }
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
    }
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {![llength $best]} {
    error "cts: no leaf in the region of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign $best distance leaf
  set feed [[$leaf findITerm A] getNet]

  # beside the pin, outside the SRAM, on the side its pins face
  set buffer [odb::dbInst_create $block $leaf_master sram_clock_$count]
  set net [odb::dbNet_create $block sram_clock_${count}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x + $side * 3 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on its own buffer, fed from %s beside %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$feed getName] [$leaf getName] [expr {$distance / double($dbu)}]]
  incr count
}

# a register that the tree hung on a leaf far away, as happens along the spine's crowded top row, is clocked late
# behind the long wire and the buffers that the wire repair put on it: it moves to the nearest leaf net, and buffers
# left without a load go
proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaves {}
set nets {}
if {!$regions} {
  set nets [$block getNets]
}
foreach net $nets {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![regexp {^BUF} [$master getName]] && ![$master isBlock]} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y [clock_root $net]]
      break
    }
  }
}
set moved 0
foreach leaf $leaves {
  lassign $leaf net x y root
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [regexp {^BUF} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    if {abs($sx - $x) + abs($sy - $y) < 40 * $dbu} {
      continue
    }
    set best {}
    foreach other $leaves {
      lassign $other other_net ox oy other_root
      if {$other_root ne $root} {
        continue
      }
      set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $other_net]
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    puts [format "cts: %s moved to %s, %.1f um away, from a leaf %.1f um away" [$inst getName] \
      [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}] [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]]
    incr moved
  }
}
set removed 1
while {$removed} {
  set removed 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    puts "cts: [$inst getName] drives nothing and goes"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

if {$regions} {
  source $::env(DCR_SCRIPTS)/cts_balance.tcl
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
source $::env(DCR_SCRIPTS)/port_hold.tcl
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
