# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps in the top's own rows, M7 straps over the whole strip that also cross the slices' M6
# pins, and the M8 and M9 mesh; the M9 straps are the supply pins. The spine's logic draws its current through the
# M1 and M2 rails to the nearest M5 strap, so the M5 and M6 straps stand closer than in the slice. V6 and V8 arrays
# get a wider cut pitch, since pdngen's default leaves their cuts closer than the kit's spacing rule. M7 is 0.544 um
# wide so that the kit's bar-cut rule for 0.288 um straps is not chosen. M8 and M9 repeat every 5.4 and 10.8 um,
# so that a slice's current runs at most 5.4 um along M8 to a supply pin.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slice -voltage_domains CORE -macro -cells dcr_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: the M5 straps cross their M4 supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x28 fakeregfile_128x64} -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid sram -layers {M4 M5}
