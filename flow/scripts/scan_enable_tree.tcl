# scan enable tree, timed only at the scan clock and sized for slew and load: BUFx6f leaves over bins of scan flops,
# BUFx12 branches over the leaves and any slice's scan_en pin, and a BUFx16f root at the centre of the branches. At
# the top a trunk of repeaters runs east along the spine from the port instead of the root.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_pitch $::env(DCR_ENABLE_LEAF_PITCH)
set branch_pitch $::env(DCR_ENABLE_BRANCH_PITCH)
set trunk_pitch $::env(DCR_ENABLE_TRUNK_PITCH)
set leaf_loads $::env(DCR_ENABLE_LEAF_LOADS)

# past the port's own input buffer, except where a trunk starts at the port itself, since global placement may have
# put that buffer anywhere along the strip
set root [[$block findBTerm scan_en] getNet]
while {$trunk_pitch == 0 && [llength [$root getITerms]] == 1} {
  set load [[lindex [$root getITerms] 0] getInst]
  if {![regexp {^BUF} [[$load getMaster] getName]]} {
    break
  }
  set root [[$load findITerm Y] getNet]
}

# buffers that earlier steps strung on the enable go, and their loads return to the root
proc scan_enable_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[scan_enable_sinks $output]
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set sinks [scan_enable_sinks $root]
set slice_pins {}
foreach iterm $sinks {
  if {[$iterm getNet] ne $root} {
    $iterm disconnect
    $iterm connect $root
  }
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend slice_pins $iterm
  }
}

proc scan_enable_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# one buffer for each bin of the given pitch, at the centre of its loads; a crowded bin is split from west to east
# into groups of at most the given size
proc scan_enable_level {net loads pitch limit master prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bins [dict create]
  foreach iterm $loads {
    lassign [scan_enable_place $iterm] x y
    dict lappend bins [list [expr {$x / int($pitch * $dbu)}] [expr {$y / int($pitch * $dbu)}]] [list $iterm $x $y]
  }
  set groups {}
  dict for {bin members} $bins {
    set members [lsort -integer -index 1 $members]
    set count [expr {int(ceil([llength $members] / double($limit)))}]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set start 0} {$start < [llength $members]} {incr start $size} {
      lappend groups [lrange $members $start [expr {$start + $size - 1}]]
    }
  }
  set buffers {}
  foreach members $groups {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set name ${prefix}_[llength $buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend buffers [$buffer findITerm A]
  }
  return $buffers
}

# leaves over the scan flops, branches over the leaves and the slices' pins; under a trunk the slices' pins hang
# on the trunk itself
set flops [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] || [lsearch -exact $slice_pins $iterm] >= 0 ? [continue] : $iterm}}]
set leaves [scan_enable_level $root $flops $leaf_pitch $leaf_loads BUFx6f_ASAP7_75t_L scan_enable_leaf]
if {$trunk_pitch > 0} {
  set branches [scan_enable_level $root $leaves $branch_pitch 16 BUFx12_ASAP7_75t_L scan_enable_branch]
  set taps [concat $branches $slice_pins]
} else {
  set branches [scan_enable_level $root [concat $leaves $slice_pins] $branch_pitch 16 BUFx12_ASAP7_75t_L scan_enable_branch]
}

# without a trunk, one root buffer at the centre of the branch buffers drives them all
set repeaters 0
if {$trunk_pitch == 0} {
  set x 0
  set y 0
  foreach iterm $branches {
    lassign [scan_enable_place $iterm] bx by
    incr x $bx
    incr y $by
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] scan_enable_root]
  set output [odb::dbNet_create $block scan_enable_root_net]
  foreach iterm $branches {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x / [llength $branches]}] [expr {$y / [llength $branches]}]
  $buffer setPlacementStatus PLACED
  incr repeaters
}

# trunk eastwards from the root's driver, one repeater a stretch, along the middle of the spine
if {$trunk_pitch > 0} {
  set driver [$root getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] start
  } else {
    set start [[[$block findBTerm scan_en] getBBox] xMin]
  }
  set stretch [expr {int($trunk_pitch * $dbu)}]
  set spine [expr {[[$block getCoreArea] yMin] + int($::env(SPINE_HEIGHT) * $dbu / 2)}]
  set stretches [dict create]
  foreach iterm $taps {
    lassign [scan_enable_place $iterm] x
    dict lappend stretches [expr {max(0, ($x - $start) / $stretch)}] $iterm
  }
  set last [tcl::mathfunc::max {*}[dict keys $stretches]]
  set feed $root
  for {set index 0} {$index <= $last} {incr index} {
    set name scan_enable_trunk_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DCR_ENABLE_TRUNK_CELL)] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$start + $index * $stretch}] $spine
    $buffer setPlacementStatus PLACED
    if {[dict exists $stretches $index]} {
      foreach iterm [dict get $stretches $index] {
        $iterm disconnect
        $iterm connect $output
      }
    }
    set feed $output
    incr repeaters
  }
}
puts "scan: scan_en feeds $repeaters root or trunk buffers, [llength $branches] branch buffers, [llength $leaves] leaf\
  buffers and [llength $slice_pins] slice pins"
