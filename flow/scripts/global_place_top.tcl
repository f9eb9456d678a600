# the mouth's partial blockage has served global placement (flow/scripts/global_place_pre_top.tcl)
set mouth 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr mouth
  }
}
if {$mouth != 1} {
  error "mouth: $mouth partial blockages found, 1 expected"
}
source $::env(DCR_SCRIPTS)/scan_stitch_top.tcl
source $::env(DCR_SCRIPTS)/scan_enable_tree.tcl
source $::env(DCR_SCRIPTS)/scan_lines_top.tcl
