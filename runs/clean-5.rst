Clean rebuild 5
===============

``make signoff NUM_CORES=8`` in a fresh clone with an empty build folder and an empty HOME, which builds every level,
the change included, and signs off all four. It signed off both frozen levels and the changed slice, and every own
check of the frozen levels passed; it ended in failure at 20:36 because the changed top was not made. The changed top
was then made again by hand in the clone with the fix, and the make is to be started again there, which goes on from
what it has (the flows' stages, the changed top and each level's passed sign-off are files that it does not make
again).

How the run went
----------------

The clone was made of commit ebf62b7 at 14:58, and ``make abstract-slice NUM_CORES=8`` (the first line of ``make
signoff``) built the slice and its views by 16:15. Three commits were brought in by fast-forward: 3d8c602 (resumable
sign-off) before ``make signoff`` started at 16:15, 2bc5bf7 (the top's clock relays in name order) at about 16:20
during the top's placement, and 46ac911 (the routed repair run again in a fresh session after DRT-1231) at 16:29.
None of them touches what the slice's stages read, except the routed repair's script, which takes its new path only
after DRT-1231, which the slice did not meet. Since the running make had read the Makefile without 46ac911's repeat of
the repair step, it was stopped at 16:29 and started again at 16:31 on 46ac911. It rebuilt nothing of the slice and
redid the 14 minutes that the stopped run had spent in the slice's sign-off, the changed slice and the top's tree
step.

The slice
---------

The slice came out as slice route 9 for the fifth time: its final netlist and DEF are byte for byte those of clean
rebuilds 2 to 4, with setup +4.3 ps in the flow's final report after the second repair round (4 cells, 178 nets, as
before). Synthesis to views took 1 hour 17 minutes on a quiet machine. Its sign-off, beside the top's flow and the
changed slice, passed in 1 hour 20 minutes:

.. code-block:: text

   figures: ... power_mw=29.85 period_ns=1.176 setup_slack_ns=0.004304 hold_slack_ns=0.006646 timed_endpoints=25470 exceptions=2 excepted_endpoints=4
   SIGNOFF PASS dcr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The changed slice
-----------------

The change on the rebuilt slice (``make eco-views-slice``, four threads) came out as slice ECO 5 byte for byte
(final netlist and DEF), in 1 hour 16 minutes beside the slice's sign-off and the top's flow; its abstract equals the
frozen slice's. Its sign-off started at 17:47.

The top
-------

The top's synthesis, floorplan and placement gave clean rebuild 4's placed database again (MD5 435a881e), and the
tree step with the relays in name order the database of top-repair-1's two runs (MD5 98a38c1c). Global routing ended
without overflow at 463,374 um of wire; a second run of that stage in clean rebuild 4's clone gave the same log,
guides and DEF (`top-repair-1 <top-repair-1.rst>`_). Detailed routing ended clean at 17:26, in 41 minutes.

The repair on the routed database then read -27.6 ps and repaired to +16.5 ps on its estimates with 14 cells, and its
router stopped on a pin without an access point, as clean rebuild 4's had, on another scan-enable pin:

.. code-block:: text

   [ERROR DRT-1231] Pin gw_ingress.hasher.half\[19\]$_DFF_P_/SE does not have access point
   Error: fillcell.tcl, 16 eco: routing stopped on pins without an access point, named in .../5_3_eco_pins.txt for the step's next run

The Makefile ran the step again in a fresh session, which made the same 14 changes, took the wire of
``scan_enable_leaf_130_net`` as well, and routed clean:

.. code-block:: text

   eco: scan_enable_leaf_130_net routed again for gw_ingress.hasher.half\[19\]$_DFF_P_/SE, named by an earlier run of this step
   eco: 0 routing violations, 0 nets unrouted, 0 open, 0 antenna violations
   eco: after setup -4.3 ps (tns -15.8), hold 5.0 ps, 0 slew and 0 capacitance violations

The final report then read -4.3 ps, so the Makefile's second round ran (30 ps of margin): 12 cells, 266 nets routed
again, clean at the first try, and the top closed at 18:41, 2 hours 10 minutes after the make's start:

