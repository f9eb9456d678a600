# station before and after the change of its data select, with registers matched
set changed rtl/dcr_alert_station.sv
if {[info exists ::env(DCR_STATION)]} {
  set changed $::env(DCR_STATION)
}

foreach {name locals patch copy} {ingress 2 0 1 slice 1 1 0} {
  set parameters [list -G LOCALS=$locals -G PATCH=$patch -G SELECT_COPY=$copy]

  yosys design -reset
  yosys read_slang rtl/dcr_pkg.sv tests/proofs/original/dcr_alert_station.sv --top dcr_alert_station_original \
    {*}$parameters
  yosys proc
  yosys rename -top original
  yosys design -stash original

  yosys read_slang rtl/dcr_pkg.sv $changed --top dcr_alert_station {*}$parameters
  yosys proc
  yosys rename -top changed
  yosys design -stash changed

  yosys design -copy-from original -as original original
  yosys design -copy-from changed -as changed changed
  yosys equiv_make original changed equiv
  yosys hierarchy -top equiv
  yosys equiv_simple
  yosys equiv_induct
  yosys equiv_status -assert
}
