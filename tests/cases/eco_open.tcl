# the routed slice with one net's wire taken away, as an edit without a new route would leave it; the eco must stop
# at its routing check
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2 && [$net getWire] ne "NULL"} {
    break
  }
}
odb::dbWire_destroy [$net getWire]
puts "eco_open: [$net getName] without its wire"

source $::env(DCR_SCRIPTS)/eco_route.tcl
