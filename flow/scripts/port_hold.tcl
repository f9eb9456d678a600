# inputs get more hold margin than the registers inside: sign-off read hold on scan_en and scan_in endpoints up to
# 28 ps, and on an event input 17 ps, worse than the flow's repair left them, while paths inside a level agreed.
# Each such endpoint with setup to spare (twice the margin) gets a BUFx2 of its own ahead of its pin, for up to
# three rounds.
set margin $::env(DCR_PORT_HOLD_MARGIN)
set ports [get_ports $::env(DCR_PORT_HOLD_PORTS)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set padded 0
for {set round 0} {$round < 3} {incr round} {
  # a slack query frees the paths found, so their endpoints are read first
  set ends [lmap path [find_timing_paths -from $ports -path_delay min -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {get_property $path endpoint}]
  set pins [dict create]
  foreach pin $ends {
    if {[get_property $pin slack_max] > 2 * $margin} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  if {![dict size $pins]} {
    break
  }
  dict for {name pin} $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name port_hold_$padded \
      -net_name port_hold_${padded}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr padded
  }
  estimate_parasitics -placement
}
set left [llength [find_timing_paths -from $ports -path_delay min -slack_max $margin \
  -group_path_count 100000 -endpoint_path_count 1]]
puts "hold: $padded buffers on input endpoints, $left endpoints left below $margin ps"
