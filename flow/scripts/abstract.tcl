# timing view and abstract of a placed level, for one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set ::block [ord::get_db_block]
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
# extraction alone leaves the timing graph without parasitics: they reach it through a SPEF
if {[string match {[56]_*} $::env(ABSTRACT_SOURCE)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# a view written without the level's parasitics would hide every wire inside it: only drivers without a load may
# lack them, and no clock net once the tree is built
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "abstract: unparsed parasitic annotation report"
}
set section ""
set missing 0
set clock_missing {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section none
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$line ne "" && $section ne ""} {
    set pin [get_pins -quiet $line]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $line]]
    }
    if {[llength $pin] == 1} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[$::block findBTerm $line] ne "NULL"} {
      set net [[$::block findBTerm $line] getNet]
    } else {
      error "abstract: unparsed line in the parasitic annotation report: $line"
    }
    if {$net eq "NULL" || (!$built && [$net getSigType] eq "CLOCK")} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 || $section eq "partial"} {
      incr missing
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_missing [$net getName]
    }
  }
}
puts "abstract: $unannotated drivers without parasitics, $missing of them with a load, [llength $clock_missing] on clock nets"
if {$missing || [llength $clock_missing]} {
  error "abstract: parasitics missing on $missing loaded drivers and clock nets [lrange $clock_missing 0 4]"
}

set corner $::env(CORNERS)

# the registers' mean clock arrival, which the top's clock taps balance against
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
if {!$count} {
  error "abstract: no registers"
}
set file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.insertion w]
puts $file [format %.1f [expr {$sum / $count}]]
close $file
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
