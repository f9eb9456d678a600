[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# macros of the top, met only by the top's testbench around the slice
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/dcr_slice/dcr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dcr_slice/dcr_slice.sdc"]

# event bus and configuration, launched by the top's spine registers
[[timing.port]]
name = ["ev_*", "time_now*", "age_threshold*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.700]

# alert stream and status, carried to the west end of the top
[[timing.port]]
name = ["al_*", "clear_done", "retired*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.700]

# scan ports, 30% of the period of their clock in either mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# functional ports in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# drivers and loads of every port; each output meets a buffer of the top close to the pin
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# scan flops and chains go in on the placed database, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flops after floorplan and stitched into four chains after global placement, so the synthesized netlist has neither"
