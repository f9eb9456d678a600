include = ["signoff/dcr_slice.limits.toml", "signoff/dcr_slice.common.toml"]
design = "designs/dcr_slice.json"

# the flow's work folder; a trial run gives its own with -D work=FOLDER
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/dcr_slice/base/1_2_yosys.v"
odb = "$work/results/asap7/dcr_slice/base/6_final.odb"
gds = "$work/results/asap7/dcr_slice/base/6_final.gds"
