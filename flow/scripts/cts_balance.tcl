# the centre's tree is a level deeper than the channels', so each channel's branch is delayed by buffers until its
# mean register arrival at the slow corner is within half a buffer of the centre's
proc region_arrivals {} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "cts: no clock arrival at [get_full_name $pin]"
    }
    dict lappend arrivals [clock_region [lindex [$inst getLocation] 0]] $arrival
  }
  set means [dict create]
  dict for {region values} $arrivals {
    dict set means $region [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $means
}

proc report_regions {means} {
  dict for {region figures} $means {
    puts [format "cts: %s region arrival mean %.1f ps, %.1f to %.1f ps" $region {*}$figures]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [region_arrivals]
report_regions $means
set target [tcl::mathfunc::max {*}[lmap {region figures} $means {lindex $figures 0}]]
set step 30.0
set delays 0
for {set round 0} {$round < 8} {incr round} {
  set inserted {}
  dict for {region figures} $means {
    if {$target - [lindex $figures 0] < $step / 2} {
      continue
    }
    set branch [$block findInst clock_branch_$region]
    lassign [$branch getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins clock_branch_$region/A] \
      -buffer_name clock_delay_$delays -net_name clock_delay_${delays}_clk \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]]
    set net [[$branch findITerm A] getNet]
    $net setSigType CLOCK
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      puts "cts: [[$driver getInst] getName] ahead of [$branch getName]"
    }
    incr delays
    lappend inserted $region
  }
  if {![llength $inserted]} {
    break
  }

  # the next round judges by the delay that one buffer added here
  estimate_parasitics -placement
  set before $means
  set means [region_arrivals]
  report_regions $means
  set step [expr {[tcl::mathop::+ {*}[lmap region $inserted {expr {[lindex [dict get $means $region] 0] -
    [lindex [dict get $before $region] 0]}}]] / [llength $inserted]}]
  if {$step <= 0} {
    error "cts: a delay buffer added no delay"
  }
}
dict for {region figures} $means {
  if {abs($target - [lindex $figures 0]) > $step / 2} {
    error [format "cts: %s region arrival %.1f ps against %.1f ps after balancing" $region [lindex $figures 0] $target]
  }
}
puts "cts: $delays delay buffers ahead of the branch buffers"
