include = ["signoff/dcr_top.limits.toml", "signoff/dcr_top.common.toml"]
design = "designs/dcr_top-eco.json"

# the flow's work folder, whose top is the frozen one, and the change's own work folder
[vars]
work = "build/flow"
eco = "build/eco_top"

# the patched RTL of the top's own units synthesized as the frozen top was, and the routed top after the change
[files]
synth = "$eco/results/asap7/dcr_top/base/1_2_yosys.v"
odb = "$eco/results/asap7/dcr_top/base/6_final.odb"
gds = "$eco/results/asap7/dcr_top/base/6_final.gds"

[[macro]]
name = "dcr_slice"
lef = "build/dcr_slice_eco/dcr_slice.lef"
gds = "build/dcr_slice_eco/dcr_slice.gds"
lib = { slow = "build/dcr_slice_eco/dcr_slice_slow.lib", typical = "build/dcr_slice_eco/dcr_slice_typical.lib", fast = "build/dcr_slice_eco/dcr_slice_fast.lib" }
report = "build/signoff/dcr_slice-eco/report.json"

[frozen]
start = "$work/results/asap7/dcr_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_46112_", "_46113_", "_46133_", "_46134_"]
reason = "the change is made on the signed-off top, which keeps its ports, pins, outline and every placed cell; the key restore's edit removes the four cells of the old half_valid logic, whose register now takes new logic"
