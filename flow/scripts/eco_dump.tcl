# nets, register and macro pins and ports of a routed slice, for scripts/eco_diff.py
read_db $::env(ECO_FROZEN_DB)
set block [ord::get_db_block]
set dump [open $::env(ECO_DUMP) w]

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driven [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
      break
    }
  }
  puts $dump "net\t[$net getName]\t$driven"
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *DFF* $master] && ![string match SDF* $master] && ![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $dump "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL"} {
    puts $dump "port\t[$bterm getName]\t[$bterm getIoType]\t[[$bterm getNet] getName]"
  }
}
close $dump
