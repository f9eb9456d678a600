source $::env(DCR_SCRIPTS)/spare_cells.tcl
source $::env(DCR_SCRIPTS)/scan_enable_tree.tcl
