# the hand patch with way 0's agreement compare left on the raw drop-copy state bit
/^endpoint\tload\t_38313_\tB\t/d
