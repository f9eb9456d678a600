# utilization, channels, aspect ratio and SLVT share of one level:
# openroad -exit -no_init scripts/physical_report.tcl with DCR_DB
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

if {![info exists ::env(DCR_DB)] || ![file readable $::env(DCR_DB)]} {
  puts "FAIL inputs: no database [expr {[info exists ::env(DCR_DB)] ? $::env(DCR_DB) : {(DCR_DB unset)}}]"
  exit 1
}
read_db $::env(DCR_DB)
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {dcr_slice dcr_top}} {
  puts "FAIL inputs: unknown block $level"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

proc gaps {instances} {
  set widths {}
  foreach left [lrange $instances 0 end-1] right [lrange $instances 1 end] {
    lappend widths [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  }
  return $widths
}

# areas; fillers and decaps are left out, taps count as standard cells
set macro_area 0.0
set cell_area 0.0
set logic_count 0
set logic_area 0.0
set slvt_count 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr logic_count
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free [expr {$core_area - $macro_area}]
if {$free <= 0.0 || $logic_count == 0} {
  puts "FAIL inputs: core $core_area um2, macros $macro_area um2, $logic_count standard cells"
  exit 1
}

# utilization: the specification gives no bar, so it is reported only
result "utilization $level" 1 [format "%.1f%%, %.0f um2 of cells and taps over %.0f um2 of core less macros, halos not subtracted (report only, no bar in the specification)" \
  [expr {100.0 * $cell_area / $free}] $cell_area $free]

if {$level eq "dcr_slice"} {
  # pair channels: about 14 um, read as 12 to 16 um as in the floorplan check
  set ways [instances_of fakeram_256x128]
  if {[llength $ways] != 4} {
    result "pair_channels $level" 0 "[llength $ways] way SRAMs, 4 expected"
  } else {
    set widths [list [lindex [gaps [lrange $ways 0 1]] 0] [lindex [gaps [lrange $ways 2 3]] 0]]
    set ok 1
    foreach width $widths {
      set ok [expr {$ok && $width >= 12.0 && $width <= 16.0}]
    }
    result "pair_channels $level" $ok [format "ways 0-1 %.2f um, ways 2-3 %.2f um (about 14 um: 12 to 16)" {*}$widths]
  }
} else {
  # channels between the slices: 10 um, at most 12
  set slices [instances_of dcr_slice]
  if {[llength $slices] != 4} {
    result "channels $level" 0 "[llength $slices] slices, 4 expected"
  } else {
    set widths [gaps $slices]
    set ok 1
    foreach width $widths {
      set ok [expr {$ok && $width > 0.0 && $width <= 12.0}]
    }
    result "channels $level" $ok "[join [lmap width $widths {format %.2f $width}] {, }] um between slices 0 to 3 (at most 12)"
  }

  # strip: at least 5:1 over the die
  set width [um [$die dx]]
  set height [um [$die dy]]
  result "aspect $level" [expr {$width / $height >= 5.0}] \
    [format "%.2f x %.2f um, %.2f:1 (at least 5:1)" $width $height [expr {$width / $height}]]
}

# threshold flavour: at most 35% of the cells in SLVT; the area share is reported only
set slvt_share [expr {100.0 * $slvt_count / $logic_count}]
result "slvt_cells $level" [expr {$slvt_share <= 35.0}] [format "%.1f%%, %d of %d cells without taps (at most 35%%)" \
  $slvt_share $slvt_count $logic_count]
result "slvt_area $level" 1 [format "%.1f%%, %.0f of %.0f um2 (report only)" \
  [expr {100.0 * $slvt_area / $logic_area}] $slvt_area $logic_area]

puts "physical report $level: [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
  exit 1
}
