# every slice input gets a buffer of its own in the spine below its pin. The global router
# otherwise lays a net between slice pins along their gcell row on the slice edge, and its
# detours climb over the slices, where the abstract leaves no horizontal track
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set pitch [expr {round(0.54 * $dbu)}]

# nets take turns over ten rows so that their trunks do not share one row. The scan enable's trunk and the scan data
# lines feed the slices' pins without one, since the far slice's scan inputs have no time to spare.
set count 0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [regexp {^scan_(enable_trunk|line)_} [$net getName]]} {
    continue
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dcr_slice" && [$iterm isInputSignal]
        && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs $iterm
    }
  }
  if {![llength $inputs]} {
    continue
  }
  set depth [expr {(2 + $nets % 10) * $pitch}]
  incr nets
  foreach iterm $inputs {
    lassign [$iterm getAvgXY] found x y
    set name slice_input_$count
    set inst [odb::dbInst_create $block $buffer $name]
    set load [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $load
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $load
    $inst setLocation $x [expr {$y - $depth}]
    $inst setPlacementStatus PLACED
    incr count
  }
}
puts "slice input buffers: $count on $nets nets"
