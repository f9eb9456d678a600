# scan chains by location, one per scan_in and scan_out bit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] < $chains} {
  error "scan: $chains chains for [llength $flops] scan flops"
}

# synchronizer pairs
# a first stage named in SCAN_SYNC_FIRST is followed by its second stage, so that it feeds that stage alone and
# never ends a chain
proc scan_follower {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      break
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[string match SDFH* [[$next getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
      return $next
    }
    if {![regexp {^(BUF|HB|INV)} [[$next getMaster] getName]]} {
      break
    }
    set net [[$next findITerm Y] getNet]
  }
  error "scan: no second stage behind synchronizer [$inst getName]"
}

set followers [dict create]
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
  foreach inst $flops {
    foreach pattern $::env(SCAN_SYNC_FIRST) {
      if {[string match $pattern [$inst getName]]} {
        dict set followers $inst [scan_follower $inst]
      }
    }
  }
}
set seconds [dict values $followers]

# units to order: single flops, or a first stage with its second
set units {}
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  set box [$inst getBBox]
  set members [list $inst]
  if {[dict exists $followers $inst]} {
    lappend members [dict get $followers $inst]
  }
  lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
}

# strips of equal length from west to east
set units [lsort -integer -index 0 $units]
set total [llength $flops]
set strips [lrepeat $chains {}]
set done 0
foreach unit $units {
  set strip [expr {min($chains - 1, $done * $chains / $total)}]
  lset strips $strip [concat [lindex $strips $strip] [list $unit]]
  incr done [llength [lindex $unit 2]]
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

# chain order and connections
set wire_length 0
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lsort -integer -index 0 [lindex $strips $chain]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [scan_snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [scan_snake [lrange $strip $half end] $band 0]]
  set members [concat {*}[lmap unit $order {lindex $unit 2}]]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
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

  # scan_out leaves its tie and buffer, which go once nothing else loads them
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL"} {
    scan_sweep $old
  }
  lappend report $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName] $members
}

# each chain traced back from its scan_out
set failures 0
set seen 0
foreach {chain length first last members} $report {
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

# every scan flop clocked in func and in shift
proc scan_unclocked {flops} {
  set clocked [dict create]
  foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    dict set clocked [sta::sta_to_db_pin $pin] 1
  }
  set count 0
  foreach inst $flops {
    if {![dict exists $clocked [$inst findITerm CLK]]} {
      if {[incr count] <= 10} {
        puts "scan: [$inst getName]/CLK is unclocked"
      }
    }
  }
  return $count
}
set unclocked [scan_unclocked $flops]
set_case_analysis 0 [get_ports scan_en]
incr unclocked [scan_unclocked $flops]
unset_case_analysis [get_ports scan_en]
if {$unclocked} {
  puts "scan: $unclocked unclocked clock pins in func and shift"
  incr failures
}

# chain list beside the database
set file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $file "chain\tposition\tinstance"
foreach {chain length first last members} $report {
  puts [format "scan: chain %d scan_in\[%d\] to scan_out\[%d\], %d flops, %s, %s to %s" $chain $chain $chain \
    $length [expr {$length % 2 ? "inverted" : "not inverted"}] $first $last]
  set position 0
  foreach inst $members {
    puts $file "$chain\t$position\t[$inst getName]"
    incr position
  }
}
close $file
puts [format "scan: %d scan flops in %d chains, %.1f um between neighbours" [llength $flops] $chains \
  [expr {$wire_length / double($dbu)}]]
if {$failures} {
  error "scan: stitching failed"
}
