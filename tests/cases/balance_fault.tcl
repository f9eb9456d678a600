# the clock balancing step on the built slice with its delay buffers taken out and a buffer that adds no delay,
# which must stop
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(DCR_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(DCR_SCRIPTS)/clock_regions.tcl

# each branch buffer back on the clk pin's net
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[string match clock_branch_* [$inst getName]]} {
    set input [$inst findITerm A]
    $input disconnect
    $input connect $clock_net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]]} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
puts "balance_fault: $removed delay buffers taken out"

proc insert_buffer {args} {}
source $::env(DCR_SCRIPTS)/cts_balance.tcl
