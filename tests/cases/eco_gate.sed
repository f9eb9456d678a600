# the first NAND2 of the synthesized slice made a NOR2, which the eco's diff must report as changed logic
0,/NAND2x1_ASAP7_75t_R /s//NOR2x1_ASAP7_75t_R /
