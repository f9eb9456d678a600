related_clocks = [["clk", "axi_clk"]]
# the top is large: its mutant proofs and runs get twenty times the default time, since three of its equivalent
# mutants are only shown so by a proof
patience = 20

# scan flops and the top's own chains go in on the placed database, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flops after floorplan and the top's four chains stitched after global placement, so the synthesized netlist has neither"

# event bits 127:106 are reserved and ignored, and AXI4-Lite address bits 1:0 are ignored (Interface, event layout
# and registers)
[[allow]]
what = "unread_input"
names = [
  "gw_data[106]", "gw_data[107]", "gw_data[108]", "gw_data[109]", "gw_data[110]", "gw_data[111]",
  "gw_data[112]", "gw_data[113]", "gw_data[114]", "gw_data[115]", "gw_data[116]", "gw_data[117]",
  "gw_data[118]", "gw_data[119]", "gw_data[120]", "gw_data[121]", "gw_data[122]", "gw_data[123]",
  "gw_data[124]", "gw_data[125]", "gw_data[126]", "gw_data[127]", "dc_data[106]", "dc_data[107]",
  "dc_data[108]", "dc_data[109]", "dc_data[110]", "dc_data[111]", "dc_data[112]", "dc_data[113]",
  "dc_data[114]", "dc_data[115]", "dc_data[116]", "dc_data[117]", "dc_data[118]", "dc_data[119]",
  "dc_data[120]", "dc_data[121]", "dc_data[122]", "dc_data[123]", "dc_data[124]", "dc_data[125]",
  "dc_data[126]", "dc_data[127]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
]
reason = "reserved event bits and byte-address bits that the interface ignores"

# the slave answers OKAY (00) or SLVERR (10) only
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR, whose low bit is 0"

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
modes = ["func", "shift"]
reason = "outside pins, each synchronized at the west end in its own clock domain; shift leaves scan_en free, so the logic behind the synchronizers is live there too"

# In func scan_en is held at 0, so no scan flop of the slices takes its scan input: scan_in carries no data there,
# and its setup is cut in func and timed in shift at the scan clock (flow/dcr_top/dcr_top.sdc). The cut makes
# scan_in read as asynchronous into the slices' scan_in pins, which their timing models clock; shift times the
# same paths against clk
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["slice[*].core.scan_in"]
modes = ["func"]
reason = "scan data into the slices' chains, unused in func where scan_en is 0; timed in shift mode"
