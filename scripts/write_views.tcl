# hand-off views of one level: openroad -exit -no_init scripts/write_views.tcl
# with DCR_VIEW_STEP (layout, context, model or sdc), DCR_LEVEL, DCR_DB, DCR_OUT, and DCR_CORNER (context, model),
# DCR_TRANSITIONS (context) or DCR_MODE (sdc)
source [file dirname [info script]]/view_common.tcl

set step $::env(DCR_VIEW_STEP)
set level $::env(DCR_LEVEL)
set out $::env(DCR_OUT)
set project [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc $project/flow/$level/$level.sdc
set spef $out/$level.spef
source $platform/liberty_suppressions.tcl
set derate_mark "arcs carry the timing derates of the level's constraints"

# a level's Liberty at one corner; the top reads the slice's view of that corner
proc level_liberty_files {level corner} {
  if {$level eq "dcr_slice"} {
    return [concat [kit_liberty_files $corner] [macro_liberty_files fakeram_256x128]]
  }
  return [concat [kit_liberty_files $corner] [macro_liberty_files {fakeram7_64x28 fakeregfile_128x64}] \
    [slice_view $corner]]
}

proc slice_view {corner {suffix ""}} {
  set view $::env(DCR_SLICE_LIBS)/dcr_slice_$corner$suffix.lib
  if {![file readable $view] || [file size $view] == 0} {
    error "views: no slice view $view"
  }
  return $view
}

# A session of one corner (DCR_CORNER) on the level's database, parasitics and constraints; returns the corner. The
# top's models read the slice's late view for max and its early view for min analysis.
proc open_corner {level spef sdc {early 0}} {
  set corner $::env(DCR_CORNER)
  define_corners $corner
  set ::early_view ""
  foreach file [level_liberty_files $level $corner] {
    set early_file [file rootname $file]_early.lib
    if {$early && $level eq "dcr_top" && $file eq [slice_view $corner] && [file readable $early_file]} {
      read_liberty -corner $corner -max $file
      read_liberty -corner $corner -min $early_file
      set ::early_view $early_file
    } else {
      read_liberty -corner $corner $file
    }
  }
  read_db $::env(DCR_DB)
  read_spef $spef
  check_parasitics
  read_view_constraints $sdc
  return $corner
}

# a model's lines under its library name, marked as carrying the derates
proc write_model {view lines library} {
  set text [join $lines \n]
  if {![regsub {library\s*\("?[^)"]*"?\)} $text "library ($library)" text]} {
    error "views: no library line in $view"
  }
  if {![regsub {\n  comment\s*: "[^"]*";} $text "\n  comment : \"$::derate_mark\";" text]} {
    error "views: no comment line in $view"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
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
    set corner [open_corner $level $spef $sdc [expr {$level eq "dcr_top"}]]

    # the slice's inputs at the transitions that the top gives them
    if {$level eq "dcr_slice"} {
      set file [open $out/${level}_$corner.transitions]
      set lines [split [string trim [read $file]] \n]
      close $file
      foreach line $lines {
        lassign [split $line \t] name rise fall
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
          error "views: no port $name for its transition"
        }
        set_input_transition -rise $rise $port
        set_input_transition -fall $fall $port
      }
      puts "views: input transitions of the top on [llength $lines] ports"
    }

    # The slice's views carry its own derates, so the top's must not derate their arcs once more
    set models {}
    if {$level eq "dcr_top"} {
      set file [slice_view $corner]
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {![string match "*comment : \"$derate_mark\";*" $text]} {
        error "views: $file lacks the slice's derates"
      }
      if {$::early_view eq ""} {
        error "views: no early slice view beside $file"
      }
      dict set models dcr_slice [lindex [model_tables [split $text \n]] 0]
      set_timing_derate -early 1.0 -cell_delay [get_lib_cells */dcr_slice]
      set_timing_derate -late 1.0 -cell_delay [get_lib_cells */dcr_slice]
    }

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

    # write_timing_model leaves the derates out. Each arc is moved by what they add to its port's worst path in
    # this session, which must give the model's own figure once they are taken away. A clock-to-output table also
    # lacks the wire from the port's driver to the pin and adds its index to the port's load in this session, so it
    # is moved to the derated figure at that load.
    set lines [split $text \n]
    set tables [lindex [model_tables $lines] 0]
    set derated [arc_figures $models]
    unset_timing_derate
    set plain [arc_figures $models]
    set shifts {}
    set parts {}
    dict for {key table} $tables {
      if {![dict exists $derated $key] || ![dict exists $plain $key]} {
        error "views: no path in this session for the arc $key"
      }
      lassign [dict get $derated $key] value load
      if {$load eq ""} {
        set load 0.0
      }
      set model [table_at {*}$table $load]
      set underated [lindex [dict get $plain $key] 0]
      set type [lindex $key 1]
      set message "views: $key is [format %.2f $model] ps in the model and [format %.2f $underated] ps in this session"
      if {$type in {setup_rising hold_rising} && abs($underated - $model) > 0.5} {
        error $message
      }
      # write_timing_model picks the latest or earliest register with a slice's clock tree path, but gives its
      # latency without that path, so the registers' own figure is taken
      if {[string match *_clock_tree_path $type] && abs($underated - $model) > 0.5} {
        puts $message
      }
      dict set shifts $key [expr {$value - $model}]
      dict lappend parts "$type derates" [expr {$value - $underated}]
      if {$type eq "rising_edge"} {
        dict lappend parts "$type table" [expr {$underated - $model}]
      }
      puts [format "views: %s %s %s %s moved by %+.2f ps (derates %+.2f)" {*}$key [expr {$value - $model}] \
        [expr {$value - $underated}]]
    }
    foreach {name values} $parts {
      puts [format "views: %s %d arcs, %+.1f to %+.1f ps" $name [llength $values] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values]]
    }
    write_model $view [lindex [model_tables $lines $shifts] 1] ${level}_$corner
    puts "views: $view written, $supplies supply pins taken out, [dict size $shifts] arcs moved"

    # The model has one clock-to-output table, which the late figure fills. A copy for hold analysis (read_liberty
    # -min) takes each output's earliest derated figure at the same load and keeps every other arc.
    set early_shifts $shifts
    dict for {key table} $tables {
      if {[lindex $key 1] ne "rising_edge"} {
        continue
      }
      set early_key [lreplace $key 1 1 rising_edge_early]
      if {![dict exists $derated $early_key]} {
        error "views: no early path in this session for the arc $key"
      }
      lassign [dict get $derated $early_key] value load
      set model [table_at {*}$table $load]
      dict set early_shifts $key [expr {$value - $model}]
      puts [format "views: %s %s %s %s early moved by %+.2f ps" {*}$key [expr {$value - $model}]]
    }
    set early_model $out/${level}_${corner}_early.lib
    write_model $early_model [lindex [model_tables $lines $early_shifts] 1] ${level}_${corner}_early
    puts "views: $early_model written for hold analysis"
  }

  context {
    # the mean over the slices of the transition at each of their inputs; the clock keeps its ideal edge
    set corner [open_corner $level $spef $sdc]
    set slices [get_cells -quiet -filter "ref_name == dcr_slice" *]
    if {![llength $slices]} {
      error "views: no dcr_slice in $level"
    }
    set transitions {}
    foreach pin [get_pins -of_objects $slices -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        continue
      }
      set values {}
      foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {![string is double -strict $value] || $value > 1e6} {
          error "views: no transition at [get_full_name $pin]"
        }
        lappend values $value
      }
      dict lappend transitions [get_property $pin lib_pin_name] $values
    }
    set file [open $::env(DCR_TRANSITIONS) w]
    dict for {port values} $transitions {
      set line [list $port]
      foreach index {0 1} {
        set sum [::tcl::mathop::+ {*}[lmap pair $values {lindex $pair $index}]]
        lappend line [format %.2f [expr {$sum / [llength $values]}]]
      }
      puts $file [join $line \t]
    }
    close $file
    puts "views: transitions at [dict size $transitions] inputs of [llength $slices] slices in $::env(DCR_TRANSITIONS)"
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