.. code-block:: text

   eco: repaired setup 36.6 ps (tns 0.0), hold 5.0 ps, 0 slew and 0 capacitance violations
   eco: 0 routing violations, 0 nets unrouted, 0 open, 0 antenna violations
   eco: after setup 16.3 ps (tns 0.0), hold 5.0 ps, 0 slew and 0 capacitance violations
   worst slack max 16.33   (the flow's final report)

Its sign-off, started at 18:41 beside the changed slice's sign-off and the own checks, passed at 20:36, levels
included (the slice's run of this make says PASS on the same GDS), and so did its record against runs/signoff.csv:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=4823.5 wire_length_um=4.1483e+05 power_mw=151.5 period_ns=1.176 setup_slack_ns=0.016327 hold_slack_ns=0.004977 ...
   SIGNOFF PASS dcr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Among its items: drop 0.98% on VDD and 0.99% on VSS (1.5% allowed), the clocks check's port skew 39.0 ps at SS (58.8
allowed), mutants 27 of 30 and 19 of 20 caught (survivors 5 and 22, as listed), lines and branches 100%, strip
6.41:1. Commit 2fd46f0 came into the clone at 19:50 while this run went on; it changes only the change's edit script
and the change's Makefile, which this run does not read. This top replaces clean rebuild 3's as the frozen top.

The changed slice's sign-off
----------------------------

It passed in the make at 19:45, about two hours beside the top's flow and sign-off, with slice ECO 5's figures:

.. code-block:: text

   figures: ... power_mw=29.871 period_ns=1.176 setup_slack_ns=0.006896 hold_slack_ns=0.006429 timed_endpoints=25470 exceptions=2 excepted_endpoints=4
   SIGNOFF PASS dcr_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The changed top
---------------

The key restore's edit of the new top (6 cells added, 4 removed, 353 nets to route again) ran with the edit script
of that time, which still ran the router a second time in its own session after DRT-1231. Its router stopped in its
third iteration with 162 violations counted, on a data pin this time, and the second run in the same session stayed
at exactly 162 from its fourth iteration to its last, as clean rebuild 4's repair had at 362:

.. code-block:: text

   Number of violations = 3054.  Number of violations = 179.
   Completing 30% with 162 violations.
   [ERROR DRT-1231] Pin regs.seed\[20\]$_SDFFE_PN0P_/D does not have access point
   eco: _17211_ routed again for regs.seed\[20\]$_SDFFE_PN0P_/D
   Number of violations = 3216.  ...  Number of violations = 162.  (to the last iteration)
   Error: fillcell.tcl, 16 eco: routing left 162 violations and 0 antenna violations, open nets

Commit 2fd46f0 gives the edit step the same handling as the repair after routing (name the pins, stop, run the step
again in a fresh session). It was brought into the clone and ``make eco-top`` was started by hand beside the make's
remaining jobs at 19:50.

Own checks of the frozen levels
-------------------------------

The steps that read the frozen levels ran beside the top's sign-off. Among them: flat timing across both levels met
in both modes at SS and FF, every check with its fault case:

.. code-block:: text

   PASS setup func slow: WNS 6.6 ps, TNS 0.0 ps, worst endpoint slice[0].core/writeback.bypass_data[238]$_DFFE_PP_/D
   PASS hold func slow: WNS 4.1 ps, TNS 0.0 ps, worst endpoint west_restore.half_key[28]$_DFF_P_/SI
   PASS hold func fast: WNS 2.6 ps, TNS 0.0 ps, worst endpoint spine_retired_count[0]$_SDFF_PN0_/D
   PASS flat_timing
   PASS flat_timing_fault: the heavy slice fails setup

Own clock report (report only): the top's port registers on ``clk`` within 82.6 ps at SS and 54.3 ps at FF, every
register of both levels within 126.7 and 82.1 ps, the slices' clock pins within 9.7 ps at SS and 13.4 ps at FF.
Physical: slice utilization 58.1%, pair channels 14.06 and 14.01 um, top strip 699.52 x 109.08 um (6.41:1), channels
10.21 um, SLVT 5.6% (slice) and 10.6% (top). The views check (90 arcs within 10 ps at each corner), the pin orders of
both edges as committed, scan shift through the slice's 4 chains and the top's 20 (256 bits each, the exchanged-input
case failing), the four-state Icarus run (``XCHECK PASS``) and the change's fault cases passed as well, each check with
its fault case failing as it must.

The make's end
--------------

``make signoff`` ended at 20:36 with ``FAIL eco-top: the changed top was not made``, after the top's sign-off and the
frozen levels' steps had passed (84 PASS lines in build/signoff/steps.log and no failed step; the FAIL lines in it
are those of the fault cases, each followed by its own PASS). The change's own checks on its layouts did not run.
``make eco-top``, started by hand at 19:50 with commit 2fd46f0, stopped its edit as it must and ran it again in a fresh
session, which took the wire of ``_17211_`` first:

.. code-block:: text

   Error: fillcell.tcl, 16 eco: routing stopped on pins without an access point, named in .../eco_top/results/asap7/dcr_top/base/5_3_eco_pins.txt for the step's next run
   eco: _17211_ routed again for regs.seed\[20\]$_SDFFE_PN0P_/D, named by an earlier run of this step
   Number of violations = 3054.  Number of violations = 175.  Number of violations = 134.  ...
   eco: 0 routing violations, 0 nets unrouted, 0 open, 0 antenna violations

The edit's second run routed clean; its repair round followed (76 cells, 1,424 nets to route again) and was running
when this record was written.
