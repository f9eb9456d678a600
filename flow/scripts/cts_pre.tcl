# clock wires are routed on M5 and above, so the tree is estimated with M5's resistance instead of the
# platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the tree builder would give the SRAMs and slices a macro tree of their own, clocked well ahead of the flops or
# after them, so their clock pins leave the clock net here: the SRAMs are hung on the register tree once it is
# built, and the slices get taps of their own
set ::sram_clock_pins {}
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    if {[string match fake* [$master getName]]} {
      lappend ::sram_clock_pins $iterm [$net getName]
    } else {
      lappend ::slice_clock_pins $iterm [$net getName]
    }
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $::sram_clock_pins] / 2}] SRAM and [expr {[llength $::slice_clock_pins] / 2}] slice clock pins\
  held out of the tree"

if {[info exists ::env(DCR_CLOCK_REGIONS)]} {
  source $::env(DCR_SCRIPTS)/cts_regions.tcl
}
