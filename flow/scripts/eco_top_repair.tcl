# repair round of the top's edit: the slice's repair round, with the nets that the repair changes estimated from
# placement. On the frozen top, already repaired once after routing, the global router's incremental mode could not
# rebuild the tree of a net that the first repair had added (RSZ-0074 on net14187), and the repair stopped there.
# Every net that the repair leaves alone keeps its extracted values.
rename estimate_parasitics eco_estimate_parasitics
proc estimate_parasitics {args} {
  eco_estimate_parasitics {*}[lmap word $args {expr {$word eq "-global_routing" ? "-placement" : $word}}]
}

source $::env(DCR_SCRIPTS)/eco_repair.tcl
