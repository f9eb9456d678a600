# a placed slice with way 1 turned to MY, which the floorplan check must reject
read_db $::env(DCR_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ways $inst
  }
}
set ways [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $ways]
set way [lindex $ways 1]
$way setPlacementStatus PLACED
$way setOrient MY
write_db $::env(DCR_BAD_DB)
