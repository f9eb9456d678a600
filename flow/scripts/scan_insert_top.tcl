# every top flip-flop is rebuilt as a scan flop under its own name, as in the slice. The reset synchronizers'
# flops have an asynchronous reset, which no scan flop of the kit has, so they are kept and left out of the chains.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set synchronizers {core_reset axi_reset}

# flops and their scan twins
set swaps {}
set unchained {}
set found {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    set scan [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$flavour]
    if {$scan eq "NULL"} {
      error "scan: no SDFH${size}_ASAP7_75t_$flavour for $name"
    }
    lappend swaps $inst $scan
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $master]} {
    set owner [lindex [split $name .] 0]
    if {$owner ni $synchronizers || ![string match DFFASRHQN* $master]} {
      error "scan: $name ($master) has no scan twin"
    }
    lappend unchained $name
    dict lappend found $owner $name
  }
}
foreach owner $synchronizers {
  if {![dict exists $found $owner]} {
    error "scan: no flops found in synchronizer $owner"
  }
}
puts "scan: [llength $unchained] synchronizer flops left out of the chains:"
foreach name [lsort $unchained] {
  puts "scan:   $name"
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
