# flat figures of the top's sample ports at one corner: sta -no_init -exit scripts/view_check.tcl
# with DCR_CORNER, DCR_TOP_NETLIST, DCR_TOP_SPEF, DCR_SLICE_NETLIST, DCR_SLICE_SPEF, DCR_PORTS (names) and DCR_FIGURES
source [file dirname [info script]]/view_common.tcl

set corner $::env(DCR_CORNER)
set project [file normalize [file dirname [info script]]/..]
suppress_msg 1212

# both levels flat, the slice's parasitics once for each instance
foreach file [concat [kit_liberty_files $corner] [macro_liberty_files {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}]] {
  read_liberty $file
}
foreach name {DCR_TOP_NETLIST DCR_TOP_SPEF DCR_SLICE_NETLIST DCR_SLICE_SPEF} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    error "views: $name: no file $::env($name)"
  }
}
read_verilog $::env(DCR_SLICE_NETLIST)
read_verilog $::env(DCR_TOP_NETLIST)
if {![link_design dcr_top]} {
  error "views: dcr_top did not link"
}
set slices [get_cells -quiet -filter "ref_name == dcr_slice" *]
if {[llength $slices] != 4} {
  error "views: [llength $slices] dcr_slice instances"
}
read_spef $::env(DCR_TOP_SPEF)
foreach instance $slices {
  read_spef -path [get_full_name $instance] $::env(DCR_SLICE_SPEF)
}
check_parasitics

# the constraints that the model was written from
read_view_constraints $project/flow/dcr_top/dcr_top.sdc

set figures [open $::env(DCR_FIGURES) w]
foreach name $::env(DCR_PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "views: no port $name"
  }
  set records [port_figures $port]
  if {![llength $records]} {
    error "views: no timed path at $name"
  }
  foreach record $records {
    lassign $record check clock edge value where
    if {[string is double $where]} {
      set where [format %.2f $where]
    }
    puts $figures [join [list $name $corner $check $clock $edge [format %.2f $value] $where] \t]
  }
}
close $figures
puts "views: flat figures of [llength $::env(DCR_PORTS)] ports at $corner in $::env(DCR_FIGURES)"
