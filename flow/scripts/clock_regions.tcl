# regions between the SRAMs, west to east
set edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set edges [lsort -integer -index 0 $edges]
if {[llength $edges] != 4} {
  error "cts: the clock regions need four way SRAMs, found [llength $edges]"
}
set ::clock_regions {}
foreach name {left centre right} west [lrange $edges 0 2] east [lrange $edges 1 3] {
  lappend ::clock_regions [list $name [lindex $west 1] [lindex $east 0]]
}

proc clock_region {x} {
  foreach region $::clock_regions {
    lassign $region name west east
    if {$x >= $west && $x < $east} {
      return $name
    }
  }
  return ""
}
