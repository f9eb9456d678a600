# after global placement: the top's own chains. The scan enable is left to the flow's repair here, since a
# binned tree hangs its branch buffers on one net along the whole strip.
source $::env(DCR_SCRIPTS)/scan_stitch_top.tcl
