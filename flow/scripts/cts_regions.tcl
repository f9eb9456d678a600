# the way SRAMs span the core's height, so the pair channels and the centre get a tree each, built below a branch
# buffer at the centre of the region's registers and fed straight from the clk pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

source $::env(DCR_SCRIPTS)/clock_regions.tcl

# registers by region
set clock_net [[$block findBTerm clk] getNet]
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set region [clock_region [lindex [$inst getLocation] 0]]
  if {$region eq ""} {
    error "cts: [$inst getName] lies in no clock region"
  }
  dict lappend sinks $region $iterm
}

# branch buffers
set ::clock_branch_nets {}
foreach region $::clock_regions {
  set name [lindex $region 0]
  if {![dict exists $sinks $name]} {
    error "cts: no register in the $name clock region"
  }
  set iterms [dict get $sinks $name]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set branch [odb::dbInst_create $block $buffer_master clock_branch_$name]
  set net [odb::dbNet_create $block clock_branch_${name}_clk]
  $net setSigType CLOCK
  [$branch findITerm A] connect $clock_net
  [$branch findITerm Y] connect $net
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::clock_branch_nets [$net getName]
  puts [format "cts: %s region, %d registers, branch buffer at %.1f %.1f um" $name [llength $iterms] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# the tree builder works below the branch nets only
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets $::clock_branch_nets]
