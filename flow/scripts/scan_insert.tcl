# scan_replace crashes on this kit and swapMaster needs equal pins, so each flip-flop is rebuilt as a scan flop
# under its own name. The scan inputs stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# flops and their scan twins
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    lappend swaps $inst [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$flavour]
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $master]} {
    error "scan: [$inst getName] ($master) has no scan twin"
  }
}

# swap
set count 0
foreach {inst master} $swaps {
  set name [$inst getName]
  set scan [odb::dbInst_create $block $master scan_swap_$count]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  if {[$inst isPlaced]} {
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr count
}
puts "scan: $count flip-flops swapped for scan flops"
