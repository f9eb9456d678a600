# the hand patch with way 0's agreement compare left on the raw drop-copy state bit
/^endpoint\tload\t_40384_\tB\t/d
