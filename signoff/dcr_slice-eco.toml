include = ["signoff/dcr_slice.limits.toml", "signoff/dcr_slice.common.toml"]
design = "designs/dcr_slice-eco.json"

# the flow's work folder, whose slice is the frozen one, and the change's own work folder
[vars]
work = "build/flow"
eco = "build/eco_slice"

# the patched RTL synthesized as the frozen slice was, and the routed slice after the change
[files]
synth = "$eco/results/asap7/dcr_slice/base/1_2_yosys.v"
odb = "$eco/results/asap7/dcr_slice/base/6_final.odb"
gds = "$eco/results/asap7/dcr_slice/base/6_final.gds"

[frozen]
start = "$work/results/asap7/dcr_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["spare_c0_g2_6", "spare_c2_g2_3", "spare_c2_g2_6", "spare_c2_g2_8"]
reason = "the change is made on the signed-off slice, which keeps its ports, pins and outline for the top and every placed cell; four spare cells give their places to new gates of the change, and five more are rewired in place"
