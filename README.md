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

The RTL's last change, to the aging scanner and the alert stations (commits ff8c819 to b089004, the Interface's Aging
and retirement section), came after the earlier layouts: the scanner visits ahead of its pace in free slots while its
alert queue has room, keeps two visits under way with owed revisits ahead of the next bucket, and counts owed visits
up to 255; the stations' round-robin pointer moves on every accepted transfer. Figures in the table below that name
clean-5, slice-route-9, slice-eco-4/5 or top-eco-2 are those of the old RTL's layouts (commit 9b65616 and before),
kept only where rebuild 8 has not measured the same figure.

Rebuild 8 (runs/rebuild-8.rst) lays out this RTL, and all four levels are signed off on it, each run with its figures
recorded in runs/signoff.csv: SIGNOFF PASS dcr_slice (28 checks, setup +23.9 ps, hold +8.0 ps), SIGNOFF PASS dcr_top
(29 checks, setup +12.2 ps, hold +3.2 ps), SIGNOFF PASS dcr_slice-eco (28 checks, setup +31.8 ps, hold +7.3 ps,
frozen placement kept but for four replaced spare cells) and SIGNOFF PASS dcr_top-eco (30 checks, setup +7.8 ps, hold
+5.1 ps, frozen placement kept but for the four cells of the old logic that the edit removes). The changed slice's edit keeps its
router inside the frozen slice's occupied box, and the views step checks that the changed abstract lies within the
frozen one; the changed top's edit (the key restore) was resolved again on rebuild 8's top, where a repair buffer
now stands between a moved register and its cone, and proved equal to the patched synthesis before and after layout.
The release bars (the runs that `make release` starts, with `--release`) pass on all four levels: SIGNOFF PASS
dcr_slice, dcr_top, dcr_slice-eco and dcr_top-eco, the changed top's run made after its recorded run
(runs/rebuild-8.rst). Flat timing of both levels (`make own-flat-timing`), which counts the top's port budgets
from the top's own registers as sign-off and the hand-off views do, passes in both modes on the frozen levels (setup
+12.2 ps at SS, hold +3.2 ps at FF) and on the changed ones (setup +7.8 ps, hold +5.0 ps). Rebuild 8 was made again from the
committed files on a new machine with the same flow figures, and the slice's sign-off passed again with its recorded
figures (runs/flat-budgets-1.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained throughput | at least 1,000 events per 1,000 cycles | 1,000 | testbench `+test=workload +seed=1`, signoff bench check |
| Alert latency, uncontended | at most 15 cycles | 15 (no margin) | testbench `+test=latency +seed=2`, signoff bench check |
| Aging sweep | the whole table every 2,048 cycles at full load | longest time between two visits of a bucket 1,224 cycles in the workload run, 1,988 after an alert stall, 1,946 to 1,996 with 135 revisits at full load, 2,002 with 180 revisits and no traffic, at most 2,002 over `make sweep-phase`, 2,032 with all four slices ageing at once; not met with 90 buckets of four old orders in one slice at full load on either build (its 526 visits need about 2,100 cycles; frozen 2,052 to 2,080 with new orders' keys drawn again until their bucket has room), two old orders in every bucket of every slice (4,034, changed 3,033), 1,024 orders of one slice aged at once (4,054, changed 3,040) or both streams sending into one slice (2,214) | `make sweep` (CI), `make sweep-phase` and the Interface's runs on the RTL testbench |
| Slice setup at SS, 1.176 ns | met | met, +23.9 ps | signoff on rebuild 8's slice (SIGNOFF PASS, recorded) |
| Slice hold | met | met at every corner and mode (+8.0 ps) | signoff on rebuild 8's slice |
| Slice placed timing | within about 5% of the period | +100.9 ps | rebuild 8's slice placement |
| Top placed timing | within about 5% of the period | +6.2 ps | rebuild 8's top placement |
| Top setup at SS | met | met, +12.2 ps | signoff on rebuild 8's top (SIGNOFF PASS, recorded) |
| Top hold | met | met at every corner and mode (+3.2 ps) | signoff on rebuild 8's top |
| Flat timing across both levels | met | met in `func` and `shift`: frozen levels setup +12.2 ps at SS, hold +3.2 ps at FF; changed levels setup +7.8 ps at SS, hold +5.0 ps at FF; every port budget counted from the top's own registers (check `budgets`) | `make own-flat-timing` on rebuild 8's frozen and changed levels (runs/flat-budgets-1.rst) |
| Top clock spread | within 5% of the period of the mean | signoff's clocks check passes over the top's own port registers at every corner (35.3 ps at SS, 27.2 ps at FF); flat, the top's port registers spread over 96.2 ps at SS and 73.7 ps at FF, every register of both levels 109.0 and 78.1 ps, the slices' clock pins 35.9 and 29.0 ps (the changed levels within 0.3 ps of these) | signoff clocks check and `make own-clocks` on rebuild 8 |
| Slice clock spread | within 5% of the period of the mean | port registers 15.0 ps at SS and 15.3 ps at FF (changed slice 15.4 and 15.4 ps); signoff clocks check passes | signoff on rebuild 8's slices |
| Slice size | about 22,000 cells (plan) | 26,345 logic cells at synthesis, by unit in the specification | slice-route-9 synthesis |
| Top size | about 12,000 cells (plan) | 24,293 logic cells at synthesis | clean-5 synthesis (as clean-2 to clean-4 and top route 6) |
| Slice outline | at most 13,320 um2 | 13,320 um2 (156.114 x 85.32 um) | signoff goals |
| Slice utilization | 54% at RTL freeze | 58.4% after routing (changed slice 59.0%) | `make own-physical` on rebuild 8's slices |
| SLVT share | at most 35% of cells | frozen: slice 5.6%, top 10.8%; changed: slice 5.8%, top 10.8%; routed | `make own-physical` on rebuild 8's frozen and changed levels |
| Slice static IR drop | 0.5% | 0.37% on VDD, 0.36% on VSS (changed slice the same) | signoff ir on rebuild 8's slices |
| Slice DRC and LVS | clean | DRC, routing and LVS trace pass | signoff on rebuild 8's slice |
| Top outline | at most 76,304 um2, strip at least 5:1 | 699.52 x 109.08 um (76,303 um2), 6.41:1, channels 10.21 um | `make own-physical` on rebuild 8's frozen and changed tops |
| Top static IR drop | 1.5% | 1.01% on VDD, 1.03% on VSS | signoff ir on rebuild 8's top |
| Top DRC and LVS | clean | DRC, routing, LVS trace and equivalence pass | signoff on rebuild 8's top |
| Power at the workload | reported | slice 30.8 mW, top 155.2 mW with the slices | signoff power check on rebuild 8 |
| Changed slice (cancel on disconnect) | every frozen target holds, signed off | signed off on rebuild 8: SIGNOFF PASS dcr_slice-eco, 28 checks, setup +31.8 ps, hold +7.3 ps, frozen placement but for four replaced spares, equiv, rtl, DRC, LVS, IR, gatesim, mutants (lock check N/A in the moved clone); earlier: slice ECO 4 and 5 on the old RTL | signoff on rebuild 8's changed slice, recorded |
| Changed top | every frozen target holds, signed off | signed off on rebuild 8: SIGNOFF PASS dcr_top-eco, 30 checks, setup +7.8 ps, hold +5.1 ps, power 155.7 mW with the slices, frozen ports, pins, pin order, outline and placement but for four removed cells, levels, equiv, rtl, DRC, LVS, IR, gatesim, mutants; earlier: top ECO 2 on the old RTL | signoff on rebuild 8's changed top, recorded |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage, CI |
| Mutants caught | 26 of 30, 14 of 20 in control logic | rebuild 8: slice 29 and 19 (changed slice the same), survivors 24 and 96; top 26 and 18, survivors 5, 23, 30, 31, 105 and 108; changed top 27 and 19, survivors 5, 23, 25 and 106 | signoff mutants in the release runs and the changed top's recorded run |
| CI time | about 20 minutes | 27.0 minutes in a clean clone with an empty HOME (commit 79681ba), 20 of 20 parts passed, beside a sign-off run of four threads and layout steps of ten; 20.5 minutes on an otherwise idle machine (commit f096010) | `.ci/run` |

The slice (way SRAMs in two mirrored pairs, logic between and beside them, pins on the south edge):

![routed slice](doc/images/dcr_slice_routed.png)

Known weaknesses, each listed in the records:

- No `make signoff` has run to its end. Clean rebuild 3's was stopped by a watcher of the run's own making, and its top
  was signed off by hand in the clone (27 passed, levels and record failed). Clean rebuild 4's top stopped at the
  repair on the routed database with 362 routing violations that the router's stale state left (runs/top-repair-1.rst,
  fixed). Clean rebuild 5 is not finished, and its build folder is lost. Clean rebuild 6 had not ended at the
  session's end. The whole run takes about eight hours on the earlier machine and about twice that on the later one, so it
  is made to go on where it stopped. The top now repeats from placement through global routing, and clean rebuild 6's detailed
  routing and its repair gave clean rebuild 5's figures and the same missing access point (not compared byte for
  byte); the repair's second router run in a fresh session then stopped on another pin in clean rebuild 6 where it had
  routed clean in clean rebuild 5, so that run does not repeat, and the Makefile runs the step a third time. Why the router finds no access point on an
  untouched pin after a repair or the change's edit (a scan-enable pin in clean rebuilds 4 and 5's repairs, a data
  pin in clean rebuild 5's edit) is not known; the step's second run in a fresh session routes it. In a clone, sign-off's lock check had no locked files beside it to compare (N/A);
  in this checkout it passes.
