# slices in one row over the spine, the alert queue SRAMs at the west end,
# the sequence SRAMs of the two ingress units in the spine at its centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc place {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts "macro $name at $x $y $orient"
}
proc instances {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# slices, west to east; x on a multiple of the M5 pitch and the site width, so their pins sit on tracks
set slice_master [[ord::get_db] findMaster dcr_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set pitch [snap [expr {$slice_width + $::env(CHANNEL_WIDTH)}] 0.432]
set first [snap [expr {$core_left + $::env(WEST_WIDTH)}] 0.432]
set slice_bottom [expr {$core_bottom + $::env(SPINE_HEIGHT)}]
set slices [instances dcr_slice]
set index 0
foreach name $slices {
  place $name [expr {$first + $index * $pitch}] $slice_bottom R0
  incr index
}

# channels between the slices, above the spine, are kept for routing: a placement blockage
# over each, and the rows cut there, because taps would otherwise be put inside the blockage
set channel_bottom [expr {round($slice_bottom * $dbu)}]
set channels {}
for {set index 1} {$index < [llength $slices]} {incr index} {
  set left [expr {round(($first + ($index - 1) * $pitch + $slice_width) * $dbu)}]
  set right [expr {round(($first + $index * $pitch) * $dbu)}]
  odb::dbBlockage_create $block $left $channel_bottom $right [$core yMax]
  lappend channels [list $left $right]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_bottom} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set start [$box xMin]
  set pieces {}
  foreach channel $channels {
    lassign $channel left right
    lappend pieces [list $start [expr {$left - ($left - $start) % $step}]]
    set start [expr {$right + ($step - ($right - [$box xMin]) % $step) % $step}]
  }
  lappend pieces [list $start [$box xMax]]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece from to
    set sites [expr {($to - $from) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $from $y $orient HORIZONTAL $sites $step
      incr part
    }
  }
}

# alert queue banks, stacked against slice 0 with their pins facing the merge logic to the west
set bank_height 33.6
set bank_width 8.36
set bank_x [snap [expr {$first - 1.08 - $bank_width}] 0.054]
set y [snap [expr {$core_top - $bank_height - 0.024}] 0.048]
foreach name [instances fakeregfile_128x64] {
  place $name $bank_x $y R0
  set y [snap [expr {$y - $bank_height - 2.0}] 0.048]
}

# sequence SRAMs below the channel between slices 1 and 2, pins facing each other
set centre [expr {$first + $pitch + $slice_width + $::env(CHANNEL_WIDTH) / 2.0}]
set ram_width 14.63
set y [snap [expr {$core_bottom + 0.024}] 0.048]
foreach name [instances fakeram7_64x28] orient {MY R0} {
  if {$orient eq "MY"} {
    set x [snap [expr {$centre - 6.0 - $ram_width}] 0.054]
  } else {
    set x [snap [expr {$centre + 6.0}] 0.054]
  }
  place $name $x $y $orient
}
