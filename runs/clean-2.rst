Clean rebuild 2
===============

``make signoff NUM_CORES=8`` in a fresh clone with an empty build folder and an empty HOME. The run is the second of
three allowed attempts at a rebuild from a clean checkout (clean rebuild 1 failed at the top's global routing).

How the run went
----------------

The clone was made of commit 2aa452a (top trial 9's change: the placer's routability mode off and a partial
blockage at the channel mouth) at 13:27. Six commits reached it on the way, each by a fast-forward of the clone,
each before the stage that reads what it changed:

- 502875b, which cuts the setup of ``scan_in`` in the top flow's own mode (top trial 9's repair after routing had
  failed on it), came in at 14:52, while the slice was in detailed routing and before the top's synthesis began.
  It changes only the top's constraints.
- 36bc254, which gives the top the second repair round after routing that the slice has, came in at 16:33. The
  first ``make signoff`` had built the top to GDS by then with -6.6 ps of setup after its first repair round (the
  flow's final report), and was stopped at the start of the slice's sign-off. ``make signoff`` was then started
  again in the same clone: it rebuilt nothing before the top's second round, ran that round, and went on to
  sign-off.
- 62d88cf renewed the slice's rows of ``runs/signoff.csv`` (2 exceptions and 4 excepted endpoints since the
  setup of ``scan_in`` is cut in ``func``, commit c9ccfb5), which sign-off's record check compares; it came in
  before the slice's sign-off of the second ``make signoff`` began. A sign-off run of the slice by hand in the
  clone had failed on that check alone.
- d38fe3a lists ``scan_in`` into the slices' scan pins as a static crossing in ``func``; a sign-off run of the top
  by hand had failed the crossings check on it alone. It came in before the make's sign-off of the top began.
- ca35bc4 lets ``eco-slice-fault`` build the patched synthesis it needs, which a clean checkout lacks; it came in
  before the make reached that step.
- 36550d9 renewed the top's rows of ``runs/signoff.csv`` from that run by hand (``--record``); it came in while
  the make's sign-off of the top was running, ahead of its record check.

A clean checkout of the last of these commits therefore rebuilds what this run built: the slice's stages read none
of the changed files, and the top's stages ran after the files they read had changed. That has not been run as one
piece.

The slice
---------

The slice came out as slice route 9 again: its final netlist (``6_final.v``), DEF and three timing views are byte
for byte those of slice route 9 and clean rebuild 1. Its GDS and SPEF differ only in their date stamps, and the
bytes of its database differ from global routing on, although the DEF written from it does not. Slice to views:
1 hour 31 minutes, beside the top trials.

The top
-------

Global placement kept the mouth at 10 to 40% cell area (``mouth: partial blockage at 40% over x 333.39 to 393.39
um``), and global routing passed after two extra iterations with no overflow: 705,364 tracks of demand and 463,356
um of wire (clean rebuild 1: failed at 831,016 and 557,471), setup +18.3 ps after its repair. Detailed routing ended
with no violation (21,454 after its first pass, 4,513 after the second), in 38 minutes.

The first repair after routing read -11.5 ps, met +11.9 ps on its estimates with two cells changed, and after
rerouting its 63 nets read -6.6 ps (TNS -37.2 ps). The second round, from the filled database with 30 ps of setup
margin, changed 17 cells and 357 nets and ended at +16.0 ps of setup and +5.6 ps of hold on the flow's extraction,
with no routing violation:

.. code-block:: text

   eco: before setup -6.6 ps (tns -37.2), hold 5.6 ps, 0 slew and 0 capacitance violations
   eco: repaired setup 30.3 ps (tns 0.0), hold 5.6 ps, 0 slew and 0 capacitance violations
   eco: 17 cells new, resized or moved, 175 cells within half a micron, 357 nets to route again
   eco: 0 routing violations, 0 nets unrouted, 0 open, 0 antenna violations
   eco: after setup 16.0 ps (tns 0.0), hold 5.6 ps, 0 slew and 0 capacitance violations

Top from synthesis to its first GDS: 1 hour 30 minutes; the second round and finish: 22 minutes.

The project's own checks
------------------------

These ran by hand in the clone on the rebuilt databases while the make's sign-off of the slice was running (the make
runs the same targets after both levels' sign-off); their logs are under the clone's ``build/``:

