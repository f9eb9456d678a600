Slice ECO 5: the hand-written patch with one repair round
=========================================================

The patch of slice ECO 3 (``eco/slice_hand.v``, 288 cells) on the frozen routed slice (slice route 9, reproduced
byte for byte by clean rebuilds 1 to 4), made by ``make eco-slice`` at four threads in a work folder of its own
(``ECO_WORK``), from the working tree of commit 1231bcd with the first repair round given the moves and margin of the
second (``ECO_FIRST_REPAIR``, now the default, commit ee1305a). It ran from 06:35 to 08:02 beside clean rebuild 4 and
two sign-off runs.

Edit
----

The edit is slice ECO 4's: the patched synthesis of commit 358b4cc, the patch proved equal to it at all 5,510 points
with every register free, eight spare cells used (four of them removed to give their places to new gates), 1,977
nets routed again in the global router's incremental mode, and detailed routing clean after six iterations (5,773,
737, 475, 87, 1 and 0 violations), as in slice ECO 4. On parasitics extracted from the edit, setup stood at
-750.6 ps (tns -35,521), hold at +7.4 ps, with 93 slew violations and one capacitance violation.

Repair
------

One round with threshold-voltage swaps, buffers, load splits, clones and pin swaps (``DCR_ECO_REPAIR_MOVES``) and
30 ps of setup margin, frozen cells held in place. The resizer inserted 98 buffers (three to split loads), swapped 90
cells' threshold voltage and swapped pins on two, after six buffers for slew; no frozen cell grew, so none had to be
given its old master back. 3,083 nets were routed again, clean, with no open pin or antenna violation:

.. code-block:: text

   eco: before setup -750.6 ps (tns -35521.0), hold 7.4 ps, 93 slew and 1 capacitance violations
   eco: repaired setup 30.0 ps (tns 0.0), hold 7.4 ps, 0 slew and 0 capacitance violations
   eco: 0 resized frozen cells did not fit and got their old masters back
   eco: 0 routing violations, 0 nets unrouted, 0 open, 0 antenna violations
   eco: after setup 6.9 ps (tns 0.0), hold 6.4 ps, 0 slew and 0 capacitance violations

The flow's final report reads ``worst slack max 6.90``, so the second round did not run. In all: 388 cells added,
4 removed (the spare cells ``spare_c0_g2_0``, ``spare_c2_g2_0``, ``spare_c2_g2_7``, ``spare_c2_g2_9``), 62 resized
(threshold voltage), no frozen cell moved, 3,768 nets routed again. Slice ECO 4, with the flow's default moves in
its first round, had removed the frozen buffer ``place3283`` and needed a second round (+3.5 ps), about 2 hours 45
minutes against 1 hour 27 minutes here.

Sign-off
--------

``signoff run signoff/dcr_slice-eco.toml`` on this run's database (``-D work`` at clean rebuild 3's flow folder, whose
slice is byte for byte clean rebuild 4's, ``-D eco`` at this run's folder, ``--record``), in a copy of the working tree
at commit ee1305a with the change's sources (the directed run with the four-way case), at four jobs beside clean
rebuild 4, another sign-off run and a bench build. It started at 08:05 and ended at about 10:15:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 4841 s
   PASS  frozen       6 of 6 items passed, 4846 s
           note: placement: frozen.except allows 4 changes
   PASS  bench        15 of 15 items passed, 7251 s
   PASS  equiv        6 of 6 items passed, 7311 s
   PASS  rtl          6 of 6 items passed, 7482 s
   PASS  gatesim      24 of 24 items passed, 7504 s
   PASS  drc          3 of 3 items passed, 7661 s
   PASS  mutants      2 of 2 items passed, 7696 s
   figures: ... synth_cells=29529 ... cell_area_um2=4299.5 ... power_mw=29.871 period_ns=1.176 setup_slack_ns=0.006896 hold_slack_ns=0.006429 ...
   SIGNOFF PASS dcr_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The mutants check left no survivor. The lock check had no locked files beside the copy (N/A); in the project's
checkout it passes. Its figures replace slice ECO 4's in ``runs/signoff.csv``, since the committed configuration and
flow give this slice. The bench was that of commit ee1305a, before the random-ready flood on every slice (commit
5b2dd38).

The top's edit has not been made on this slice's views; top ECO 2, which signed off, is on slice ECO 4's.
