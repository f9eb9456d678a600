# the hand patch taking over a scan input as well: s2_event[2] shifts in a patch net instead of s2_event[4]
$a endpoint\tload\ts2_event\\[2\\]$_DFFE_PP_\tSI\tnew\teco_hand_net_0
