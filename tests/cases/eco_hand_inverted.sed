# the hand patch with its first AND2 turned into a NAND2
0,/\tAND2x2_ASAP7_75t_R\t/s//\tNAND2x1_ASAP7_75t_R\t/
