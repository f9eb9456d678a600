# the 64-word SRAM model with its memory declared high index first, which the gate replay's zero start does not
# match: make gate-sim-fault runs gate-sim with the result and wants it to stop before any run
s/^\(\s*\)reg \[27:0\] mem \[0:63\];/\1reg [27:0] mem [63:0];/