.. code-block:: text

   PASS setup func slow: WNS 6.6 ps, TNS 0.0 ps, worst endpoint slice[0].core/writeback.bypass_data[238]$_DFFE_PP_/D
   PASS hold func fast: WNS 5.6 ps, TNS 0.0 ps, worst endpoint regs.seed_low_reg[31]$_SDFFE_PN0P_/D
   PASS setup shift slow: WNS 992.2 ps, TNS 0.0 ps, worst endpoint core_reset.stage[1]$_DFF_PN0_/RESETN
   PASS hold shift fast: WNS 5.6 ps, TNS 0.0 ps, worst endpoint regs.seed_low_reg[31]$_SDFFE_PN0P_/D
   PASS flat_timing
   PASS port_skew clk func slow: 78.8 ps, from timer.tod_sample[62]$_DFF_P_ to merge.alert_data[52]$_DFFE_PP_
   PASS register_skew clk func slow: 120.2 ps, 484.3 to 604.6 ps, mean 552.5 ps over 24078 registers
   PASS slice_clock func slow: slice[0].core 359.6 ps, slice[1].core 357.1 ps, slice[2].core 352.2 ps, slice[3].core 350.3 ps, spread 9.4 ps
   PASS utilization dcr_top: 22.8%, 4893 um2 of cells and taps over 21415 um2 of core less macros
   PASS channels dcr_top: 10.21, 10.21, 10.21 um between slices 0 to 3 (at most 12)
   PASS aspect dcr_top: 699.52 x 109.08 um, 6.41:1 (at least 5:1)
   PASS slvt_cells dcr_top: 10.6%, 3689 of 34691 cells without taps (at most 35%)
   PASS slvt_cells dcr_slice: 5.6%, 1731 of 31124 cells without taps (at most 35%)

Flat timing across both levels meets in both modes at SS and FF (``make own-flat-timing``), as do the clock,
physical and scan-shift scripts (shift through every chain of the slice and of the top) and their fault cases, the
pin-order check of both neighbours against doc/pins (the new top's pins are where top route 6 had them), and the
four-state run. ``make views-check`` fails as before, on 84 of 90 arcs at SS, since ``write_timing_model`` leaves
out the derates (a listed miss).

Sign-off
--------

Slice, in the make's run: ``SIGNOFF PASS dcr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults``. The lock check had no locked files beside the clone to compare; in the project's own checkout it
passes. A run by hand before it, on the same files, had failed record alone (exceptions 2 and excepted endpoints 4,
recorded as 1 and 0 before commit c9ccfb5), which 62d88cf renewed.

Top, by hand with ``--record`` on the same files, before d38fe3a:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 648 s
           fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to slice[3].core.scan_in[3] (clk)
   PASS  slack        42 of 42 items passed, 1458 s
   PASS  ir           2 of 2 items passed, 3878 s
   PASS  drc          3 of 3 items passed, 5319 s
   figures: ... power_mw=151.45 period_ns=1.176 setup_slack_ns=0.016027 hold_slack_ns=0.00563 ...
   SIGNOFF FAIL dcr_top (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup is +16.0 ps at SS in ``func`` (``gw_ingress.last_seq.macro/rd_out[1]`` to an alert slot), its worst
hold +5.6 ps, and its static drop 0.98% on VDD and 0.99% on VSS. With d38fe3a's entry the crossings check passed on
its own (6 of 6 items). The make's sign-off of the top then ended:

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  slack        42 of 42 items passed, 3239 s
   PASS  drc          3 of 3 items passed, 6148 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dcr_slice: build/signoff/dcr_slice-early/report.json says FAIL
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL dcr_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

The levels check had read the slice's run by hand, left beside the make's in ``build/signoff``. With that folder
moved out it read the make's own ``SIGNOFF PASS`` of the slice and still failed: "no run of its own has judged this
GDS". The second ``make signoff`` had written the slice's final GDS again (the same layout, new date stamps) after
the views step had copied it for the top, so the copy's bytes were not those the slice's run judged. With the copy
replaced by the judged file, ``--only levels`` passes (1 of 1). A single run does not write the slice's GDS twice,
but that has not been shown; the top is not signed off by one full run of its own. The project's own checks that
the make runs after both sign-offs were run by hand in the clone instead, as listed above; the make was stopped
there, before the change's steps.
