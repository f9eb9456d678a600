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
slice is byte for byte clean rebuild 4's, ``-D eco`` at this run's folder), in a copy of the working tree with the
change's sources of commit ee1305a (the directed run with the four-way case), started at 08:05. Its result is
recorded below when the run ends; until then this slice is not signed off.

The top's edit has not been made on this slice's views; top ECO 2 is on slice ECO 4's.
