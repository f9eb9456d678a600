# hand-off views of one level: openroad -exit -no_init scripts/write_views.tcl
# with DCR_VIEW_STEP (layout, model or sdc), DCR_LEVEL, DCR_DB, DCR_OUT, and DCR_CORNER (model) or DCR_MODE (sdc)
source [file dirname [info script]]/view_common.tcl

set step $::env(DCR_VIEW_STEP)
set level $::env(DCR_LEVEL)
set out $::env(DCR_OUT)
set project [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc $project/flow/$level/$level.sdc
set spef $out/$level.spef
source $platform/liberty_suppressions.tcl

# a level's Liberty at one corner; the top reads the slice's view of that corner
proc level_liberty_files {level corner} {
  if {$level eq "dcr_slice"} {
    return [concat [kit_liberty_files $corner] [macro_liberty_files fakeram_256x128]]
  }
  set view $::env(DCR_SLICE_LIBS)/dcr_slice_$corner.lib
  if {![file readable $view] || [file size $view] == 0} {
    error "views: no slice view $view"
  }
  return [concat [kit_liberty_files $corner] [macro_liberty_files {fakeram7_64x28 fakeregfile_128x64}] $view]
}

switch $step {
  layout {
    read_db $::env(DCR_DB)

    # netlist without physical-only cells
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out/$level.v

    # parasitics from the platform's one rule set, which serves every corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef

    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    foreach file [list $out/$level.v $spef $out/$level.lef] {
      if {![file exists $file] || [file size $file] == 0} {
        error "views: $file not written"
      }
    }
  }

  model {
    set corner $::env(DCR_CORNER)
    define_corners $corner
    foreach file [level_liberty_files $level $corner] {
      read_liberty -corner $corner $file
    }
    read_db $::env(DCR_DB)
    read_spef $spef
    check_parasitics
    read_view_constraints $sdc

    # mean arrival of clk at the registers, as the slice's views have always given it to the top's taps
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
      }
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
    if {!$count} {
      error "views: no registers on clk"
    }
    set file [open $out/${level}_$corner.insertion w]
    puts $file [format %.1f [expr {$sum / $count}]]
    close $file

    set view $out/${level}_$corner.lib
    write_timing_model -scene $corner -library_name ${level}_$corner $view

    # the model lists the supplies as signal inputs, which the LEF and the RTL don't have
    set file [open $view]
    set text [read $file]
    close $file
    set supplies [regsub -all {\n    pin\("V(DD|SS)"\) \{\n[^\}]*\}} $text {} text]
    if {![string match "*cell (\"$level\")*" $text]} {
      error "views: no cell $level in $view"
    }
    set file [open $view w]
    puts -nonewline $file $text
    close $file
    puts "views: $view written, $supplies supply pins taken out"
  }

  sdc {
    # both corners that sign-off times, so that each port budget counts from the register nearest the mean at both
    set mode $::env(DCR_MODE)
    define_corners slow fast
    foreach corner {slow fast} {
      foreach file [level_liberty_files $level $corner] {
        read_liberty -corner $corner $file
      }
    }
    read_db $::env(DCR_DB)
    read_spef $spef
    check_parasitics
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/${level}_$mode.sdc
  }

  default {
    error "views: unknown step $step"
  }
}
