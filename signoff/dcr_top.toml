include = "signoff/dcr_top.limits.toml"
design = "designs/dcr_top.json"
related_clocks = [["clk", "axi_clk"]]
# the top is large: its mutant proofs and runs get ten times the default time, since two of its equivalent
# mutants are only shown so by a proof
patience = 10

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

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/dcr_top/dcr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dcr_top/dcr_top.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized at the west end in its own clock domain"
