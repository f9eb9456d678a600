# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the M8 straps lie exactly over the slices' M6 supply pins, which repeat every 5.4 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set lowest {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcr_slice"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend lowest [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  break
}
set strap_offset [expr {fmod(([tcl::mathfunc::min {*}$lowest] - $core_bottom) / double($dbu), 5.4)}]
puts "M8 straps at an offset of $strap_offset um"

# rails, M5 straps and the M8/M9 mesh, joined by stacked vias; the M9 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9}

# slices: stacked vias from the M8 straps down to their M6 pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells dcr_slice
add_pdn_connect -grid slice -layers {M6 M8}

# SRAMs: the M5 straps cross their M4 supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x28 fakeregfile_128x64} -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid sram -layers {M4 M5}
