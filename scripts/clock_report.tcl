# clock insertion, skew and slew of one corner: sta -no_init -exit scripts/clock_report.tcl
# with the variables of flat_timing.tcl, which loads the design; the mode is func
# The specification's clock section sets no bar for skew, insertion or slew, so they are reported only. A clock
# slew limit in the SDC is held at every clock pin.

# note any slew limit that the SDC puts on a clock
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set on_clock [expr {"-clock_path" in $args}]
  set value ""
  foreach arg $args {
    if {[regexp {_p_Clock\M} $arg]} {
      set on_clock 1
    } elseif {$value eq "" && [string is double -strict $arg]} {
      set value $arg
    }
  }
  if {$on_clock && ($::clock_slew_limit eq "" || $value < $::clock_slew_limit)} {
    set ::clock_slew_limit $value
  }
  sdc_set_max_transition {*}$args
}

set ::env(DCR_MODE) func
set load_only 1
source [file dirname [info script]]/flat_timing.tcl
set note "report only, no bar in the specification's clock section"

proc owner {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [string last / $name]-1]
}

# register clock pins by instance; macros are no port registers
set clock_pins [dict create]
set sinks [all_registers -clock_pins]
foreach pin $sinks {
  if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set clock_pins [owner $pin] $pin
  }
}
if {![dict size $clock_pins]} {
  stop registers "no flip-flop found"
}

# a clock pin straight on a clock port's net means that no tree was built there
set untreed 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if {![llength $net]} {
      stop clock_tree "no net at the clock source [get_full_name $source]"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_register_clock]} {
        incr untreed
      }
    }
  }
}
result clock_tree [expr {$untreed == 0}] "$untreed clock pins on a clock port's net"

# port registers: D from an input port, or Q to an output port
set port_pins [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "D" && [dict exists $clock_pins [owner $pin]]} {
    dict set port_pins [owner $pin] [dict get $clock_pins [owner $pin]]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[dict exists $clock_pins [owner $pin]]} {
    dict set port_pins [owner $pin] [dict get $clock_pins [owner $pin]]
  }
}

# late arrival of the rising edge at each port register, by clock
set arrivals [dict create]
set unclocked {}
dict for {instance pin} $port_pins {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $clocks] || ![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend unclocked $instance
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] [list $arrival $instance]
  }
}
result port_registers [expr {[llength $unclocked] == 0}] \
  [string trim "[dict size $port_pins] port registers, [llength $unclocked] without a clock [lrange $unclocked 0 2]"]

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $arrivals $name]} {
    result "port_insertion $name" 0 "no port register on $name"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $name]]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $sorted {lindex $item 0}]] / [llength $sorted]}]
  result "port_insertion $name" 1 [format "%.1f to %.1f ps, mean %.1f ps over %d registers (%s)" \
    [lindex $first 0] [lindex $last 0] $mean [llength $sorted] $note]
  result "port_skew $name" 1 [format "%.1f ps, from %s to %s (%s)" \
    [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1] $note]
}

# every register of the level, by clock
set arrivals [dict create]
dict for {instance pin} $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] $arrival
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $arrivals $name]} {
    result "register_skew $name" 0 "no register on $name"
    continue
  }
  set values [dict get $arrivals $name]
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  result "register_skew $name" 1 [format "%.1f ps, %.1f to %.1f ps, mean %.1f ps over %d registers (%s)" \
    [expr {$last - $first}] $first $last $mean [llength $values] $note]
}

# each slice's clock input, seen at the cells that its clock port drives
if {$level eq "dcr_top"} {
  set pins {}
  foreach instance $slices {
    set path [string map {[ \\[ ] \\]} [get_full_name $instance]]
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $path/clk]] {
      if {[get_property $pin direction] eq "input"} {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20 && ($worst eq "" || $arrival > $worst)} {
          set worst $arrival
        }
      }
    }
    if {$worst eq ""} {
      result slice_clock 0 "no clock arrival inside [get_full_name $instance]/clk"
      continue
    }
    lappend pins [list $worst [get_full_name $instance]]
  }
  if {[llength $pins] == [llength $slices] && [llength $pins]} {
    set sorted [lsort -real -index 0 $pins]
    result slice_clock 1 [format "%s, spread %.1f ps (%s)" \
      [join [lmap item $pins {format "%s %.1f ps" [lindex $item 1] [lindex $item 0]}] ", "] \
      [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}] $note]
  }
}

# slew at every clock pin of the tree
set worst ""
set over 0
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    continue
  }
  if {$worst eq "" || $slew > [lindex $worst 0]} {
    set worst [list $slew [get_full_name $pin]]
  }
  if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} {
    incr over
  }
}
if {$worst eq ""} {
  result clock_slew 0 "no slew at [llength $sinks] clock pins"
} elseif {$clock_slew_limit eq ""} {
  result clock_slew 1 [format "worst %.1f ps at %s over %d clock pins (report only, the SDC sets no clock slew limit)" \
    {*}$worst [llength $sinks]]
} else {
  result clock_slew [expr {$over == 0}] [format "worst %.1f ps at %s, %d of %d clock pins over the SDC's %s ps" \
    {*}$worst $over [llength $sinks] $clock_slew_limit]
}

report_clock_skew -digits 1
report_clock_latency -digits 1

puts "clock report $session: [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
  exit 1
}
