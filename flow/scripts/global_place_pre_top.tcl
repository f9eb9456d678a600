# The mouth of the channel between slices 1 and 2 is where the gateway's events come down from the north edge, the
# drop copy's come up from the south edge, and both ingress units sit with their sequence SRAMs. Global routing
# overflowed there (clean rebuild 1: 793 tracks, all within 50 um of the mouth). A partial placement blockage over the
# spine at the mouth keeps the placer's density there at DCR_MOUTH_DENSITY percent, so that the crossing keeps its
# tracks; it is taken out again after global placement (flow/scripts/global_place_top.tcl), since the detailed
# placer's check counts tap cells under it as misplaced
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcr_slice"} {
    lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
if {[llength $slices] != 4} {
  error "mouth: [llength $slices] slices placed, 4 expected"
}
set slices [lsort -integer -index 0 $slices]
set centre [expr {([lindex $slices 1 1] + [lindex $slices 2 0]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set half $::env(DCR_MOUTH_HALF_WIDTH)
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[lindex $slices 2 2] / double($dbu)}]
create_blockage -region [list [expr {$centre - $half}] $bottom [expr {$centre + $half}] $top] \
  -max_density $::env(DCR_MOUTH_DENSITY)
puts [format "mouth: partial blockage at %.0f%% over x %.2f to %.2f um, y %.2f to %.2f um" \
  $::env(DCR_MOUTH_DENSITY) [expr {$centre - $half}] [expr {$centre + $half}] $bottom $top]
