# a copy of the top with gw_valid moved east by two of its layer's tracks: DCR_DB and DCR_BAD_DB
read_db $::env(DCR_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm gw_valid]
if {$bterm eq "NULL"} {
  error "pin_order_fault: no gw_valid"
}
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {2 * [$layer getPitchX]}]
set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus $status
write_db $::env(DCR_BAD_DB)
puts "pin_order_fault: gw_valid moved"
