# Hintonia-DCR

Hintonia-DCR is the drop-copy order-lifecycle reconciler of a market-access surveillance chip. It follows each
order through the order gateway's own event stream and the exchange's drop copy, and raises an alert for compliance
whenever the two disagree or either breaks the order lifecycle. It is built in ASAP7 at 850 MHz as one hardened
slice (`dcr_slice`, a quarter of a 4,096-order hashed table in four way SRAMs) placed four times under the top level
`dcr_top`, with 20 SRAM macros in all.

![placed top level](doc/images/dcr_top_placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and behaviour in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

The RTL, testbench, models, constraints and the flow through placement of both levels are in place, and the slice
has its four scan chains with a shift simulation through each. The top's own chains, clock trees, routing, GDS and
the full sign-off have not been run yet, so the design is **not signed off**. Nothing that CI runs is open; the checks that have not run yet are listed below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained throughput | at least 1,000 events per 1,000 cycles | 1,000 | testbench `+test=workload +seed=1` in signoff's bench check |
| Alert latency, uncontended | at most 15 cycles | 15 (no margin) | testbench `+test=latency +seed=2` in signoff's bench check |
| Core clock at SS, 0.63 V, 100 C | 1.176 ns | slice +126 ps with scan; top -158 ps on the scan slice (only `scan_en` into slices 2 and 3 fails), +53 ps before scan; setup slack after placement, ideal clocks | runs/slice-place-4.rst, runs/top-place-4.rst, runs/top-place-3.rst |
| Hold at FF | met | not run: no clock tree yet | |
| Slice size | about 22,000 cells | 26,501 logic cells at synthesis | runs/slice-synth-2.rst |
| Top size | about 12,000 cells | 24,389 logic cells at synthesis | runs/top-place-3.rst |
| Slice utilization | 54% at RTL freeze | 54.0% placed with scan (RTL not frozen yet) | runs/slice-place-4.rst |
| Top global route | no overflow | 0 overflow on the scan slice outline, -131.9 ps (`scan_en` only); +29.8 ps before scan | runs/top-place-4.rst, runs/top-route-1.rst |
| Channels between slices | at most 12 um | 10.21 um (pitch 166.32 um) | runs/top-place-4.rst |
| Strip aspect ratio | at least 5:1 | 6.4:1 (699.5 x 109.1 um) | runs/top-place-4.rst |
| SLVT share | at most 35% of cells | slice 7.2%, top 12.3% placed | runs/slice-place-4.rst, runs/top-place-3.rst |
| Static IR drop | 0.5% slice, 1.5% top | not run | |
| Mutants caught | 85% of 30, 70% of 20 in control logic | slice passes; top 26 of 30 and 17 of 20 | signoff mutants check, CI |

The slice (way SRAMs in two mirrored pairs, logic between and beside them, pins on the south edge):

![placed slice](doc/images/dcr_slice_placed.png)

Not run yet: gate simulation, coverage, equivalence, structure, crossings, clock trees, routing, antennas, power,
IR drop, DRC, LVS and sign-off timing at either level, flat timing across the levels, and the top's scan chains.

Known weaknesses, each listed in the records:

- Four of the top's thirty mutants survive the bench: the reset of a slice's input-register valid (the shared
  reset also empties everything it feeds), bit 2 of the scanner's pace counter (the count still reaches its end
  in the same number of steps), the ingress station's round-robin pointer (the order between different events is
  free), and the aged bit written back by a visit in slice 3, which hand-built copies of the mutant do not show and
  which still needs a test. A fifth, in slice 3's alert station, is proved equivalent only when its proof has the
  machine to itself: run beside the slice flow it was left undecided and counted as a survivor (25 of 30), so CI
  runs the mutants alone with three times the default time.

- The latency run reads exactly 15 cycles, the limit, for an event that meets a scanner slot in slice 3.
- Both levels are larger than planned: the slice by 20% since its input queue grew to sixteen entries for throughput,
  the top by a factor of two, mostly in the ingress units and alert stations.
- The top's trial global route first read -1,044 ps of setup slack: nets between slice pins ran along the routing
  row cut by the slice edge and then over the slices. A buffer under every slice input and a 10% layer reserve on
  M4 to M7 brought it to no overflow and +29.8 ps (runs/top-route-1.rst, on the 148.5 um slices). Detailed
  routing with that reserve has not been tried.
- With scan in the slice, `scan_en` (30% of the period in `func`) misses setup into the far slices by 158 ps: the
  slice's view asks 453 ps at its `scan_en` pin, which reaches 4,810 scan flops through placement buffers only
  (runs/top-place-4.rst).
- The top's own rows have no M6 straps, unlike the specification's power section, because pdngen could not
  repair the channels between them.

## Tools

The build needs Yosys (with its built-in slang reader), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator,
Icarus Verilog, KLayout, Rumur and Python 3 with pytest, and the machine's `signoff` command, which is the project's
sign-off. Only a `signoff run` that ends in `SIGNOFF PASS` counts as signed off.

## Use

    make ci           # the test command: what CI runs (47 minutes on this machine)
    make model        # Murphi models of the lifecycle and the slice pipeline (about 6 minutes, outside CI)
    make place-slice  # the slice through placement
    make place-top    # the top through placement, on the slice's views
    make scan-shift-slice  # shift through every scan chain of the placed slice
    make check-floorplan   # floorplan rules of the placed slice, and their failure on a bad copy

`build/` holds every generated file and may be a link to a cache folder.