- The aging sweep takes longer than 2,048 cycles where a slice's sweep raises more scanner alerts than its bus's key
  restore passes in that time (one every fourth cycle frozen, every third cycle changed), where a slice's sweep needs
  more visits than the slots that events leave at full load carry (about one every four cycles), and where both
  streams send into one slice. On this RTL's testbench: 90 buckets of four old orders in one slice at full load on
  both builds, whose 526 visits need about 2,100 cycles (on the frozen restore 2,077 to 2,101 cycles from turning old
  with new orders' keys drawn again until their bucket has room, and 2,045 to 2,069 without traffic); two old orders
  in every bucket of every slice, 3,997 to 4,034 cycles and 702 to 728 events per 1,000 cycles frozen, 3,000 to 3,033
  cycles and 836 to 856 events changed, both streams refused for at most 8 and 5 cycles in a row (review row 45);
  1,024 orders of one slice aged at once, 4,054 cycles (changed 3,040); both streams sending into one slice, up to
  2,214 cycles between visits on both, with the crowded buckets last in the sweep. An alert port that drains slowly
  for long can still build a count of 255 owed visits, whose repayment holds a slice at one event every four cycles
  (Design review, row 64). The Interface's Aging and retirement section gives every case with its run, and the
  change's text gives the changed restore's.
- With one old order in every bucket of all four slices (as after a cancel on disconnect of a large session), the
  frozen design accepts 938 to 947 events per 1,000 cycles, with sweeps of up to 2,016 cycles from turning old
  (`+test=workload +age_stagger=0`, seeds 1 to 4). The frozen bench's default workload ages the two slices of each
  bus 2,500 cycles apart and reads 1,000. The change's RTL patch shortens the restore to three cycles and keeps 1,000
  events with sweeps of up to 1,590 cycles (the change's `+test=workload`, seeds 1 to 4), and the changed top's
  layout carries it.
- The change's bench widens its model's window for when an event is processed by the cycles the streams were
  held. A probe on the frozen restore saw events wait up to 85 cycles in a slice's queue beyond those held cycles,
  more than the 64 the model allows; no model error followed on seeds 1 to 8, and with the changed restore the
  longest wait was 24 cycles in the workload and 60 in the backpressure run. The bench sees only the ports, so the
  bound is reasoned, not checked. The aged flag's allowance is not widened.
- The hand-off timing models (`make views`) carry the derates by a shift of each arc to its port's worst path in
  the session that writes it. At ports whose paths stay in the top, model and flat timing then agree by
  construction, so `make views-check` (each arc within 10 ps of flat, the early copies' clock-to-output arcs against
  flat earliest arrival among them) tests the models there only through the scan ports, which reach into the
  slices. Output tables are exact at the constraints' load only. On rebuild 8's levels views-check passes at FF
  (112 arcs, 22 early) and fails at SS (7 of 112 arcs) and TT (2): the scan ports' arcs through the slices differ
  from flat by up to 17.2 ps (`scan_in[0]` hold at SS), and the early clock-to-output arc of `scan_out[0]` reads
  12.5 ps late at SS and 10.6 ps at TT. On the changed levels the same check fails at SS (8 of 112 arcs, `scan_en`
  setup among them) and TT (2). The cause has not been found. The slice
  views that the top is built and signed off on (`build/dcr_slice`) are still written without the derates, so
  sign-off of the top is optimistic at the slice pins by about 5% of the slices' own delays; flat timing, which
  derates every cell and net, meets.
- The patched checker is written in the hand-written slice edit's form, so that the edit proves equal to it with every
  register free. That form equals the checker's first, plainer form only while no way holds a gateway state of 7
  and the hit flags' copies agree with at most one hit (the properties that slice ECO 3's proof assumed); its own
  behaviour rests on the bench, the patched Python model's tests and the Murphi model of the lifecycle. In ways 2 and
  3 its written drop-copy state takes its correction in the allocate branch too, as the frozen nets that the edit
  reads there do. The slice edit's taps are net names of the frozen database, which four clean rebuilds reproduced.
  The three earlier attempts at the slice's edit (runs/slice-eco-1.rst, runs/slice-eco-2.rst) failed.
- The bench cannot be compiled by Icarus, so `make gate-sim` runs the bench on the RTL in Verilator and replays its
  ports on the routed netlists in Icarus, comparing every output at every clock edge. The netlist side's SRAM models
  start with every word at zero, as Verilator starts the RTL's: with unknown words, the changed top's netlist turned a
  drop-copy session's never written last sequence number, which its seen bit masks in the RTL, into an unknown chip
  enable and unknown ready outputs (rebuild 8, runs/rebuild-8.rst). The replay therefore does not show how the
  netlist treats unwritten words. Only short runs were made at
  gate level (about ten cycles a second), and no timing is simulated.
- Mutants that survive on rebuild 8's tops: 5 (the reset of slice 3's input valid), argued, not proved, to be out of
  reach at the top; 23 (the ingress station's round-robin pointer bit 0 held at 1 in its next pick), which changes
  which source is served first, an order that the interface leaves open; 30 on the frozen top (slice 3's scanner
  counting owed visits on the wrong cycles), which the traffic into slice 3 alone (`+test=hot_slice +seed=4`) catches
  and which therefore runs in the changed top's list; 31 (slice 1's owed revisit count bit 1 held at 0), not yet
  answered by a test. `make mutant-proofs` has cases for the lines of 105 and 108 (and of the changed top's 25 and 106),
  each proving one reading of the mutant (the source and round-robin step that the case names) equivalent; its
  fourth case, an old survivor of the scanner's pace counter, no longer proves on this RTL (the mended scanner reads
  that bit), and that mutant is not among rebuild 8's survivors, so the target fails until the case is replaced.
