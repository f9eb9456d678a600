Runs
====

Setup WNS and TNS are at the slow corner and hold is the worst over the corners. Placement runs use ideal clocks and
parasitics estimated from placement; routed runs give sign-off's figures, with extracted parasitics and propagated
clocks, where sign-off was run. Overflow is that of global routing, or of a trial global route, else global
placement's own estimate of overflowed tiles. The DRC column counts the router's markers for routed runs and
placement violations otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 10 10 18 10 22

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - Slice stand-in 1
     - detailed placement
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - stand-in logic
   * - Slice synthesis 1
     - synthesis
     -
     -
     -
     -
     -
     - 2969 um2 of cells
   * - Slice placement 1
     - detailed placement
     - +69.7
     - 0
     - -5.3
     - 0 (trial route), 7.9% of tiles estimated
     - 0
     - 2894 um2, 52.6%
   * - Top synthesis 1
     - synthesis
     -
     -
     -
     -
     -
     - 3084 um2 of cells
   * - Top placement 1
     - detailed placement
     - +65.4
     - 0
     - -5.5
     - 0 (trial route), 68% of tiles estimated
     - 0
     - 3536 um2, 18.5% with the slices
   * - Slice placement 2
     - detailed placement, views
     - +117.2
     - 0
     - -5.4
     - not routed
     - 0
     - 2903 um2, 52.8%
   * - Top placement 2
     - detailed placement
     - +50.0
     - 0
     - -5.5
     - not routed, 68% of tiles estimated
     - 0
     - 3530 um2, 18.5% with the slices
   * - CI flow check 1
     - detailed placement, checks
     - +117.2
     - 0
     - -5.4
     - not routed
     - 0
     - 2903 um2, 52.8%
   * - Slice synthesis 2
     - synthesis
     -
     -
     -
     -
     -
     - 3660 um2 of cells
   * - Slice placement 3
     - detailed placement, views
     - +103.4
     - 0
     - -5.5
     - 0 (trial route)
     - 0
     - 3576 um2, 52.8%
   * - Top placement 3
     - detailed placement
     - +53.3
     - 0
     - -5.5
     - 0 after 42 repair iterations (trial route), 69% of tiles estimated
     - 0
     - 3565 um2, 17.5% with the slices
   * - `slice-place-4 <slice-place-4.rst>`_
     - detailed placement, scan stitched
     - +126.4
     - 0
     - -0.8
     - not routed
     - 0
     - 3955 um2, 54.0%
   * - `top-route-1 <top-route-1.rst>`_
     - trial global route
     - +29.8 (routed), +52.4 (placed)
     - 0
     - -5.4
     - 0 after 3 repair iterations (trial route), 7 in the first pass
     - 0
     - 3734 um2, 18.3% with the slices
   * - `top-place-4 <top-place-4.rst>`_
     - detailed placement, trial global route
     - -158.2 (placed), -131.9 (routed)
     - -223.5 (placed), -163.7 (routed)
     - -5.7
     - 0 (trial route)
     - 0
     - 3729 um2, 17.8% with the slices
   * - `slice-route-1 <slice-route-1.rst>`_
     - GDS, full sign-off
     - -18.3
     - -429.3
     - -19.5
     - 0
     - 0
     - 4255 um2 of cells, 76.1% with the SRAMs
   * - `top-trial-1 <top-trial-1.rst>`_
     - global route, on views from slice route 1's clock tree
     - -29.9 (global route)
     - -1785
     - -6.3 (clock tree stage)
     - 0
     - not routed
     - not recorded
   * - `slice-route-3 <slice-route-3.rst>`_
     - routed, ECO, stopped before GDS
     - -32.6 (flow, extracted)
     - not recorded
     - +1.5 (flow, extracted)
     - 0
     - 0
     - not recorded
   * - `slice-route-4 <slice-route-4.rst>`_
     - GDS, full sign-off
     - -28.0
     - -734.2
     - +8.1
     - 0
     - 0
     - 4303 um2 of cells, 76.4% with the SRAMs
   * - `slice-route-5 <slice-route-5.rst>`_
     - GDS, sign-off timing only
     - +25.0
     - 0
     - -14.4
     - 0
     - 0
     - not recorded
   * - `top-route-2 <top-route-2.rst>`_
     - GDS, full sign-off, own reports
     - -47.5 (sign-off), -131.5 (flat)
     - -269.6 (sign-off), -73,486 (flat)
     - -6.9 (sign-off), +5.0 (flat)
     - 0
     - 0 router, 47,418 judged DRC markers
     - 21.4% of the core less the slices and SRAMs
   * - `top-trial-2 <top-trial-2.rst>`_ (trials 2 and 3)
     - detailed placement; trial 3 to the clock tree
     - -361.4 (trial 2), -179.6 (trial 3), -61.6 (trial 3, clock tree)
     - -25,242 (trial 2), -1,118 (trial 3)
     - +15.0 (trial 3, clock tree)
     - not routed
     - 0
     - 639,266 um (trial 2) and 431,029 um (trial 3) of placed wire length
   * - `slice-route-6 <slice-route-6.rst>`_
     - GDS, full sign-off
     - -16.9
     - -112.2
     - +5.9
     - 0
     - 0
     - 4333 um2 of cells, 76.7% with the SRAMs
   * - `top-route-3 <top-route-3.rst>`_
     - global route, stopped
     - -133.0 (placed), +10.8 (global route)
     - -133.0 (placed)
     - -93.7 (clock tree), -61.6 (global route)
     - 0
     - not routed
     - 342,829 um of placed wire length
   * - `slice-route-7 <slice-route-7.rst>`_
     - GDS, no sign-off
     - -18.9 (flow's final report), +18.3 (global route)
     - -119.8 (flow's final report)
     - not recorded
     - 0
     - 0
     - not recorded
   * - `top-route-4 <top-route-4.rst>`_
     - GDS, full sign-off, own reports
     - -77.0 (sign-off), -107.5 (flat), -133.0 (placed), +14.0 (global route)
     - -2,978 (sign-off), -7,290 (flat)
     - -1.9 (sign-off), -5.2 (flat)
     - 0
     - 0 router
     - 21.7% of the core less the slices and SRAMs
   * - `top-trial-4 <top-trial-4.rst>`_
     - global route, stopped
     - -56.5 (placed), +4.6 (clock tree), +10.8 (global route)
     - -60.1 (placed)
     - +15.0 (clock tree), +14.7 (global route)
     - 0
     - not routed
     - not recorded
   * - `slice-route-8 <slice-route-8.rst>`_
     - GDS, repair after routing, full sign-off
     - +3.6 (sign-off), +16.4 (placed), -9.1 (before the repair after routing)
     - 0 (sign-off)
     - +7.0 (sign-off), -10.8 (before the repair after routing)
     - 0 (704 in a first global route at the stock adjustment)
     - 0
     - 4360.5 um2 of cells
   * - `top-route-5 <top-route-5.rst>`_
     - GDS, repair after routing, full sign-off, own reports
     - -15.8 (sign-off), -23.9 (flat), -62.9 (placed), +3.6 (global route)
     - -34.8 (sign-off), -12,784 (flat)
     - +5.5 (sign-off), +0.7 (flat)
     - 0
     - 0 router
     - 22.7% of the core less the slices and SRAMs; 4793.5 um2 of cells
   * - `top-trial-5 <top-trial-5.rst>`_
     - detailed placement, on slice route 8's views
     - +24.4 (placed)
     - 0 (placed)
     -
     - not recorded
     - 0
     - the frozen RTL with scan_en held at 0 in func
   * - `slice-route-9 <slice-route-9.rst>`_
     - GDS, two repairs after routing, full sign-off, own reports
     - +4.3 (sign-off), +83.6 (placed), -25.3 (before the repair after routing)
     - 0 (sign-off)
     - +6.6 (sign-off), -1.4 (before the repair after routing)
     - 0
     - 0
     - 4258.9 um2 of cells
   * - `top-route-6 <top-route-6.rst>`_
     - GDS, repair after routing, full sign-off, own reports
     - +18.1 (sign-off), -13.1 (flat), +33.0 (placed), +12.3 (global route)
     - 0 (sign-off), -13.1 (flat)
     - +5.2 (sign-off), +2.6 (flat)
     - 0
     - 0 router
     - 22.7% of the core less the slices and SRAMs; 4785 um2 of cells
   * - `clean-1 <clean-1.rst>`_
     - make signoff from a clean clone of c9ccfb5: slice to GDS and views, top to global routing
     - slice as slice route 9; top +7.3 (clock tree, estimates)
     - 0 (slice)
     - slice as slice route 9
     - top 793 (global routing failed)
     - slice 0
     - slice byte for byte slice route 9
   * - `slice-eco-1 <slice-eco-1.rst>`_
     - the change's edit on slice route 9; global routing crashed (incremental) or overflowed (afresh), detailed
       routing stopped
     - not reached
     - not reached
     - not reached
     - 7,139 (afresh), 7,592 (congestion left to detailed routing)
     - 51,800 after the first pass, 43,508 at 70% of the second
     - 4,255 cells added, 2,856 swept
   * - `top-trial-6 <top-trial-6.rst>`_
     - trials 6 to 9 of the top's global placement, from clean rebuild 1's pin placement to global routing
     - +16.4 (trial 7), +11.1 (trial 8) after global routing's repair
     -
     -
     - 0 in trials 7, 8 and 9; trial 6 stopped in placement
     -
     - routability mode off and a partial blockage at the mouth (trial 9, committed)
   * - `slice-eco-2 <slice-eco-2.rst>`_
     - the change's edit cut at the checker's kept signals, by simulation and proof; not applied to the layout
     - not reached
     - not reached
     - not reached
     -
     -
     - 2,889 to 3,373 cells new, 105 of 406 endpoints unproved
   * - `clean-2 <clean-2.rst>`_
     - make signoff from a clean clone (brought to d38fe3a): both levels to GDS, second repair on the top, sign-off,
       own reports
     - top +16.0 (flow, after the second repair), +6.6 (flat), +32.2 (placed), +18.3 (global route); slice as slice
       route 9
     - 0
     - top +5.6 (flow), +5.6 (flat)
     - 0
     - 0 router
     - slice byte for byte slice route 9 (netlist, DEF, views); top 22.8% of the core less the slices and SRAMs
   * - `views-derate <views-derate.rst>`_
     - hand-off timing models with the derates, on clean rebuild 2's databases
     - views-check 0 of 90 arcs beyond 10 ps at SS, TT and FF (was 84, 80 and 78)
     -
     -
     -
     -
     - model less flat -7.0 to +7.1 ps
   * - `slice-eco-3 <slice-eco-3.rst>`_
     - the change written by hand against the frozen slice's nets, proved; not applied to the layout
     - +4.5 (estimate after repair)
     -
     - +30.5 (estimate)
     -
     -
     - 288 cells new, 0 of 5,510 points unproved under two bucket properties
   * - `top-eco-1 <top-eco-1.rst>`_
     - the key restore's edit on clean rebuild 2's top with the frozen slice's views; repair's rerouting stopped
       for want of memory
     - +16.0 (after the edit)
     -
     - +1.5 (after the edit)
     - 0 (incremental)
     - 0 router after the edit
     - 6 cells added, 4 removed, proved at 6,094 points
   * - `gate-sim-1 <gate-sim-1.rst>`_
     - the bench's ports replayed on the routed netlists of clean rebuild 2
     -
     -
     -
     -
     -
     - 4 runs, 0 mismatches; fault cases fail
   * - `gate-sim-2 <gate-sim-2.rst>`_
     - the change's directed run and the sequence run replayed on slice ECO 4 and top ECO 2
     -
     -
     -
     -
     -
     - 2 runs, 0 mismatches
   * - `clean-3 <clean-3.rst>`_
     - make signoff from a clean clone of 68ac6aa, nothing brought in; the top's sign-off stopped and restarted by
       hand
     - top +22.4 (flow, after the second repair), +6.6 (flat), +15.8 (global route); slice as slice route 9
     - 0
     - top +6.7 (flow), +6.7 (flat)
     - 0
     - 0 router
     - slice byte for byte slice route 9 (netlist, DEF); a new top, 22.8% of the core less the slices and SRAMs
   * - `slice-eco-4 <slice-eco-4.rst>`_
     - the hand-written change routed in slice route 9, two repair rounds, GDS
     - +3.5 (flow)
     - 0
     - +8.1 (flow)
     - 0 (incremental)
     - 0 router
     - 385 cells added, 5 removed, 64 resized, no frozen cell moved
   * - `top-eco-2 <top-eco-2.rst>`_
     - the key restore's edit on clean rebuild 3's top with the changed slice's views, repair, GDS
     - +22.3 (flow)
     - 0
     - +5.3 (flow)
     - 0 (incremental)
     - 0 router
     - 78 cells added, 4 removed, no frozen cell moved
   * - `clean-4 <clean-4.rst>`_
     - make signoff in a fresh clone of a28d3b2: the slice as slice route 9 a fourth time, signed off; the top's
       routed repair stopped on 362 routing violations
     - +4.3 (slice)
     -
     - +6.6 (slice)
     -
     - 362 at the top's repair
     - slice SIGNOFF PASS; no top
   * - `slice-eco-5 <slice-eco-5.rst>`_
     - the hand-written change routed in slice route 9, one repair round with the second round's moves, GDS
     - +6.9 (flow)
     - 0
     - +6.4 (flow)
     - 0 (incremental)
     - 0 router
     - 388 cells added, 4 removed (spares), 62 resized, no frozen cell moved
   * - `top-repair-1 <top-repair-1.rst>`_
     - clean rebuild 4's routed top: its repair after routing run again, the router in a fresh session after DRT-1231;
       the tree step run twice with the relays in name order
     - -0.4 (flow, after the repair)
     - -0.4
     - +6.5 (flow)
     - 0 (incremental)
     - 0 router (362 in the run's own session)
     - the same 13 cells as in clean rebuild 4; the tree step's database the same in both runs
   * - `clean-5 <clean-5.rst>`_
     - make signoff in a fresh clone (ebf62b7, then to 2fd46f0): the slice as slice route 9 a fifth time and the
       changed slice as slice ECO 5; a new top, repeatable to global routing, its routed repair run again in a fresh
       session after DRT-1231; ended in failure on the changed top's edit
     - +16.3 (top, flow)
     - 0
     - +5.0 (top, flow)
     - 0
     - 0 router (top); the changed top's edit stuck at 162 before 2fd46f0
     - SIGNOFF PASS dcr_slice, dcr_top and dcr_slice-eco in the make; the changed top not made in it
   * - `clean-6 <clean-6.rst>`_
     - make signoff in a fresh clone of da492b3 on a slower machine: the slice as slice route 9 a sixth time and the
       changed slice as slice ECO 5; the top repeatable to its routed repair (the same figures and the same missing
       access point), whose second run in a fresh session stopped on another pin; unfinished at the record
     - +4.3 (slice, signoff)
     - 0
     - +6.6 (slice, signoff)
     - 0
     - 0 router (slice, changed slice, top's first repair round at the step's third run)
     - SIGNOFF PASS dcr_slice in the make; the rest not yet run
   * - `rebuild-7 <rebuild-7.rst>`_
     - the scanner's change laid out: slice and top routed, the changed slice made with the carried hand patch;
       make signoff unfinished at the record
     - +30.9 (slice, signoff), +11.8 (top, flow), +8.4 (changed slice, flow)
     - 0
     - +5.4 (slice, signoff), +5.6 (top, flow), +5.1 (changed slice, flow)
     - 0 (slice and top after extra iterations)
     - 0 router (slice; top at the repair step's second run)
     - slice 29,012 cells; sign-off 27 passed, record failed (old layout's figures)
   * - `flat-budgets-1 <flat-budgets-1.rst>`_
     - rebuild 8 made again on a new machine (same flow figures), flat timing's port budgets counted from the top's
       own registers
     - +23.9 (slice, signoff), +12.2 and +7.8 (tops, flat)
     - 0
     - +8.0 (slice, signoff), +3.2 and +5.0 (tops, flat at FF)
     - 0
     - 0 router
     - SIGNOFF PASS dcr_slice (29 checks, record compared); make own-flat-timing PASS on both builds
