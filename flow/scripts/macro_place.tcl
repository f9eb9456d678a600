# way SRAMs: two mirrored pairs, each facing a shared channel, the logic between the pairs
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ways [$inst getName]
  }
}
set ways [lsort -dictionary $ways]
if {[llength $ways] != 4} {
  utl::error FLW 900 "expected four way SRAMs, found [llength $ways]: $ways"
}

# snap to the site grid; the pins land on M4 tracks when the bottom is a multiple of 0.048
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set width 16.72
set channel $::env(CHANNEL_WIDTH)
set bottom [snap [expr {$core_bottom + 0.024}] 0.048]
set lefts [list \
  $core_left \
  [snap [expr {$core_left + $width + $channel}] 0.054] \
  [snap [expr {$core_right - 2 * $width - $channel}] 0.054] \
  [snap [expr {$core_right - $width}] 0.054]]
set orients {MY R0 MY R0}

foreach name $ways left $lefts orient $orients {
  place_macro -macro_name $name -location [list $left $bottom] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
  puts "way SRAM $name at $left $bottom $orient"
}
