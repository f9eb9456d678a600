# the top's own chains, by location within each clock's flops
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan {clk {16 17 18} axi_clk {19}}

set flops {}
set unchained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $master]} {
    lappend unchained [$inst getName]
  }
}

# clock of each scan flop, in func and in shift
proc scan_clocks {clocks} {
  set found {}
  foreach clock $clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      dict lappend found [[sta::sta_to_db_pin $pin] getInst] $clock
    }
  }
  return $found
}
set shift [scan_clocks [dict keys $plan]]
set_case_analysis 0 [get_ports scan_en]
set func [scan_clocks [dict keys $plan]]
unset_case_analysis [get_ports scan_en]

set unclocked 0
set groups {}
foreach inst $flops {
  set clocks [expr {[dict exists $func $inst] ? [dict get $func $inst] : {}}]
  set shift_clocks [expr {[dict exists $shift $inst] ? [dict get $shift $inst] : {}}]
  if {[llength $clocks] != 1 || $shift_clocks ne $clocks} {
    if {[incr unclocked] <= 10} {
      puts "scan: [$inst getName]/CLK has clocks {$clocks} in func and {$shift_clocks} in shift"
    }
    continue
  }
  dict lappend groups $clocks $inst
}
if {$unclocked} {
  error "scan: $unclocked scan flops without exactly one clock in func and in shift"
}

# within a strip, up the western half and down the eastern one, in bands of eight rows walked to and fro
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc scan_snake {units band upward} {
  set rows [dict create]
  foreach unit $units {
    dict lappend rows [expr {[lindex $unit 1] / $band}] $unit
  }
  set order {}
  set eastward 1
  set bands [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set bands [lreverse $bands]
  }
  foreach row $bands {
    set line [lsort -integer -index 0 [dict get $rows $row]]
    if {!$eastward} {
      set line [lreverse $line]
    }
    lappend order {*}$line
    set eastward [expr {!$eastward}]
  }
  return $order
}

# tie cells and buffers without loads
proc scan_sweep {net} {
  set driver {}
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} {
    return
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_sweep $input
  }
}

# each clock's flops in strips of equal length from west to east, one strip a chain
set wire_length 0
set report {}
dict for {clock chains} $plan {
  if {![dict exists $groups $clock] || [llength [dict get $groups $clock]] < [llength $chains]} {
    error "scan: too few scan flops on $clock for chains $chains"
  }
  set units {}
  foreach inst [dict get $groups $clock] {
    set box [$inst getBBox]
    lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set units [lsort -integer -index 0 $units]
  set total [llength $units]
  set count [llength $chains]
  set strips [lrepeat $count {}]
  set done 0
  foreach unit $units {
    set strip [expr {min($count - 1, $done * $count / $total)}]
    lset strips $strip [concat [lindex $strips $strip] [list $unit]]
    incr done
  }

  foreach chain $chains strip $strips {
    set half [expr {[llength $strip] / 2}]
    set order [concat [scan_snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [scan_snake [lrange $strip $half end] $band 0]]
    set members [lmap unit $order {lindex $unit 2}]

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $net
    } elseif {[llength [$net getITerms]]} {
      error "scan: scan_in\[$chain\] already has loads"
    }
    set last {}
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $net
      }
      if {$last ne ""} {
        set wire_length [expr {$wire_length + abs([lindex [$inst getLocation] 0] - [lindex [$last getLocation] 0]) \
          + abs([lindex [$inst getLocation] 1] - [lindex [$last getLocation] 1])}]
      }
      set last $inst
    }

    # scan_out leaves its tie cell, which goes once nothing else loads it
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL"} {
      scan_sweep $old
    }
    lappend report $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName] \
      $members
  }
}

# each chain traced back from its scan_out
set failures 0
set seen 0
foreach {chain clock length first last members} $report {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set traced 0
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {$net ne $start && $traced <= $length} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
      break
    }
    incr traced
    set net [[[$driver getInst] findITerm SI] getNet]
  }
  if {$net ne $start || $traced != $length} {
    puts "scan: chain $chain traced $traced of $length scan flops"
    incr failures
  }
  incr seen $length
}
if {$seen != [llength $flops]} {
  puts "scan: chains hold $seen of [llength $flops] scan flops"
  incr failures
}

# chain list beside the database
set file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $file "chain\tposition\tinstance"
foreach {chain clock length first last members} $report {
  puts [format "scan: chain %d scan_in\[%d\] to scan_out\[%d\] on %s, %d flops, %s, %s to %s" $chain $chain $chain \
    $clock $length [expr {$length % 2 ? "inverted" : "not inverted"}] $first $last]
  set position 0
  foreach inst $members {
    puts $file "$chain\t$position\t[$inst getName]"
    incr position
  }
}
close $file
puts "scan: [llength $unchained] flops outside the chains: [join [lsort $unchained] {, }]"
puts [format "scan: %d scan flops in %d chains, %.1f um between neighbours" [llength $flops] \
  [expr {[llength $report] / 6}] [expr {$wire_length / double($dbu)}]]
if {$failures} {
  error "scan: stitching failed"
}
