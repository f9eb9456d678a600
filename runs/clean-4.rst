Clean rebuild 4
===============

``make signoff NUM_CORES=8`` in a fresh clone of commit a28d3b2, with an empty build folder and an empty HOME,
started at 03:41. No commit was brought into the clone.

The slice
---------

The slice came out as slice route 9 for the fourth time: its final netlist and DEF are byte for byte those of clean
rebuilds 2 and 3, with setup +4.3 ps in the flow's final report. Slice to views took 1 hour 32 minutes, beside two
sign-off runs of the change. Its sign-off, beside the top's flow, passed:

.. code-block:: text

   figures: ... power_mw=29.85 period_ns=1.176 setup_slack_ns=0.004304 hold_slack_ns=0.006646 timed_endpoints=25470 exceptions=2 excepted_endpoints=4
   SIGNOFF PASS dcr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top
-------

Synthesis, floorplan, placement and the clock tree took 32 minutes. Global routing then differed again from clean
rebuilds 2 and 3 from the same inputs at the same eight threads: 705,304 tracks of demand (705,408 in clean rebuild 3)
and 463,423 um of wire (463,441), no overflow, and +10.5 ps after its repair (+15.8 ps). Detailed routing ended clean
at 06:35. The repair on the routed database read -24.2 ps, repaired to +18.3 ps on its estimates with 13 cells
changed, and routed 373 nets again; one scan-enable leaf net lost its wire for a pin without an access point
(DRT-1231) and was routed again. Detailed routing then stayed at 362 violations from its fourth iteration to its
last (1,875, 520, 438, 362, ...), shorts and spacing between rerouted nets and wires it kept, and the step stopped as
it must:

.. code-block:: text

   eco: 362 routing violations, 0 nets unrouted, 0 open, 0 antenna violations
   Error: fillcell.tcl, 16 eco: routing left 362 violations and 0 antenna violations, open nets

The make went on without a top: its top sign-off, the own checks that need the top's database and the change's
top all failed for want of it, and the run was stopped at 08:30 while it made the change's slice.

**The frozen top is not rebuilt by this run, and neither level is signed off by it as a whole.**

A second attempt on this clone's routed top (``make final-top`` with a repair script that then routed again the 255
signal nets named in the violation report, twice, before giving up) ended with the same 362 violations, so the
violations do not lie between nets that the router may rip up. They are shorts (190), end-of-line keep-outs (115),
spacing (44) and cut rules (13), nearly all below y = 20 um between x = 300 and 450 um on M2 to M4, at the south
edge where the top's ports and their hold and scan-line buffers stand. The cause was not found then, and that
change to the script was taken out again. It was found afterwards (`top-repair-1 <top-repair-1.rst>`_): the second
router run in the session where the first had stopped on DRT-1231 started from what the stopped run left, and a fresh
session on the same database routed clean.

Own checks
----------

Among the steps that need only the slice, these printed PASS lines: abstract_fault, eco_fault, balance_fault,
own-physical's slice lines (utilization 58.1%, pair channels 14.06 and 14.01 um, SLVT 5.6%) and its fault case,
eco_src_fault, the change's diff and edit fault cases (eco_renamed, eco_gate, eco_missing_net, eco_moved) and
hand-patch fault cases, and the patched model's 214 tests. The log was not read further for the slice's scan shift
and xcheck. Every step that reads the top's final database failed for want of it, and eco-top-fault failed on the
missing routed top.
