# flat timing of one mode and corner: sta -no_init -exit scripts/flat_timing.tcl
# with DCR_LEVEL, DCR_MODE, DCR_CORNER, DCR_TOP_NETLIST, DCR_TOP_SPEF, DCR_SLICE_NETLIST, DCR_SLICE_SPEF and, for the
# top with its clock tree, DCR_TOP_SDC_DIR
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name $::mode $::corner: $detail"
  } else {
    incr ::failures
    puts "FAIL $name $::mode $::corner: $detail"
  }
}

proc stop {name detail} {
  puts "FAIL $name: $detail"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop settings "$name is not set"
  }
  return $default
}

proc input {name} {
  set file [setting $name]
  if {![file readable $file] || [file size $file] == 0} {
    stop inputs "$name: no file $file"
  }
  return $file
}

set level [setting DCR_LEVEL dcr_top]
set mode [setting DCR_MODE func]
set corner [setting DCR_CORNER slow]
set project [file normalize [file dirname [info script]]/..]
set platform [setting FLOW_HOME]/platforms/asap7
set session "$level $mode $corner"
if {$level ni {dcr_top dcr_slice}} {
  stop settings "unknown level $level"
}
if {$mode ni {func shift}} {
  stop settings "unknown mode $mode"
}

# kit and macros at one corner
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default { stop settings "unknown corner $corner" }
}
suppress_msg 1212
# the platform's releases of each group
foreach flavour {L R SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
    lassign [split $group _] name release
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${name}_${flavour}VT_${process}_nldm_$release.lib*]
    if {[llength $files] != 1} {
      stop inputs "kit Liberty $name ${flavour}VT $process: [llength $files] files"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists
set slice_netlist [input DCR_SLICE_NETLIST]
set slice_spef [input DCR_SLICE_SPEF]
read_verilog $slice_netlist
if {$level eq "dcr_top"} {
  set top_netlist [input DCR_TOP_NETLIST]
  set top_spef [input DCR_TOP_SPEF]
  read_verilog $top_netlist
}
if {![link_design $level]} {
  stop link "$level did not link"
}

# the slice's parasitics go in once for each instance
proc read_parasitics {} {
  if {$::level eq "dcr_top"} {
    read_spef $::top_spef
    foreach instance $::slices {
      read_spef -path [get_full_name $instance] $::slice_spef
    }
  } else {
    read_spef $::slice_spef
  }
}
set slices {}
if {$level eq "dcr_top"} {
  set slices [get_cells -quiet -filter "ref_name == dcr_slice" *]
  result slices [expr {[llength $slices] == 4}] "[llength $slices] dcr_slice instances linked from $slice_netlist"
}
# Every port budget counts from the mean clock arrival at the level's own registers (Integration notes, Clocks and
# Port budgets), which the constraints take as the register nearest that mean. Flat, the top's constraints would take
# that mean over the slices' registers and the SRAMs' clock pins too, which neither the top's sign-off (the slices as
# their views, macros left out) nor its hand-off views count, and so would time other budgets than the chip is given.
# The flat top with its clock tree therefore reads the hand-off constraints of the mode (DCR_TOP_SDC_DIR/dcr_top_MODE.sdc,
# written by make views from the same constraints on the top's database), which name the reference register of every
# budget; those registers must be the top's own. They need no timing to be read, so they go in before the parasitics,
# which are then read once: read again after them, every wire's capacitance would count twice.
set ideal [expr {[setting DCR_CLOCKS propagated] eq "ideal"}]
set handoff ""
if {!$ideal && $level eq "dcr_top"} {
  set handoff [file join [setting DCR_TOP_SDC_DIR] dcr_top_$mode.sdc]
  if {![file readable $handoff] || [file size $handoff] == 0} {
    stop inputs "no hand-off constraints $handoff (make views)"
  }
  read_sdc $handoff
  set_propagated_clock [all_clocks]
}
read_parasitics

# every net with a load must be annotated; a driver without a load, such as an unused input or a dummy load
# of the clock tree, has no parasitics
proc loaded {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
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
  return [expr {[llength $net] && ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set missing {}
set unloaded {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section none
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq ""} {
    stop annotation "unparsed line: $line"
  } elseif {$section eq "partial" || [loaded [string trim $line]]} {
    lappend missing [string trim $line]
  } else {
    lappend unloaded [string trim $line]
  }
}
if {$section ne "partial"} {
  stop annotation "unparsed report: $annotation"
}
result annotation [expr {[llength $missing] == 0}] \
  [string trim "[llength $unloaded] drivers without a load, [llength $missing] loaded drivers without full parasitics [lrange $missing 0 4]"]

# the level's own constraints elsewhere (the slice, or a development run with ideal clocks), clocks propagated through
# the built tree; their budgets count from the register nearest the mean arrival, which needs the parasitics read
if {$handoff eq ""} {
  set ::env(SIGNOFF_MODE) $mode
  if {$ideal} {
    puts "note: development run with ideal clocks"
  } else {
    set ::clock_tree_built 1
  }
  source $project/flow/$level/$level.sdc
  if {!$ideal} {
    set_propagated_clock [all_clocks]
  }
  # port loads set by the SDC reach the reduced parasitics only when the SPEF is read again
  read_parasitics
}

# the top's own register clock pins: kit cells outside the slices
proc own_register {pin} {
  set name [get_full_name $pin]
  foreach instance $::slices {
    if {[string first "[get_full_name $instance]/" $name] == 0} {
      return 0
    }
  }
  set cell [get_cells -quiet -of_objects $pin]
  return [expr {[llength $cell] == 1 && [string match *_ASAP7_75t_* [get_property $cell ref_name]]}]
}

# every port budget of the hand-off constraints has a reference register of the top's own; each clock's reference
# is reported against the mean late arrival at the top's own registers on that clock in this session
proc check_budgets {handoff} {
  set channel [open $handoff]
  set sdc [regsub -all {\\\n\s*} [read $channel] " "]
  close $channel
  set budgets 0
  set unreferenced {}
  set references [dict create]
  foreach line [split $sdc \n] {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    incr budgets
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock reference]} {
      lappend unreferenced [lindex $line end]
      continue
    }
    dict set references $reference $clock
  }
  set foreign {}
  set notes {}
  dict for {reference clock} $references {
    set pin [get_pins -quiet $reference]
    if {[llength $pin] != 1 || ![get_property $pin is_register_clock] || ![own_register $pin]} {
      lappend foreign $reference
      continue
    }
    set sum 0.0
    set count 0
    foreach register [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[own_register $register]} {
        set sum [expr {$sum + [get_property $register arrival_max_rise]}]
        incr count
      }
    }
    lappend notes [format "%s from %s, %.1f ps against a mean of %.1f ps over %d own registers" $clock $reference \
      [get_property $pin arrival_max_rise] [expr {$count ? $sum / $count : 0.0}] $count]
  }
  set detail "$budgets port budgets of $handoff, [llength $unreferenced] without a reference register"
  if {[llength $unreferenced]} {
    append detail " ([lrange $unreferenced 0 2])"
  }
  append detail ", [llength $foreign] referenced outside the top's own registers"
  if {[llength $foreign]} {
    append detail " ([lrange $foreign 0 2])"
  }
  if {[llength $notes]} {
    append detail "; [join $notes {; }]"
  }
  result budgets [expr {$budgets > 0 && ![llength $unreferenced] && ![llength $foreign] && [dict size $references]}] $detail
}

