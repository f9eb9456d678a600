source $::env(DCR_SCRIPTS)/scan_stitch_top.tcl
source $::env(DCR_SCRIPTS)/scan_enable_tree.tcl
source $::env(DCR_SCRIPTS)/scan_lines_top.tcl
