# clock taps of the slices: a buffered line from the clk pin to each slice's clock pin, padded so that every
# slice's registers are clocked with the top's own, which means the pin must see the top's mean register arrival
# less the slice's own mean register arrival
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::line_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::step_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set spacing [expr {60 * $dbu}]

# the slice registers' mean clock arrival behind the pin, written beside the view
proc slice_insertion {lib} {
  set name [file rootname $lib].insertion
  if {![file readable $name]} {
    error "taps: no insertion file $name beside the view"
  }
  set file [open $name]
  set value [string trim [read $file]]
  close $file
  if {![string is double -strict $value] || $value <= 0} {
    error "taps: unreadable insertion '$value' in $name"
  }
  return $value
}

proc pin_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "taps: no timing pin for [[$iterm getInst] getName]"
  }
  return [get_property $pin arrival_max_rise]
}

proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "taps: no registers on $clock"
  }
  return [expr {$sum / $count}]
}

proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# every load of a net moves to a chain of step buffers placed at x y
proc insert_steps {net count prefix x y} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}}]
  set output $net
  for {set index 0} {$index < $count} {incr index} {
    set output [add_buffer $::step_master ${prefix}_$index $output $x $y]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

set insertion [slice_insertion $::env(DCR_SLICE_SLOW_LIB)]
set root [[$block findBTerm clk] getNet]
set root_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]

# buffered lines, one buffer every 60 um and the last 3 um below the pin
set ends {}
set index 0
foreach {iterm name} $::slice_clock_pins {
  if {[$block findNet $name] ne $root} {
    error "taps: [[$iterm getInst] getName] was clocked by $name, not by the clk pin"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] - 3 * $dbu}]
  set buffers [expr {max(1, int(ceil((abs($x - $root_x) + abs($y - $root_y)) / double($spacing))))}]
  set net $root
  for {set buffer 1} {$buffer <= $buffers} {incr buffer} {
    set net [add_buffer $::line_master slice_tap_${index}_$buffer $net \
      [expr {$root_x + ($x - $root_x) * $buffer / $buffers}] [expr {$root_y + ($y - $root_y) * $buffer / $buffers}]]
  }
  $iterm connect $net
  lappend ends $iterm $net $x $y
  incr index
}

# pad every line to the latest one, then add to all lines or hold back the top's own tree until they agree. A step
# buffer's delay depends on its place in the line, so each line keeps the step it was last measured to give.
proc measure {ends insertion} {
  estimate_parasitics -placement
  set registers [register_mean clk]
  set arrivals [lmap {iterm net x y} $ends {pin_arrival $iterm}]
  puts [format "taps: registers at %.1f ps, slice insertion %.1f ps, slice pins wanted at %.1f ps, at %s ps" \
    $registers $insertion [expr {$registers - $insertion}] [join [lmap value $arrivals {format %.1f $value}] " "]]
  return [list [expr {$registers - $insertion}] $arrivals]
}

# The lines are padded towards the latest line as first measured, never towards a line that a step overshot, and
# the first round counts steps at a delay above any seen, so that the lines do not chase each other upwards.
set steps [lrepeat [expr {[llength $ends] / 4}] 35.0]
set root_step 25.0
set added [lrepeat [expr {[llength $ends] / 4}] 0]
lassign [measure $ends $insertion] target arrivals
set first_latest [tcl::mathfunc::max {*}$arrivals]
for {set round 0} {$round < 6} {incr round} {
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set counts {}
  foreach arrival $arrivals step $steps {
    set goal [expr {$latest - $earliest > 15 ? max($first_latest, $target) : max($latest, $target)}]
    lappend counts [expr {max(0, int(round(($goal - $arrival) / $step)))}]
  }
  if {[tcl::mathfunc::max {*}$counts] > 0} {
    set index 0
    foreach {iterm net x y} $ends count $counts {
      if {$count > 0} {
        insert_steps $net $count slice_step_${round}_$index $x $y
      }
      lset added $index $count
      incr index
    }
    set before $arrivals
    lassign [measure $ends $insertion] target arrivals
    set index 0
    foreach old $before new $arrivals count $added {
      if {$count > 0 && $new > $old} {
        lset steps $index [expr {($new - $old) / $count}]
      }
      incr index
    }
    continue
  }
  set hold_back [expr {int(round(($latest - $target) / $root_step))}]
  if {$hold_back <= 0} {
    break
  }
  set top_loads [lmap iterm [$root getITerms] {expr {[string match slice_tap_* [[$iterm getInst] getName]] ? [continue] : $iterm}}]
  set output $root
  for {set count 0} {$count < $hold_back} {incr count} {
    set output [add_buffer $::step_master clk_hold_${round}_$count $output $root_x [expr {$root_y + 2 * $dbu}]]
  }
  foreach iterm $top_loads {
    $iterm disconnect
    $iterm connect $output
  }
  puts "taps: the top's tree held back by $hold_back buffers"
  set before $target
  lassign [measure $ends $insertion] target arrivals
  if {$target > $before} {
    set root_step [expr {($target - $before) / $hold_back}]
  }
}
set worst [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $target)}}]]
puts [format "taps: slices' registers within %.1f ps of the top's mean arrival" $worst]

# axi_clk is clk divided by two and rises with it, so its registers must be clocked with clk's: its own tree is
# held back at its root until both mean arrivals agree
set axi_root [[$block findBTerm axi_clk] getNet]
set axi_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set axi_step 25.0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set gap [expr {[register_mean clk] - [register_mean axi_clk]}]
  set count [expr {int(round($gap / $axi_step))}]
  puts [format "taps: axi_clk registers %.1f ps ahead of clk's" $gap]
  if {$count <= 0} {
    break
  }
  insert_steps $axi_root $count axi_hold_$round [expr {[$axi_box xMax] + 2 * $dbu}] [$axi_box yMin]
  estimate_parasitics -placement
  set after [expr {[register_mean clk] - [register_mean axi_clk]}]
  if {$after < $gap} {
    set axi_step [expr {($gap - $after) / $count}]
  }
}
