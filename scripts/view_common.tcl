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
