# a level's netlist in which one register fed from an input port has lost its clock;
# the clock report must reject it
read_db $::env(DCR_DB)
set block [ord::get_db_block]

# first flop behind an input port, through buffers and hold delay cells
proc single_output {inst} {
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 ? $output : ""}]
}

set victim ""
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 8 && $victim eq "" && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
          set victim $inst
          break
        }
        set output [single_output $inst]
        if {![$iterm isOutputSignal] && $output ne "" && ![[$inst getMaster] isBlock]} {
          lappend next [$output getNet]
        }
      }
      if {$victim ne ""} break
    }
    set nets $next
  }
  if {$victim ne ""} break
}
if {$victim eq ""} {
  puts "no flop found behind an input port"
  exit 1
}
[$victim findITerm CLK] disconnect
puts "clock of [$victim getName] disconnected"

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(DCR_BAD_NETLIST)
