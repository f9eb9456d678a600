# the hand patch reading the checker's move from a net that the database lacks
s/(\* tap = "_20641_" \*)/(* tap = "eco_no_such_net" *)/
