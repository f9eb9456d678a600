include = ["signoff/dcr_top.limits.toml", "signoff/dcr_top.common.toml"]
design = "designs/dcr_top.json"

# the flow's work folder; a trial run gives its own with -D work=FOLDER
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/dcr_top/base/1_2_yosys.v"
odb = "$work/results/asap7/dcr_top/base/6_final.odb"
gds = "$work/results/asap7/dcr_top/base/6_final.gds"

[[macro]]
name = "dcr_slice"
lef = "build/dcr_slice/dcr_slice.lef"
gds = "build/dcr_slice/dcr_slice.gds"
lib = { slow = "build/dcr_slice/dcr_slice_slow.lib", typical = "build/dcr_slice/dcr_slice_typical.lib", fast = "build/dcr_slice/dcr_slice_fast.lib" }
