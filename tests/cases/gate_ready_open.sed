# gw_ready left without its output buffer
s/\.Y\(gw_ready\)/.Y(gw_ready_open)/
