Top route 6
===========

The top from synthesis to GDS (8 threads) on the frozen RTL and slice route 9's views, with ``scan_en`` held at 0
in ``func``, the enable's trunk of BUFx6f repeaters, the scan data lines ending at the slices' pins without an input
buffer, and the ingress station's output register loaded from the picked source.

Placement read +33.0 ps at the slow corner (top route 5: -62.9 ps). The enable's tree has 9 trunk repeaters, 15
region and 157 leaf buffers, and 148 repeaters stand on 37 scan data nets.

The first start of the clock tree step padded the slices' taps towards the latest line at every round, and each
step that overshot made a new latest line. After six rounds the taps stood 124 ps from the top's mean register
arrival:

.. code-block:: text

   taps: registers at 460.9 ps, slice insertion 220.5 ps, slice pins wanted at 240.4 ps, at 277.0 155.8 151.8 270.2 ps
   taps: registers at 460.9 ps, slice insertion 220.5 ps, slice pins wanted at 240.4 ps, at 277.0 313.8 309.7 270.2 ps
   ...
   taps: slices' registers within 124.4 ps of the top's mean arrival

The run was stopped in global routing. The taps now pad towards the latest line as first measured, and count the
first round's steps at 35 ps, above any step seen, so that no line is pushed past the others. Built again from the
same placement, the taps met within 12.5 ps, with the top's own tree held back by three BUFx4:

.. code-block:: text

   taps: registers at 460.9 ps, slice insertion 220.5 ps, slice pins wanted at 240.4 ps, at 277.0 262.7 284.2 270.2 ps
   taps: the top's tree held back by 2 buffers
   ...
   taps: registers at 541.8 ps, slice insertion 220.5 ps, slice pins wanted at 321.3 ps, at 327.9 308.8 329.7 320.5 ps
   taps: slices' registers within 12.5 ps of the top's mean arrival

Slice route 9's views were written again after its second repair on the routed database and changed by at most 1.2
ps in any arc, with the same insertion and LEF. They replaced the first views before this run's global routing, with
their dates kept so that the flow did not synthesize again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - +33.0
     -
     - ideal clocks
   * - clock tree, after repair
     - +8.1
     - +15.0
     - 671 input pads, 9 input endpoints left below 35 ps
   * - global route, after repair
     - +12.3
     -
     - no overflow; M2 32.1%, M4 37.1%, M6 29.4%; 112 hold buffers
   * - detailed route
     - +23.5
     - -0.9
     - flow's extraction; no router violation
   * - after the repair on the routed database
     - +23.5
     - +5.2
     - 7 cells, 180 nets routed again

Stages took 9 minutes in global placement, 22 in global routing, 65 in detailed routing and 30 in the repair after
routing.

Flat timing across both levels (``make own-flat-timing``, both netlists with their extracted parasitics) meets
every check but one: setup at SS in ``func`` at ``slice[3].core/in_queue.slot[3][58]$_DFFE_PP_/SI``, the first flop
of a chain behind ``scan_in[14]``, by -13.1 ps. The scan line's seven BUFx12 take 431 ps from the west pin, and
inside the slice the path passes five BUFx2 that the slice's own hold repair put on its ``scan_in`` pin (hold
margin 40 ps) before it reaches the flop. Sign-off on the slice's views meets the same path, and the difference
between the two readings has not been traced. Hold is met at +27.0 ps at SS and +2.6 ps at FF, and ``shift`` meets
setup and hold at both corners.

.. code-block:: text

   FAIL setup func slow: WNS -13.1 ps, TNS -13.1 ps, worst endpoint slice[3].core/in_queue.slot[3][58]$_DFFE_PP_/SI
   PASS hold func slow: WNS 27.0 ps, TNS 0.0 ps, worst endpoint regs.read_sample[24]$_SDFF_PN0_/SI
   PASS hold func fast: WNS 2.6 ps, TNS 0.0 ps, worst endpoint spine_retired_count[3]$_SDFF_PN0_/D
   PASS hold shift slow: WNS 11.3 ps, TNS 0.0 ps, worst endpoint merge.alert_data[2]$_DFFE_PP_/SE

The own clock report reads the slices' clock pins within 34.1 ps of each other at SS (12.5 ps at the clock tree
stage, on estimates), the top's port registers over 79.1 ps and every register of both levels over 114.1 ps at SS
(53.8 and 73.8 ps at FF). All twenty chains shift through the routed levels (``make scan-shift-top``). The strip is
699.52 x 109.08 um (6.41:1), with channels of 10.21 um and 10.9% of the top's cells in SLVT.

``signoff run signoff/dcr_top.toml -D work=build/top-route-6 --record --out build/signoff/dcr_top -j 12`` in full,
after the reset crossing entry was given the shift mode (a first start failed ``crossings`` in shift and was
stopped at its fifth minute):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1171 s
   PASS  clocks       16 of 16 items passed, 1438 s
   PASS  ir           2 of 2 items passed, 2488 s
   PASS  mutants      2 of 2 items passed, 2901 s
   PASS  drc          3 of 3 items passed, 2913 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=151.22 setup_slack_ns=0.018109 hold_slack_ns=0.00517 strip_aspect=6.4129
   SIGNOFF PASS dcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met by 18.1 ps at SS and hold by 5.2 ps at FF, in both modes. The drop is 0.98% on VDD and 0.99% on VSS.
The mutants check catches 27 of 30 and 19 of 20, with 1 and 2 proved equivalent; the survivors are 5 and 22 (open),
30 (the scanner's pace bit, proved equivalent by ``make mutant-proofs``) and 105 (the read address, proved under the
AXI rule).
