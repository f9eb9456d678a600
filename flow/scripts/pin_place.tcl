# every slice pin on the south edge, over the logic between the SRAM pairs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west {}
set east {}
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    lappend west [$box xMax]
  } else {
    lappend east [$box xMin]
  }
}
set left [expr {[tcl::mathfunc::max {*}$west] / double($dbu) + 1.0}]
set right [expr {[tcl::mathfunc::min {*}$east] / double($dbu) - 1.0}]
puts "slice pins between x = $left and $right um"

set_io_pin_constraint -region bottom:$left-$right -pin_names [get_ports *]