- Flat, the top's port registers spread over 96.2 ps at SS on rebuild 8 (the slices' port registers among them),
  more than 5% of the period, where sign-off, which counts only the top's own registers, passes its clocks check
  (35.3 ps). The slices' clock pins came out 35.9 ps apart at SS and 29.0 ps at FF (clean rebuild 5: 9.7 and 13.4).
- The slice's regions were balanced on placement estimates with M5's resistance. After routing the right channel
  reads 20 ps after the centre (286.6 against 266.7 ps, flow's extraction at SS), which the spread still allows.
  Global routing's hold repair in slice route 9 added 1,002 buffers (slice route 8: 7), 654 of them in the centre, and
  the cause has not been found.
- The slice's first repair after routing met setup on its estimates and lost 20 ps in rerouting. The flow now runs a
  second round from the filled database with 30 ps of margin whenever the final report shows negative setup, as slice
  route 9 did by hand with the same settings.
- The top's taps hold the top's own tree back by three BUFx4, so its registers are clocked at about 540 ps (estimate
  at the clock tree stage), since the slice's insertion rose to 220.5 ps at SS with the region tree.
- The repair on the routed database (flow/scripts/eco_route.tcl) routes again the nets of every changed cell and of
  its neighbours within half a micron. Its fault case (`make eco-fault`) covers an open net; a pin left off its wire
  is checked by the script but has no fault case.
- The region script of the slice's clock tree accepts exactly four way SRAMs, the frozen design's count.
- The top's M7 carries power straps (a fifth of its tracks), where the layer plan gives M7 to signals and power to
  M8 and M9; the reason is in the specification's power section and the review table (row 21).
- The slice's drop analysis feeds its M6 pins as ideal supplies, so the drop along those pins between the top's M7
  straps is in neither level's share (review row 22). Sign-off's drop at the top takes every M9 strap as an ideal
  supply, so the figure rests on that model rather than on bump positions.
- The latency run reads exactly 15 cycles, the limit, for an event that meets a scanner slot in slice 3.
- Both levels are larger than planned, by the units that the specification's cell counts explain.
- Equal registers are kept apart in two ways: the slice's hit flags by a synthesis hook that keeps every register
  named `*_copy`, the top's by keep on each register's process.
- The proofs of the last RTL changes compare stored copies of the modules before and after each change
  (tests/proofs), which go stale if those modules change again.

## Tools

The build needs Yosys (with its built-in slang reader), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Verilator,
Icarus Verilog, SymbiYosys (`sby`) with its solvers, KLayout, Rumur and Python 3 with pytest, and the machine's
`signoff` command, which is the project's sign-off. Only a `signoff run` that ends in `SIGNOFF PASS` counts as
signed off.

## Use

    make ci           # the test command: what CI runs (about 17 to 24 minutes in a clean clone)
    make model        # Murphi models of the lifecycle and the slice pipeline (about 6 minutes, outside CI)
    make signoff      # both levels and the change to GDS, signoff's full run of all four and the project's own
                      # checks, outside CI (about eight hours); started again in the same folder it goes on where
                      # it stopped, and a level's sign-off that passed is run again only when what it reads changed
    make release      # signoff's release bars on the four configurations, beside each other, once all have passed
    make final-slice  # the slice to GDS, with the timing repair on the routed database ahead of fill
    make abstract-slice    # the slice's timing views, one corner a session, and its LEF and GDS for the top
    make final-top    # the top to GDS, on the slice's views
    make scan-shift-slice  # shift through every scan chain of the placed slice
    make check-floorplan   # floorplan rules of the placed slice, and their failure on a bad copy
    make eco-fault         # the repair on the routed slice with a net left open, which must stop
    make balance-fault     # the slice's clock balancing with an insertion that adds nothing, which must stop
    make proofs       # proofs of the last RTL changes, and make proofs-fault on a wrong change, which must fail
    make eco-src      # the frozen sources with the change's patches applied, in build/eco/src
    make eco-test-model eco-lint   # the patched Python model's tests, and lint of the patched RTL
    make eco-slice    # the change on the frozen routed slice: the hand-written patch, its proof, edit, routing,
                      # two repair rounds, GDS (ECO_PATCH_SOURCE=diff for the cone diff of slice ECO 1)
    make eco-slice-hand-proof   # the hand-written patch and its proof against the patched synthesis
    make eco-slice-cut     # the change's edit cut at the checker's kept signals (slice ECO 2; fails, unproved)
    make eco-top      # the changed slice's views, the key restore's edit of the frozen top, repair, GDS
    make gate-sim     # the bench's ports replayed on the routed netlists in Icarus (GATE_SRC, GATE_*_DB, GATE_TESTS)
    make views        # hand-off views of each level (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode)
    make views-check  # the top's timing models against flat timing at sample ports of every interface
    make pin-orders-check PIN_DB=...  # the neighbours' pin orders of a database against doc/pins

`build/` holds every generated file and may be a link to a cache folder.
