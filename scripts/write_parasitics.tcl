# netlist and parasitics of one level's database, for the own timing and clock reports:
# openroad -exit -no_init scripts/write_parasitics.tcl with DCR_DB, DCR_NETLIST and DCR_SPEF
read_db $::env(DCR_DB)
set platform $::env(FLOW_HOME)/platforms/asap7

# netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(DCR_NETLIST)

# parasitics: extracted from the routing, with the platform's one rule set
set source extract
if {[info exists ::env(DCR_PARASITICS)]} {
  set source $::env(DCR_PARASITICS)
}
if {$source eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(DCR_SPEF)
} elseif {$source eq "placement"} {
  # development only: a placed database has no wires, so its nets are estimated from placement
  source $platform/liberty_suppressions.tcl
  foreach flavour {L R SL} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] name release
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${name}_${flavour}VT_SS_nldm_$release.lib*]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(DCR_VIEWS)]} {
    foreach file $::env(DCR_VIEWS) {
      read_liberty $file
    }
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(DCR_SPEF)
} else {
  puts "FAIL parasitics: unknown source $source"
  exit 1
}

if {![file exists $::env(DCR_SPEF)] || [file size $::env(DCR_SPEF)] == 0} {
  puts "FAIL parasitics: no SPEF written to $::env(DCR_SPEF)"
  exit 1
}
