# the eco with one frozen cell pushed a site to the east once the new cells are legalized, which its placement check
# must refuse
rename global_connect eco_moved_global_connect
proc global_connect {args} {
  eco_moved_global_connect {*}$args
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      break
    }
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  puts "eco_moved: [$inst getName] moved"
}

source $::env(DCR_SCRIPTS)/eco_apply.tcl
