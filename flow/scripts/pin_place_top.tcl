# gateway events on the north edge over the channel between slices 1 and 2,
# drop-copy events and clk on the south edge below it, host side on the west edge, tod on the east edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcr_slice"} {
    lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set slices [lsort -integer -index 0 $slices]
set channel_left [expr {[lindex $slices 1 1] / double($dbu) + 0.5}]
set channel_right [expr {[lindex $slices 2 0] / double($dbu) - 0.5}]
set centre [expr {($channel_left + $channel_right) / 2.0}]

set_io_pin_constraint -region top:$channel_left-$channel_right -pin_names [get_ports {gw_valid gw_ready gw_data[*]}]
set_io_pin_constraint -region bottom:[expr {$centre - 30}]-[expr {$centre + 30}] -pin_names [get_ports {clk dc_valid dc_ready dc_data[*]}]
set_io_pin_constraint -region left:* -pin_names [get_ports {alert_* s_axi_* axi_clk rst_n axi_rst_n scan_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {tod[*]}]
