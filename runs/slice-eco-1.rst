Slice ECO 1
===========

The cancel-on-disconnect change (``eco/rtl.patch``, the checker's part) made on the frozen routed slice, slice route 9,
by ``make eco-slice`` at eight threads.

The patched RTL synthesizes to 29,584 cells against the frozen 28,970; the checker alone grows by 161 cells. The cone
diff (``scripts/eco_diff.py``) compares every register's next state and every macro pin and port between the frozen
and the patched netlist, first by structure, then by random simulation, and proves the rest with ABC:

.. code-block:: text

   eco_diff: 4818 registers, 7 matched by their loads, 624 changed, 0 new
   eco_diff: 1976 points equal in structure, 3133 by proof (219 disproved), 645 abc runs
   eco_diff: 0 output ports and 0 macro pins changed
   eco_diff: 4255 new cells (...)

The 624 registers are the write-back's 512 bits of written entries, 96 bits of the alert it pushes, and its push,
visit, retire and SRAM controls. Each changes through the checker's few changed signals (the move, the new state,
agreement), but the flat synthesis restructured their cones, and the edit can reuse only the frozen nets that it
proves equal, so it brings in 4,255 cells and sweeps 2,856. Its first version gave up after 20 rounds of turning down
guessed nets; it now runs until every guess is proved (51 rounds here). None of the 96 free spare cells lies within
the 20 um reach of the new logic in the centre.

The edit legalized the new cells with every frozen cell locked (average move 0.4 um, at most 13.0 um) and marked
12,814 nets to route again. The incremental global router then stopped with a segmentation fault in
``updateDirtyRoutes`` after 36 minutes:

.. code-block:: text

   eco: 4254 cells new, resized or moved, 12814 nets to route again
   Signal 11 received
    2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin

The edit therefore routes the slice afresh when ``DCR_ECO_FULL_ROUTE`` is set, as ``eco/eco_slice.mk`` now does: it
removes every signal wire, runs global routing with the flow's own layer settings and then detailed routing. The
second and third starts stopped at once, on variables that the flow's hook could not see.

The fourth start routed all 32,756 signal nets afresh and ended in congestion, 7,139 overflowed tracks in 4,631
cells, over the two way-SRAM pairs (x = 30 to 50 and 100 to 130 um) at every height:

.. code-block:: text

   eco: every signal net routed again, 32756 nets
   [ERROR GRT-0116] Global routing finished with congestion.

The frozen slice passed the same global routing before its 1,002 hold buffers and the repairs after it, which later
went in incrementally. Routed afresh with those cells and the change's 1,399 more, the slice's routing over its
SRAMs no longer fits. A fifth start let global routing end with congestion (7,592 overflowed tracks, 50.7% of the
resources used) and left it to detailed routing, whose first pass still had 43,508 violations at 70% of the die. It
was stopped there. A change of this size is beyond what the frozen slice can take without
moving cells: the patch itself has to shrink, by keeping the checker's synthesis apart so that the diff meets the
few signals that really change (about 160 cells in the checker alone).
