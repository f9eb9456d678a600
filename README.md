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

Both levels are built through clock tree, routing and GDS by `make signoff` from committed files, and the design is
**not signed off**. The slice is slice route 6 and the top is top route 4 in runs/. `signoff run` ended in full on
the slice with 25 checks passed and setup missed by 16.9 ps on one register path, the bypass select, whose
high-fanout nets routed 35 ps slower than global routing read them (runs/slice-route-6.rst). On the top it ended
with 25 checks passed, DRC among them now, and three failed: setup by 77.0 ps on two register paths that global
routing met, IR drop at 1.88% against 1.5% inside the slices, and slew at 19 slice input buffers, with levels open
on the slice's miss (runs/top-route-4.rst). The failing items stand in `signoff/pending` with their figures. The RTL
was frozen (tag `rtl-freeze`) with the slice placed at 54.2%; since then the retire flags cross the strip in two
register stages, a change that flat timing called for.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained throughput | at least 1,000 events per 1,000 cycles | 1,000 | testbench `+test=workload +seed=1`, signoff bench check |
| Alert latency, uncontended | at most 15 cycles | 15 (no margin) | testbench `+test=latency +seed=2`, signoff bench check |
| Slice setup at SS, 1.176 ns | met | -16.9 ps at 12 endpoints on the bypass select; every scan enable pin met | signoff on slice-route-6 |
| Slice hold | met | met at every corner and mode (+5.9 ps at FF) | signoff on slice-route-6 |
| Slice slew | Liberty's 320 ps | met (worst 319.8 ps) | signoff on slice-route-6 |
| Slice placed timing | within about 5% of the period | +17.4 ps | slice-route-6 placement |
| Top placed timing | within about 5% of the period | -133.0 ps on `scan_en` into slice 3 alone, every other path met | top-route-4 placement (runs/top-route-3.rst) |
| Top setup at SS | met | -77.0 ps, 103 endpoints: the reset spine into slice 0 and the ingress alert station into the merge | signoff slack on top-route-4 |
| Top hold | met | -1.9 ps at one event input (`gw_data[15]`) | signoff slack on top-route-4 |
| Flat timing across both levels | met | setup -107.5 ps at SS (reset into slice 0), +215.4 ps at FF; hold +4.5 ps at SS, -5.2 ps at FF | `make own-flat-timing` on top-route-4 |
| Port registers' clock spread | within 5% of the period of the mean | met in sign-off at both levels (slice 39.3 ps); flat 78.3 ps over the top's port registers at SS | signoff clocks check, `make own-clocks` |
| Slice size | about 22,000 cells | 26,501 logic cells at synthesis | runs/slice-synth-2.rst |
| Top size | about 12,000 cells | 24,389 logic cells at synthesis | runs/top-place-3.rst |
| Slice utilization | 54% at RTL freeze | 54.2% placed at the freeze, 59.1% after routing (slice-route-6) | runs/slice-route-4.rst, `make own-physical` |
| Channels between slices | at most 12 um | 10.21 um (pitch 166.32 um) | `make own-physical` on top-route-4 |
| Strip aspect ratio | at least 5:1 | 6.4:1 (699.5 x 109.1 um) | `make own-physical` on top-route-4 |
| SLVT share | at most 35% of cells | slice 7.0%, top 8.8%, routed | `make own-physical` |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.48%; top 1.87% on VDD and 1.88% on VSS inside slices 1 and 2, not met (2.58% in top route 2) | signoff ir check on slice-route-6 and top-route-4 |
| DRC and LVS | clean | slice: routing, DRC and LVS trace pass; top: routing, DRC, LVS trace and equivalence pass | signoff routing, drc, lvs |
| Power at the workload | reported | slice 30.2 mW; top 152.3 mW with the slices | signoff power check |
| Top slew | Liberty's 320 ps | 396 ps at 19 slice input buffers in the spine (SS) | signoff electrical on top-route-4 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage, CI |
| Mutants caught | 26 of 30, 14 of 20 in control logic | slice 30 and 19; top 26 and 17 | signoff mutants, CI |

The slice (way SRAMs in two mirrored pairs, logic between and beside them, pins on the south edge):

![routed slice](doc/images/dcr_slice_routed.png)

Known weaknesses, each listed in the records:

- Setup at both levels misses on high-fanout select nets that global routing reads faster than the routed wires:
  the slice's bypass select (-16.9 ps, 35 ps between the two readings; a 40 ps repair margin did not help, slice
  route 7) and, at the top, the ingress alert station's select into the merge and the reset spine into slice 0
  (-77.0 ps, where global routing read +14 ps). The flow has no repair after detailed routing: the threshold-swap
  ECO of slice route 4 left three nets open in the GDS and an incremental reroute after buffer insertion crashed.
  Fanout limits on those nets, or a replicated select register, are the next change.
- Placement and the clock-tree stage read `scan_en` into slice 3 at -133 ps: the enable's trunk runs 600 um at
  about 0.75 ps a micron with placement's average wire resistance, where the plan gives the strip 447 ps. Routed on
  upper layers with resistance-aware global routing, flat timing meets it by 2.4 ps at SS.
- The top's M7 carries power straps (a fifth of its tracks), where the layer plan gives M7 to signals and power to
  M8 and M9; the reason is in the specification's power section and the review table (row 21).
- Top route 4 was built before two fixes to the scan lines: its netlist was written again with the ports' own net
  names (the layout did not change), and `scan_out[19]` lost its port buffer there, which sign-off's electrical
  check lists. Both scripts are fixed for the next run.
- Flat timing finds the slices' registers clocked up to 60 ps before the top's mean at SS, and hold 5.2 ps short at
  one event input at FF; sign-off on the views misses the same input by 1.9 ps.
- The slice's drop analysis feeds its M6 pins as ideal supplies, so the drop along those pins between the top's M7
  straps is in neither level's share (review row 22).
- Top mutants: survivors 5, 22, 24 and 31 in the last CI run; 24 is the alert station's fresh-source loop, which a
  proof showed equivalent within the earlier time limit, and the others were shown by reasoning to be out of reach
  of any test. The fresh-source loop and two resets (rtl/dcr_slice.sv, rtl/dcr_writeback.sv) never decide anything
  and remain in the RTL.
- The latency run reads exactly 15 cycles, the limit, for an event that meets a scanner slot in slice 3.
- Both levels are larger than planned: the slice by 20% since its input queue grew to sixteen entries for throughput,
  the top by a factor of two, mostly in the ingress units and alert stations.
- The views written before this pass had no parasitics inside the slice (the extraction was never read back), so
  every earlier top run and its sign-off timed the slices too fast; the view step now stops on that
  (`make abstract-fault`).

## Tools

The build needs Yosys (with its built-in slang reader), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator,
Icarus Verilog, KLayout, Rumur and Python 3 with pytest, and the machine's `signoff` command, which is the project's
sign-off. Only a `signoff run` that ends in `SIGNOFF PASS` counts as signed off.

## Use

    make ci           # the test command: what CI runs (61 to 78 minutes on this machine, beside other runs)
    make model        # Murphi models of the lifecycle and the slice pipeline (about 6 minutes, outside CI)
    make signoff      # both levels to GDS, signoff's full run of each and the project's own checks, outside CI
    make final-slice  # the slice to GDS; abstract-slice writes its views, one corner a session
    make final-top    # the top to GDS, on the slice's views
    make scan-shift-slice  # shift through every scan chain of the placed slice
    make check-floorplan   # floorplan rules of the placed slice, and their failure on a bad copy

`build/` holds every generated file and may be a link to a cache folder.
