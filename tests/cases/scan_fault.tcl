# a stitched slice with the scan inputs of two flops in chains 0 and 1 exchanged, which the shift simulation must reject
read_db $::env(DCR_DB)
set block [ord::get_db_block]

set file [open $::env(DCR_CHAINS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name
  set flops($chain,$position) $name
}
close $file

set first [[$block findInst $flops(0,100)] findITerm SI]
set second [[$block findInst $flops(1,400)] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan inputs of $flops(0,100) and $flops(1,400) exchanged"
write_db $::env(DCR_BAD_DB)
