# after global placement: the top's own chains, then the scan enable tree
source $::env(DCR_SCRIPTS)/scan_stitch_top.tcl
source $::env(DCR_SCRIPTS)/scan_enable_tree.tcl
