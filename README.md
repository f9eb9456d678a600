# Hintonia-DCR

Hintonia-DCR is the drop-copy order-lifecycle reconciler of a market-access surveillance chip. It follows each
order through the order gateway's own event stream and the exchange's drop copy, and raises an alert for compliance
whenever the two disagree or either breaks the order lifecycle. It is built in ASAP7 at 850 MHz as one hardened
slice (`dcr_slice`, a quarter of a 4,096-order hashed table in four way SRAMs) placed four times under the top level
`dcr_top`, with 20 SRAM macros in all.

![routed top level](doc/images/dcr_top_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and behaviour in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

Both levels are built through clock tree, routing, a timing repair on the routed database and GDS by `make signoff`
from committed files, and the design is **not signed off**. The slice is slice route 8 and the top is top route 5 in
runs/. Placed at the slow corner, the slice reads +16.4 ps and the top -62.9 ps (5.3% of the period, on the scan
enable into the far slice). `signoff run` ended in full on the slice with 25 checks passed, setup, hold and slew
among them, and two failed: the clock spread over the port registers (93.7 ps against 58.8 ps, behind one late
clock relay) and the static drop on VSS (0.539% against 0.5%) (runs/slice-route-8.rst). On the top it ended with 27
checks passed, IR drop (0.99% and 1.01%), hold, slew, clocks and DRC among them, and two open: setup by 15.8 ps at
three endpoints, the worst on a scan data line into slice 3, and levels on the slice's two failures
(runs/top-route-5.rst). The failing items stand in `signoff/pending` with their figures. The RTL was frozen (tag
`rtl-freeze`) with the slice placed at 54.2%; since then the retire flags cross the strip in two register stages,
and the slice's hit flags, the top's last reset stage and the ingress station's valid flag are replicated for their
loads.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained throughput | at least 1,000 events per 1,000 cycles | 1,000 | testbench `+test=workload +seed=1`, signoff bench check |
| Alert latency, uncontended | at most 15 cycles | 15 (no margin) | testbench `+test=latency +seed=2`, signoff bench check |
| Slice setup at SS, 1.176 ns | met | met, +3.6 ps (`scan_en` into an SE pin) | signoff on slice-route-8 |
| Slice hold | met | met at every corner and mode (+7.0 ps) | signoff on slice-route-8 |
| Slice slew | Liberty's 320 ps | met (worst 296.6 ps) | signoff on slice-route-8 |
| Slice placed timing | within about 5% of the period | +16.4 ps | slice-route-8 placement |
| Top placed timing | within about 5% of the period | -62.9 ps (5.3%) on `scan_en` into slice 3 alone, every other path within -0.6 ps | top-route-5 placement |
| Top setup at SS | met | -15.8 ps at 3 endpoints, the worst `scan_in[13]` along its scan line into slice 3, behind a slice input buffer | signoff slack on top-route-5 |
| Top hold | met | met at every corner and mode (+5.5 ps) | signoff slack on top-route-5 |
| Flat timing across both levels | met | setup -23.9 ps at SS (`scan_in[13]` and `scan_en` into slice 3), +183.3 ps at FF; hold +0.7 ps at SS, +5.5 ps at FF | `make own-flat-timing` on top-route-5 |
| Port registers' clock spread | within 5% of the period of the mean | slice 93.7 ps against 58.8 ps at SS, not met; top 58.0 ps against 58.8 ps in sign-off, met; flat 99.0 ps over the top's port registers at SS | signoff clocks check, `make own-clocks` |
| Slice size | about 22,000 cells | 26,501 logic cells at synthesis | runs/slice-synth-2.rst |
| Top size | about 12,000 cells | 24,389 logic cells at synthesis | runs/top-place-3.rst |
| Slice utilization | 54% at RTL freeze | 54.2% placed at the freeze, 59.4% after routing (slice-route-8) | runs/slice-route-4.rst, `make own-physical` |
| Channels between slices | at most 12 um | 10.21 um (pitch 166.32 um) | `make own-physical` on top-route-5 |
| Strip aspect ratio | at least 5:1 | 6.4:1 (699.5 x 109.1 um) | `make own-physical` on top-route-5 |
| SLVT share | at most 35% of cells | slice 6.7%, top 9.2%, routed | `make own-physical` |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.474% on VDD, 0.539% on VSS, not met; top 0.99% on VDD and 1.01% on VSS, met (1.88% in top route 4) | signoff ir check on slice-route-8 and top-route-5 |
| DRC and LVS | clean | slice: routing, DRC and LVS trace pass; top: routing, DRC, LVS trace and equivalence pass | signoff routing, drc, lvs |
| Power at the workload | reported | slice 30.3 mW; top 152.7 mW with the slices | signoff power check |
| Top slew | Liberty's 320 ps | met (worst 281.0 ps at a slice input buffer) | signoff electrical on top-route-5 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage, CI |
| Mutants caught | 26 of 30, 14 of 20 in control logic | slice 30 and 19; top 26 and 17 | signoff mutants, CI |

The slice (way SRAMs in two mirrored pairs, logic between and beside them, pins on the south edge):

![routed slice](doc/images/dcr_slice_routed.png)

Known weaknesses, each listed in the records:

- The slice's clock tree misses the spread that sign-off allows over its port registers, which are all 4,818 scan
  flops since each takes `scan_en`: a relay buffer that the post-tree step put 30 um from the leaf net that feeds it
  clocks eight leaves 106 ps late (slice route 8). Slice route 6 met 39.3 ps with the same step. The VSS drop of
  0.539% peaks at the buffer that feeds this relay. The relays' placement and size are the next change, and the slice
  and the top must then be routed again; until then the top's levels check stays open.
- The top misses setup by 15.8 ps at SS on one scan data line into slice 3 (`scan_in[13]` to its `scan_in[1]`):
  the line's seven BUFx12 repeaters end in the BUFx2 that every slice input gets (49 ps). The slice input buffers now
  leave out the scan lines, as they already leave out the enable's trunk, which is not yet run. Flat timing reads
  `scan_en` into slice 3 about 23 ps short at hundreds of SE pins, which sign-off on the views does not show, and
  the ingress station's `out_valid` into its own output register's enable is 5.4 ps short in the flow's final
  report. The top's clock spread over its port registers is 58.0 ps against 58.8 ps in sign-off.
- The top places at -62.9 ps on `scan_en` into slice 3 (5.3% of the period). The enable's trunk of eight BUFx16f
  repeaters runs 600 um at about 0.84 ps a micron with placement's average wire resistance, and the plan gives the
  strip 447 ps. The slice's view wants the enable 113.7 ps ahead of the edge at its pin, 15.7 ps more than slice
  route 6's.
- The repair on the routed database (flow/scripts/eco_route.tcl) routes again the nets of every changed cell and of
  its neighbours within half a micron, up to 658 nets in slice route 8, and a first form of it did not converge
  (193 violations after 29 iterations). Its fault case (`make eco-fault`) covers an open net on the repaired slice,
  where nothing is routed again, since the router mends such a net whenever it runs; a pin left off its wire is
  checked by the script but has no fault case.
- Slice mutant 97 (`scanner.due[3]` stuck at 0 in the scanner's urgency) survives in slice route 8's sign-off and
  needs a better test. The top's draw leaves 5, 22, 24 and 31 of the full draw and 105, 108 and 109 of the control
  draw; earlier survivors on these lines were argued out of reach of any test, and this draw's were not examined.
  The alert station's fresh-source loop and two resets (rtl/dcr_slice.sv, rtl/dcr_writeback.sv) never decide
  anything and remain in the RTL.
- The top's M7 carries power straps (a fifth of its tracks), where the layer plan gives M7 to signals and power to
  M8 and M9; the reason is in the specification's power section and the review table (row 21).
- The slice's drop analysis feeds its M6 pins as ideal supplies, so the drop along those pins between the top's M7
  straps is in neither level's share (review row 22). Sign-off's drop at the top takes every M9 strap as an ideal
  supply, so the figure rests on that model rather than on bump positions.
- The latency run reads exactly 15 cycles, the limit, for an event that meets a scanner slot in slice 3.
- Both levels are larger than planned: the slice by 20% since its input queue grew to sixteen entries for throughput,
  the top by a factor of two, mostly in the ingress units and alert stations.
- Equal registers are kept apart in two ways: the slice's hit flags by a synthesis hook that keeps every register
  named `*_copy`, the top's by keep on each register's process.

## Tools

The build needs Yosys (with its built-in slang reader), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator,
Icarus Verilog, KLayout, Rumur and Python 3 with pytest, and the machine's `signoff` command, which is the project's
sign-off. Only a `signoff run` that ends in `SIGNOFF PASS` counts as signed off.

## Use

    make ci           # the test command: what CI runs (61 to 86 minutes on this machine, beside other runs)
    make model        # Murphi models of the lifecycle and the slice pipeline (about 6 minutes, outside CI)
    make signoff      # both levels to GDS, signoff's full run of each and the project's own checks, outside CI
    make final-slice  # the slice to GDS, with the timing repair on the routed database ahead of fill
    make abstract-slice    # the slice's timing views, one corner a session, and its LEF and GDS for the top
    make final-top    # the top to GDS, on the slice's views
    make scan-shift-slice  # shift through every scan chain of the placed slice
    make check-floorplan   # floorplan rules of the placed slice, and their failure on a bad copy
    make eco-fault         # the repair on the routed slice with a net left open, which must stop

`build/` holds every generated file and may be a link to a cache folder.
