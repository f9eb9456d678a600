# a slice with way 1 moved 6 um east, which widens the channel of the first pair to about 20 um;
# the physical report must reject it
read_db $::env(DCR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ways $inst
  }
}
set ways [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $ways]
set way [lindex $ways 1]
lassign [$way getLocation] x y
$way setPlacementStatus PLACED
$way setLocation [expr {$x + 6 * $dbu}] $y
puts "[$way getName] moved 6 um east"
write_db $::env(DCR_BAD_DB)
