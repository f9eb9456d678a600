# scan data between the west pins and the far end of each chain: each long connection gets a line of BUFx12
# repeaters along the spine. The flow's repair met the paths into the far slices with placement parasitics and left
# them 47 ps short once routed. The ports' own buffers, which global placement may have put anywhere along the strip,
# go first, so that each line starts at its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_line_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set pitch [expr {int($::env(DCR_SCAN_LINE_PITCH) * $dbu)}]
set ::scan_line_spine [expr {[[$block getCoreArea] yMin] + int($::env(SPINE_HEIGHT) * $dbu / 2)}]

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# the net beyond the buffers between the port and the chain; with apply, the buffers go and the port joins that net
proc unbuffer {bterm apply} {
  set net [$bterm getNet]
  set from NULL
  while {1} {
    set iterms [lmap iterm [$net getITerms] {expr {$iterm eq $from ? [continue] : $iterm}}]
    if {[llength $iterms] != 1} {
      return $net
    }
    set iterm [lindex $iterms 0]
    set buffer [$iterm getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
      return $net
    }
    set next [[$buffer findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "Y" : "A"}]] getNet]
    if {$apply} {
      $bterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $bterm connect $next
    } else {
      set from [$buffer findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "Y" : "A"}]]
    }
    set net $next
  }
}

# repeaters from one x to another along the spine; returns the last repeater's output net
proc line {name feed from_x to_x count} {
  set block [ord::get_db_block]
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $block $::scan_line_master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$from_x + ($to_x - $from_x) * $index / ($count + 1)}] $::scan_line_spine
    $buffer setPlacementStatus PLACED
    set feed $output
  }
  return $feed
}

set lines 0
set repeaters 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  set net [unbuffer $bterm 0]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]

  # an input line ends at the chain's first load; an output line starts at the chain's last driver and
  # leaves its other loads where they are. A short connection keeps its port buffer.
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "scan lines: [$bterm getName] feeds [llength $loads] pins"
    }
    set load [lindex $loads 0]
    lassign [location $load] end_x
    set count [expr {abs($end_x - $port_x) / $pitch}]
    if {$count < 1} {
      continue
    }
    set net [unbuffer $bterm 1]
    $load disconnect
    $load connect [line scan_line_$lines $net $port_x $end_x $count]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [location $driver] end_x
    set count [expr {abs($end_x - $port_x) / $pitch}]
    if {$count < 1} {
      continue
    }
    set net [unbuffer $bterm 1]
    $bterm disconnect
    $bterm connect [line scan_line_$lines $net $end_x $port_x $count]
  }
  incr lines
  incr repeaters $count
}
puts "scan lines: $repeaters repeaters on $lines nets between the pins and the ends of the chains"
source $::env(DCR_SCRIPTS)/port_nets.tcl
