# the top's hand-off constraints with every port budget counted from a register inside a slice (the slice's own
# reference register, in the first slice of the top's netlist), which flat timing must refuse:
# tclsh tests/cases/flat_reference_fault.tcl TOP_SDC SLICE_SDC TOP_NETLIST BAD_SDC
lassign $argv top_sdc slice_sdc top_netlist bad_sdc
proc slurp {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} [slurp $slice_sdc] -> slice_pin]} {
  puts "flat_reference_fault: no reference register in $slice_sdc"
  exit 1
}
if {![regexp -line {^\s*dcr_slice\s+\\?(\S+)\s*\(} [slurp $top_netlist] -> instance]} {
  puts "flat_reference_fault: no dcr_slice instance in $top_netlist"
  exit 1
}
set text [slurp $top_sdc]
set moved [regsub -all {\-reference_pin \[get_pins \{[^\}]+\}\]} $text "-reference_pin \[get_pins {$instance/$slice_pin}\]" text]
if {!$moved} {
  puts "flat_reference_fault: no reference register in $top_sdc"
  exit 1
}
set channel [open $bad_sdc w]
puts -nonewline $channel $text
close $channel
puts "flat_reference_fault: $moved budgets of $bad_sdc counted from $instance/$slice_pin"
