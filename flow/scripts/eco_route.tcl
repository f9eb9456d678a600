# last setup repair on the routed database, ahead of fill, with extracted parasitics at both corners. Cells only
# move to a faster threshold flavour, which keeps their layout and pins, so no wire has to move. Hold is not
# repaired here: in the fast views, a scan flop moved from the low to the regular flavour was no slower on the path
# tried.

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  puts [format "eco: %s setup %.1f ps, hold %.1f ps" $name [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set ::clock_tree_built 1
source $::env(DCR_SDC)
set_propagated_clock [all_clocks]
eco_extract 5_3_eco_before

# the global router follows every swap, so it is told that an incremental change is under way
global_route -start_incremental

# setup: threshold swaps of gates only, since a faster flop would also launch its scan neighbour's hold path sooner;
# a swap that leaves hold worse than before is taken back
if {[sta::worst_slack_cmd max] < 0} {
  set hold_before [sta::worst_slack_cmd min]
  set masters [dict create]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters $inst [$inst getMaster]
    if {[$inst isDoNotTouch] == 0 && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend flops $inst
    }
  }
  repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -setup_margin 0 -verbose
  foreach inst $flops {
    $inst setDoNotTouch 0
  }
  set swaps [lmap inst [dict keys $masters] {expr {[$inst getMaster] ne [dict get $masters $inst] ? $inst : [continue]}}]
  foreach inst $swaps {
    if {[sta::worst_slack_cmd min] >= min(0, $hold_before)} {
      break
    }
    $inst swapMaster [dict get $masters $inst]
    puts "eco: [$inst getName] taken back for hold"
  }
  puts "eco: [llength $swaps] cells moved to a faster flavour"
}

global_route -end_incremental
eco_extract 5_3_eco_after
