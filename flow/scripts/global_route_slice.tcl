# M4 to M6 carry no cell pins, so they keep less in reserve than the stock quarter. The east pair's data crosses
# way 2 on M6, where the quarter overflowed (slice route 8)
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15

# the repair after global routing keeps margins for what detailed routing adds to setup, hold and slew
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 15
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
