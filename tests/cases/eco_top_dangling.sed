# the two loads outside the key restore's cone that repair buffer place7692 of east_restore.hold_data[34] drives in
# rebuild 8's top, read from the register itself: the buffer then serves only the cone and the edit would leave it
# without loads, which scripts/eco_top_diff.py must refuse
/ _30728_ (/,/;/s/(net7690)/(_03051_)/
/ _36172_ (/,/;/s/(net7690)/(_03051_)/
