# a stitched top with the scan inputs of two of its own flops exchanged, one in a clk chain and one in the
# axi_clk chain, which the shift simulation must reject
read_db $::env(DCR_DB)
set block [ord::get_db_block]

set file [open $::env(DCR_CHAINS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name
  set flops($chain,$position) $name
  set length($chain) [expr {$position + 1}]
}
close $file

set first_name $flops(17,[expr {$length(17) / 2}])
set second_name $flops(19,[expr {$length(19) / 2}])
set first [[$block findInst $first_name] findITerm SI]
set second [[$block findInst $second_name] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan inputs of $first_name and $second_name exchanged"
write_db $::env(DCR_BAD_DB)
