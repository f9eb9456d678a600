# M2 and M3 carry the pin access of the cells and keep the stock quarter in reserve; the
# spine's trunks run on M4 to M7, where a tenth is kept
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
# the repair after global routing keeps margins for what detailed routing adds to setup, hold and slew. Half of
# the slew limit is kept free: on the long spine nets routed slew came out 1.7 times global routing's (231 ps read,
# 396 routed in top route 4)
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 15
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN) 20
