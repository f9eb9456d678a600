# the hit flags of the invariants' checker ignore the tag, so that two valid ways can hit at once
s/assign hit\[w\] = ~op_visit & bucket\[w\]\[EN_VALID_BIT\] & (bucket\[w\]\[EN_TAG_LSB +: TAG_BITS\] == ev_tag);/assign hit[w] = ~op_visit \& bucket[w][EN_VALID_BIT];/
