# repair round of the functional eco: the flow's own repair on the routed eco, with every frozen cell kept where it
# stands. It runs in a session of its own, since in the edit's session the repair stopped on parasitics that the
# edit had left out of date (EST-0104).
source $::env(DCR_SCRIPTS)/eco_procs.tcl

set ::eco_frozen [dict create]
set file [open $::env(RESULTS_DIR)/eco_frozen_cells.tsv]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  lassign [split $line "\t"] name master location orient
  dict set ::eco_frozen $name [list $master $location $orient]
}
close $file
set file [open $::env(REPORTS_DIR)/eco_summary.rpt]
set edit [dict create]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  lassign [split $line "\t"] label value
  dict set edit $label $value
}
close $file
set file [open $::env(RESULTS_DIR)/eco_rerouted.txt]
set rerouted [split [string trim [read $file]] "\n"]
close $file

set ::eco_present [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::eco_present [$inst getName] 1
}

# a frozen cell that the repair made wider keeps its place where it still fits, else it gets its old master back;
# every frozen cell is held while the others are legalized
rename detailed_placement eco_detailed_placement
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_frozen $name]} {
      continue
    }
    set master_name [lindex [dict get $::eco_frozen $name] 0]
    if {$master_name eq [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    set fits [expr {[$box xMax] <= [$core xMax]}]
    foreach other [dict get $rows [$box yMin]] {
      lassign $other x1 x2 other_inst
      if {$other_inst ne $inst && [dict exists $::eco_present [$other_inst getName]]
          && $x1 < [$box xMax] && [$box xMin] < $x2} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      $inst swapMaster [[ord::get_db] findMaster $master_name]
      incr reverted
    }
  }
  puts "eco: $reverted resized frozen cells did not fit and got their old masters back"

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_frozen [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  eco_detailed_placement {*}$args
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

source $::env(DCR_SCRIPTS)/eco_route.tcl
rename detailed_placement {}
rename eco_detailed_placement detailed_placement

eco_check_moved $::eco_frozen
eco_summary $::eco_frozen [dict create "spare cells used" [dict get $edit "spare cells used"] \
  "nets rerouted" [llength [lsort -unique [concat $rerouted [dict keys $touched]]]] \
  "setup before (ps)" [dict get $edit "setup before (ps)"] "hold before (ps)" [dict get $edit "hold before (ps)"] \
  "setup after the edit (ps)" [dict get $edit "setup after (ps)"] "hold after the edit (ps)" [dict get $edit "hold after (ps)"]]
