Clean rebuild 6
===============

``make signoff NUM_CORES=8`` in a fresh clone of commit da492b3, with an empty build folder and an empty HOME, on a
machine that held none of clean rebuild 5's build folder. It was started at 22:00 and had not ended when this record
was written; what follows is what it had made by then, read from its log and its build folder. The routing steps took
about twice as long as in clean rebuild 5 (the slice's detailed routing 58 minutes, its first repair
round on the routed database 29 minutes).

The slice
---------

The slice came out as slice route 9 for the sixth time: the same stages' figures, step for step, as slice route 9's
record and clean rebuild 5's log (detailed routing 0 violations at the eighth iteration; the flow's extraction
-25.3 ps setup and -1.4 ps hold; the first repair round 6 cells and 190 nets, after it -9.2 ps; the second round 4
cells and 178 nets, after it +4.3 ps setup and +6.5 ps hold). The files of earlier rebuilds were not at hand to
compare byte for byte; this run's MD5 sums, for comparison by later runs, are:

.. code-block:: text

   ba521f8c  6_final.v
   feefbc67  6_final.def
   906a2620  6_final.gds
   cb0b7c59  6_final.odb

Synthesis to GDS took 2 hours 35 minutes (22:00 to 00:35), and the views were written by 00:39.

The top
-------

The top's placed database and the tree step's database are those of clean rebuilds 4 and 5 (MD5 435a881e and
98a38c1c), and global routing ended without overflow at 463,374 um of wire, as in clean rebuild 5. Detailed routing
started at 01:23.

Detailed routing ended clean at 02:37 (1 hour 14 minutes, peak 18.2 GB). The repair on the routed database then read
what clean rebuild 5's read, made the same 14 changes and stopped on the same pin:

.. code-block:: text

   eco: before setup -27.6 ps (tns -378.3), hold 1.2 ps, 0 slew and 0 capacitance violations
   eco: repaired setup 16.5 ps (tns 0.0), hold 5.1 ps, 0 slew and 0 capacitance violations
   eco: 14 cells new, resized or moved, 161 cells within half a micron, 360 nets to route again
   [ERROR DRT-1231] Pin gw_ingress.hasher.half\[19\]$_DFF_P_/SE does not have access point

So detailed routing gave, on this machine, the figures of clean rebuild 5's detailed routing and the same missing
access point after the repair; the routed databases were not compared byte for byte, since clean rebuild 5's was not
at hand (this run's 5_2_route.odb has MD5 63725e1a, its 5_1_grt.odb 5f6b18fb and its route.guide 661a9a29). The
step's second run, in a fresh session, took the wire of ``scan_enable_leaf_130_net`` as clean rebuild 5's had, but
then stopped on another scan-enable pin, where clean rebuild 5's routed clean:

.. code-block:: text

   eco: scan_enable_leaf_130_net routed again for gw_ingress.hasher.half\[19\]$_DFF_P_/SE, named by an earlier run of this step
   [ERROR DRT-1231] Pin station_ingress.skid_word\[74\]$_DFFE_PP_/SE does not have access point

The router's second run is therefore not repeatable from run to run (or from machine to machine). The Makefile's
third run of the step took both nets' wires:

.. code-block:: text

   eco: scan_enable_leaf_130_net routed again for gw_ingress.hasher.half\[19\]$_DFF_P_/SE, named by an earlier run of this step
   eco: scan_enable_leaf_125_net routed again for station_ingress.skid_word\[74\]$_DFFE_PP_/SE, named by an earlier run of this step

and routed clean at about 03:40, with clean rebuild 5's figures after the first round:

.. code-block:: text

   eco: 0 routing violations, 0 nets unrouted, 0 open, 0 antenna violations
   eco: after setup -4.3 ps (tns -15.8), hold 5.0 ps, 0 slew and 0 capacitance violations

The Makefile's second round (30 ps of margin) then started, as in clean rebuild 5.

The slice's sign-off and the changed slice
-------------------------------------------

The slice's sign-off ran beside the top's flow and the changed slice, and passed at 02:32 with slice route 9's
figures:

.. code-block:: text

   figures: ... power_mw=29.85 period_ns=1.176 setup_slack_ns=0.004304 hold_slack_ns=0.006646 ...
   SIGNOFF PASS dcr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The changed slice (``make eco-views-slice``, four threads) ended at 02:59 with slice ECO 5's figures (194 cells new,
resized or moved, 3,083 nets routed again, 0 routing violations, setup +6.9 ps, hold +6.4 ps in the flow's final
report). Its MD5 sums: 6_final.v e6ec01ee, 6_final.def b716b87a, 6_final.gds 68270612. Its sign-off started at
03:01.

What had not run
----------------

When this was written, the changed slice's sign-off was running; the top's repair was in its second round; the top's
sign-off, the frozen levels' own checks, the changed top, its sign-off and the change's own checks had not started.
At this machine's pace the rest of the make takes longer than the session that started it, and it goes on where it
stopped when started again in the same folder, if the folder survives. Release 1.0 is not made.

