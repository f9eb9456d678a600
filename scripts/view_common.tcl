# the kit's three flavours at one corner
proc kit_liberty_files {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  if {![dict exists {slow SS typical TT fast FF} $corner]} {
    error "views: unknown corner $corner"
  }
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach flavour {L R SL} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] name release
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${name}_${flavour}VT_${process}_nldm_$release.lib*]
      if {[llength $found] != 1} {
        error "views: kit Liberty $name ${flavour}VT $process: [llength $found] files"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# the SRAMs' views, which serve every corner
proc macro_liberty_files {names} {
  set files {}
  foreach name $names {
    set file $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$name.lib
    if {![file readable $file]} {
      error "views: no Liberty $file"
    }
    lappend files $file
  }
  return $files
}

# every driver with a load must have its parasitics: a view or a comparison without them would hide every wire
proc check_parasitics {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set missing {}
  set unloaded 0
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section none
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {$line eq ""} {
      continue
    } elseif {$section eq ""} {
      error "views: unparsed line in the parasitic annotation report: $line"
    } elseif {$section eq "partial" || [driver_loaded $line]} {
      lappend missing $line
    } else {
      incr unloaded
    }
  }
  if {$section ne "partial"} {
    error "views: unparsed parasitic annotation report"
  }
  puts "views: $unloaded drivers without a load, [llength $missing] loaded drivers without parasitics"
  if {[llength $missing]} {
    error "views: parasitics missing on [llength $missing] loaded drivers, such as [lrange $missing 0 4]"
  }
}

proc driver_loaded {name} {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
    return [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]]}]
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  return [expr {([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])}]
}

# A timing view is written from the shift constraints, which hold no port by case analysis and cut no path from a
# port, so every port keeps its arcs; no arc depends on the periods. The SDC's driving cell is skipped while it is
# read, since write_timing_model would count the clock port's driver into every arc. The slice's SDC leaves it out
# itself under DCR_VIEW, the top's has no such switch.
proc read_view_constraints {sdc} {
  set ::env(SIGNOFF_MODE) shift
  set ::env(DCR_VIEW) 1
  set ::clock_tree_built 1
  set ::views_skipped_drivers 0
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {
    incr ::views_skipped_drivers
  }
  set status [catch {read_sdc $sdc} message options]
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
  if {$status} {
    return -options $options $message
  }
  set_propagated_clock [all_clocks]
  puts "views: constraints of shift mode from $sdc, $::views_skipped_drivers set_driving_cell skipped"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Figures of one port as write_timing_model defines them, from the session's own paths with their derates: for an
# input, setup and hold against each capturing clock (data delay less the clock's latency plus the check, or the
# reverse for hold); for an output, the latest and earliest clock to output at the port's load. Each record is
# {check clock edge value where}, where names the endpoint or gives the load.
proc port_figures {port} {
  set records {}
  if {[get_property $port direction] eq "input"} {
    foreach {check side} {setup max hold min} {
      foreach edge {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
          if {!([$end is_check] || [$end is_path_delay]) || [$end target_clk] eq "NULL"} {
            continue
          }
          set clock [get_name [$end target_clk]]
          set points [get_property $end points]
          set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set latency [ps [$end target_clk_delay]]
          set margin [ps [$end margin]]
          if {$check eq "setup"} {
            set value [expr {$data - $latency + $margin}]
          } else {
            set value [expr {$latency - $data + $margin}]
          }
          if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $value [get_full_name [get_property $end endpoint]]]
          }
        }
        dict for {clock found} $worst {
          lappend records [list $check $clock $edge {*}$found]
        }
      }
    }
  } else {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            # the path starts at the launching clock pin, whose arrival for the edge at time zero is its latency
            set points [get_property $end points]
            set start [get_property [lindex $points 0] pin]
            set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            set latency [get_property $start arrival_${side}_rise]
            lappend records [list output_$side [get_name $clock] $edge [expr {$data + $latency}] $load]
          }
        }
      }
    }
  }
  return $records
}

# every arc of the written model as in port_figures, keyed {pin type related edge} like model_tables, with the
# clock tree paths (earliest and latest register clock pin of each clock) besides, and each output's earliest clock
# to output keyed rising_edge_early. models gives the tables of the cells that are timing models themselves, whose
# own clock tree paths are added at their clock pins.
proc arc_figures {{models {}}} {
  set types {setup setup_rising hold hold_rising output_max rising_edge output_min rising_edge_early}
  set figures {}
  set sources {}
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    dict set sources [get_name $clock] $port
    foreach edge {rise fall} {
      set time [ps [[sta::find_clock [get_name $clock]] time $edge]]
      foreach {type side pick} {min_clock_tree_path min min max_clock_tree_path max max} {
        set times {}
        foreach pin [all_registers -clock $clock -clock_pins] {
          set arrival [get_property $pin arrival_${side}_$edge]
          if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            continue
          }
          set cell [get_property [get_cells -of_objects $pin] ref_name]
          if {[dict exists $models $cell]} {
            set inside [list [get_property $pin lib_pin_name] $type {} $edge]
            if {![dict exists $models $cell $inside]} {
              error "views: no $type at [get_full_name $pin] in the model of $cell"
            }
            set arrival [expr {$arrival + [lindex [dict get $models $cell $inside] 1 0]}]
          }
          lappend times [expr {$arrival - $time}]
        }
        if {[llength $times]} {
          dict set figures [list $port $type {} $edge] [list [tcl::mathfunc::$pick {*}$times] {}]
        }
      }
    }
  }
  foreach port [get_ports *] {
    foreach record [port_figures $port] {
      lassign $record check clock edge value where
      if {![dict exists $types $check]} {
        continue
      }
      dict set figures [list [get_full_name $port] [dict get $types $check] [dict get $sources $clock] $edge] \
        [list $value $where]
    }
  }
  return $figures
}

# {tables lines}: the setup, hold, clock-to-output and clock tree tables of a written model, keyed {pin type related
# edge} with {index values}, and its lines with each such table moved by the shift of its arc, if shifts are given.
# Transitions stay.
proc model_tables {lines {shifts {}}} {
  set tables {}
  set out {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\([^)]*\) \{} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> found]} {
      set index [lmap value [split $found ,] {string trim $value}]
    } elseif {[regexp {^\s*values\(} $line] && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
      if {![regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head found tail]} {
        error "views: unparsed table line $line"
      }
      set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
      set key [list $pin $type $related $edge]
      if {[dict exists $tables $key]} {
        error "views: two $edge tables of $type at $pin"
      }
      set values [lmap value [split $found ,] {string trim $value}]
      dict set tables $key [list $index $values]
      if {[llength $shifts]} {
        if {![dict exists $shifts $key]} {
          error "views: no shift for $key"
        }
        set shift [dict get $shifts $key]
        set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
      }
    }
    lappend out $line
  }
  return [list $tables $out]
}

# a table at one load, linear between its points and beyond its ends
proc table_at {index values load} {
  if {![llength $index]} {
    if {[llength $values] != 1} {
      error "views: table of [llength $values] values without index"
    }
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "views: table of [llength $index] loads and [llength $values] values"
  }
  set step 0
  while {$step < [llength $index] - 2 && $load > [lindex $index [expr {$step + 1}]]} {
    incr step
  }
  lassign [lrange $index $step [expr {$step + 1}]] low high
  lassign [lrange $values $step [expr {$step + 1}]] first second
  return [expr {$first + ($load - $low) * ($second - $first) / ($high - $low)}]
}
