# spare cells for late changes, in the two pair channels beside the way SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ways [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set ways [lsort -integer -index 0 $ways]
if {[llength $ways] != 4} {
  error "spares: expected four way SRAMs, found [llength $ways]"
}

# each group holds its own tie cell; the flop is clocked, so that it stays in the clock tree and is timed
set group {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 AOI22x1 OAI22x1 AO22x1 XOR2x1 BUFx4 DFFHQNx1}
set flavour L
set tie [$db findMaster TIELOx1_ASAP7_75t_$flavour]
set clock [[$block findBTerm clk] getNet]

# dont_touch cells are skipped by later global connections, so their supplies are joined here
proc connect_supplies {inst} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      $iterm connect [[ord::get_db_block] findNet VDD]
    } elseif {$type eq "GROUND"} {
      $iterm connect [[ord::get_db_block] findNet VSS]
    }
  }
}
set groups_per_channel 4
set count 0

foreach {west east} {0 1 2 3} {
  set left [lindex $ways $west 1]
  set right [lindex $ways $east 0]
  set bottom [lindex $ways $west 2]
  set top [lindex $ways $west 3]
  set x [expr {($left + $right) / 2}]
  for {set index 0} {$index < $groups_per_channel} {incr index} {
    set y [expr {$bottom + ($top - $bottom) * (2 * $index + 1) / (2 * $groups_per_channel)}]
    set name "spare_c${west}_g$index"
    set tie_inst [odb::dbInst_create $block $tie ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie_inst findITerm L] connect $tie_net
    $tie_inst setLocation $x $y
    $tie_inst setPlacementStatus PLACED
    connect_supplies $tie_inst
    $tie_inst setDoNotTouch 1
    set member 0
    foreach cell $group {
      set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
      if {$master eq "NULL"} {
        error "spares: no master $cell"
      }
      set inst [odb::dbInst_create $block $master ${name}_$member]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $x [expr {$y + $member * 270 / 4}]
      $inst setPlacementStatus PLACED
      connect_supplies $inst
      if {![string match DFF* $cell]} {
        $inst setDoNotTouch 1
      }
      incr member
      incr count
    }
    $tie_net setDoNotTouch 1
  }
}
puts "spares: $count spare cells in [expr {2 * $groups_per_channel}] groups"
