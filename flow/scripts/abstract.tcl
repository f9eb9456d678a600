# timing view and abstract of a placed level, for one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# once the tree is built its insertion goes into the arcs, and a routed level is extracted
set built [string match {[456]_*} $::env(ABSTRACT_SOURCE)]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$built} {
  set_propagated_clock [all_clocks]
}
if {[string match {[56]_*} $::env(ABSTRACT_SOURCE)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $view

# the model lists the supplies as signal inputs, which the LEF and the RTL don't have: drop them
set file [open $view]
set text [read $file]
close $file
regsub -all {\n    pin\("V(DD|SS)"\) \{\n[^\}]*\}} $text {} text
set file [open $view w]
puts -nonewline $file $text
close $file
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
