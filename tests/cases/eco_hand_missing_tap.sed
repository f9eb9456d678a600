# the hand patch reading the checker's move from a net that the database lacks
s/(\* tap = "_18495_" \*)/(* tap = "eco_no_such_net" *)/
