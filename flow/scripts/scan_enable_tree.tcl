# scan enable tree: scan_en reaches thousands of scan flops within the functional period, which placement buffers
# strung on one long net did not do (260 ps and 118 ps of it on the last wire in the first routed slice). Each bin of
# 8 um gets a BUFx6f beside its pins, and each region of 32 um a BUFx12 that feeds the bins' buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [[$block findBTerm scan_en] getNet]

# past the port's own input buffer
while {[llength [$root getITerms]] == 1} {
  set load [[lindex [$root getITerms] 0] getInst]
  if {![regexp {^BUF} [[$load getMaster] getName]]} {
    break
  }
  set root [[$load findITerm Y] getNet]
}

# buffers that placement already strung on the enable go, and their loads return to the root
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
foreach iterm $sinks {
  if {[$iterm getNet] ne $root} {
    $iterm disconnect
    $iterm connect $root
  }
}

proc scan_enable_level {block net pitch master prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend bins [list [expr {$x / ($pitch * $dbu)}] [expr {$y / ($pitch * $dbu)}]] [list $iterm $x $y]
  }
  set count 0
  dict for {bin members} $bins {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set name ${prefix}_$count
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
    incr count
  }
  return $count
}

set leaves [scan_enable_level $block $root 8 BUFx6f_ASAP7_75t_L scan_enable_leaf]
set branches [scan_enable_level $block $root 32 BUFx12_ASAP7_75t_L scan_enable_branch]
puts "scan: scan_en feeds $branches branch buffers and $leaves leaf buffers"
