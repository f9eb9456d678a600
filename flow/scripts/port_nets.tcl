# a port whose buffer the scan lines removed sits on a net of another name, and write_verilog then leaves an input
# port unconnected in the netlist (outputs get an assign): each such net takes its port's name
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName] || [llength [$net getBTerms]] != 1} {
    continue
  }
  if {[$block findNet [$bterm getName]] ne "NULL"} {
    error "port nets: [$bterm getName] is on [$net getName], and a net of the port's name exists"
  }
  $net rename [$bterm getName]
  incr renamed
}
puts "port nets: $renamed nets renamed after their ports"