if {[info exists ::load_only]} {
  return
}
if {$handoff ne ""} {
  check_budgets $handoff
}

# slack; a path found by find_timing_paths is freed by the next search, so its figures are read first
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
  if {![llength $ends] || $wns eq "" || $wns > 1e29} {
    result $check 0 "no constrained path"
    continue
  }
  set ends [lrange [lsort -real -index 0 $ends] 0 9]
  foreach end $ends {
    puts [format "  %s %s %s: %8.1f ps at %s" $check $mode $corner {*}$end]
  }
  result $check [expr {$wns >= 0.0}] \
    [format "WNS %.1f ps, TNS %.1f ps, worst endpoint %s" $wns $tns [lindex $ends 0 1]]
}

# paths between clk and axi_clk: their slack is the phase error that the chip may give the two pins. axi_clk
# leading clk moves an axi_clk launch earlier and an axi_clk capture earlier, so it spends the hold slack into clk
# and the setup slack out of it; lagging spends the other two
if {$mode eq "func" && [llength [get_clocks -quiet axi_clk]]} {
  set cross [dict create]
  foreach {from to} {axi_clk clk clk axi_clk} {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        result crossing 0 "no $check path from $from to $to"
        continue
      }
      set path [lindex $paths 0]
      dict set cross $from,$to,$check [get_property $path slack]
      puts [format "  crossing %s to %s %s: %8.1f ps at %s" $from $to $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {[dict size $cross] == 4} {
    set lead [expr {min([dict get $cross axi_clk,clk,hold], [dict get $cross clk,axi_clk,setup])}]
    set lag [expr {min([dict get $cross axi_clk,clk,setup], [dict get $cross clk,axi_clk,hold])}]
    result crossing [expr {$lead >= 0.0 && $lag >= 0.0}] \
      [format "axi_clk may lead clk at the pins by %.1f ps and lag it by %.1f ps" $lead $lag]
  }
}

# worst paths in full
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

puts "flat timing $session: [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
  exit 1
}
