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

Both levels are built through clock tree, routing and GDS by `make signoff` from committed files (slice route 4 and
top route 2 in runs/), and the design is **not signed off**. `signoff run` ended in full on both levels: the slice with 25
checks passed and two failed, slack and electrical, both only on the scan enable's last net (runs/slice-route-4.rst);
the top with 24 passed and five failed, slack and electrical on scan inputs and long nets into the slices, IR drop at
the spine's SRAMs, DRC in the power grid's M6 to M8 vias, and levels, which follows the slice (runs/top-route-2.rst). Flat timing across both levels misses setup by 131.5 ps on the slices' retire
flags into the west-end counters (below). The failing items stand in `signoff/pending`
with their figures. The RTL is frozen (tag `rtl-freeze`) with the slice placed at 54.2%.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained throughput | at least 1,000 events per 1,000 cycles | 1,000 | testbench `+test=workload +seed=1`, signoff bench check |
| Alert latency, uncontended | at most 15 cycles | 15 (no margin) | testbench `+test=latency +seed=2`, signoff bench check |
| Slice setup at SS, 1.176 ns | met | -28.0 ps on `scan_en` only (48 SE pins); register paths met | signoff on slice-route-4 |
| Slice hold | met | met at every corner and mode | signoff on slice-route-4 |
| Slice slew | Liberty's 320 ps | 398 ps on the enable's last net (49 pins); elsewhere met | signoff on slice-route-4 |
| Top setup at SS | met | -47.5 ps at 17 scan inputs into the far slices; every register path met (slices as their views) | signoff slack on top-route-2 |
| Top hold | met | -6.9 ps at three scan-input endpoints; every register path met | signoff slack on top-route-2 |
| Flat timing across both levels | met | setup -131.5 ps at SS and +97.6 ps at FF, hold +28.6 and +5.0 ps (`func`) | `make own-flat-timing`, runs/top-route-2.rst |
| Port registers' clock spread | within 5% of the period of the mean | met at both levels in sign-off (slice 47.8 ps); flat with the slices 126.3 ps at SS, not met | signoff clocks check, `make own-clocks` |
| Slice size | about 22,000 cells | 26,501 logic cells at synthesis | runs/slice-synth-2.rst |
| Top size | about 12,000 cells | 24,389 logic cells at synthesis | runs/top-place-3.rst |
| Slice utilization | 54% at RTL freeze | 54.2% placed, 58.7% after routing | runs/slice-route-4.rst |
| Channels between slices | at most 12 um | 10.21 um (pitch 166.32 um) | runs/top-place-4.rst |
| Strip aspect ratio | at least 5:1 | 6.4:1 (699.5 x 109.1 um) | runs/top-place-4.rst |
| SLVT share | at most 35% of cells | slice 7.2%, top 12.5%, routed | `make own-physical` |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.47%; top 2.58% on VDD and 2.34% on VSS at the ingress SRAMs in the spine, not met | signoff ir check on slice-route-4 and top-route-2 |
| DRC and LVS | clean | slice: routing, DRC and LVS trace pass; top: routing and LVS trace pass, DRC fails in the power grid (47,340 V6 spacing and 78 M7 width markers) | signoff routing, drc, lvs |
| Power at the workload | reported | slice 30.3 mW; top check passed | signoff power check |
| Top slew | Liberty's 320 ps | 526 ps at the slices' input buffers in the spine (36 pins at SS) | signoff electrical on top-route-2 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage, CI |
| Mutants caught | 26 of 30, 14 of 20 in control logic | slice 30 and 19; top 26 to 27 and 17 | signoff mutants, CI |

The slice (way SRAMs in two mirrored pairs, logic between and beside them, pins on the south edge):

![routed slice](doc/images/dcr_slice_routed.png)

Known weaknesses, each listed in the records:

- The slice's scan enable misses setup and slew on one long net driven by a BUFx24 from the flow's repair. A binned
  enable tree (slice-route-5) cut the slew misses to 4 and met setup, but left 6 SE pins 14 ps short of hold, and
  the top was already placed on slice route 4's abstract. It is the next change.
- The slice's views give its clock pin a clock-tree path of 122 to 164 ps at the slow corner, while sign-off reads a
  mean register arrival of 202 ps, and flat timing finds 204 ps behind slice 3's pin. The top's clock taps balance
  against the views' figure. On the worst flat path, from slice 3's retire flag to the counter at the west end, the
  slice's register is clocked 133 ps after the counter's (61 ps of it that gap, the rest the spread of the top's own
  tree between the west end and its mean), and the top's part of the path takes 934 ps across the strip, against the
  441 ps that the slice's 700 ps output budget leaves it. Setup misses by 131.5 ps at SS and the port registers spread
  over 126 ps with the slices in (runs/top-route-2.rst). The taps must take the insertion that sign-off measures, and
  the retire flags need a spine register before the counters.
- The threshold-swap ECO on the routed database fixed setup but left three nets open in the GDS (the swapped
  flavours' pins miss the old wires), and an incremental reroute after inserting buffers crashed; the flow has no
  ECO stage now (runs/slice-route-1.rst, runs/slice-route-4.rst).
- Two of the top's equivalent mutants (23 and 26, both in bus-head alert stations) are only shown equivalent by a
  proof, which takes minutes; a loaded machine left 23 undecided, so CI gives the top's mutants ten times the
  default time. Survivors 5, 21 and 30 were shown by reasoning to be out of reach of any test, not by a proof, and
  the alert station's fresh-source loop (rtl/dcr_alert_station.sv) and two resets (rtl/dcr_slice.sv,
  rtl/dcr_writeback.sv) never decide anything; they remain in the frozen RTL.
- The latency run reads exactly 15 cycles, the limit, for an event that meets a scanner slot in slice 3.
- Both levels are larger than planned: the slice by 20% since its input queue grew to sixteen entries for throughput,
  the top by a factor of two, mostly in the ingress units and alert stations.
- The own clock report fails to annotate three of the enable's nets from its own SPEF, where sign-off's parasitics
  check passes; the cause is not found.
- The top's own rows have no M6 straps, unlike the specification's power section, because pdngen could not
  repair the channels between them.

## Tools

The build needs Yosys (with its built-in slang reader), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator,
Icarus Verilog, KLayout, Rumur and Python 3 with pytest, and the machine's `signoff` command, which is the project's
sign-off. Only a `signoff run` that ends in `SIGNOFF PASS` counts as signed off.

## Use

    make ci           # the test command: what CI runs (65 to 78 minutes on this machine, beside other runs)
    make model        # Murphi models of the lifecycle and the slice pipeline (about 6 minutes, outside CI)
    make signoff      # both levels to GDS, signoff's full run of each and the project's own checks, outside CI
    make final-slice  # the slice to GDS; abstract-slice writes its views, one corner a session
    make final-top    # the top to GDS, on the slice's views
    make scan-shift-slice  # shift through every scan chain of the placed slice
    make check-floorplan   # floorplan rules of the placed slice, and their failure on a bad copy

`build/` holds every generated file and may be a link to a cache folder.
