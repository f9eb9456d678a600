# M2 and M3 carry the pin access of the cells and keep the stock quarter in reserve; the
# spine's trunks run on M4 to M7, where a tenth is kept
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
