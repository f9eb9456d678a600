Engineering change
==================

After sign-off the exchange added a cancel-on-disconnect event to the drop copy. The change is made on the frozen,
signed-off design as an engineering change order: the frozen RTL, scripts and databases stay as they are, so that
``make`` still rebuilds them, and the change is kept in ``eco/`` as patches that ``make eco-src`` applies to a copy
under ``build/eco/src``.

The change
----------

The behaviour is settled in the Interface document's section on cancel on disconnect. In short, code 8 on the drop
copy moves the drop-copy side to the terminal state ``DISCONNECTED`` (7) from any live state, and raises
``COD_QTY_MISMATCH`` (13) when its quantity differs from the gateway's open quantity. A gateway side in
``CANCELED`` matches a drop-copy side in ``DISCONNECTED``. On the gateway stream the code stays reserved.

A cancel on disconnect of a large session ages many orders in every slice at once. With all four slices ageing
together, the frozen top's key restores pass one scanner alert every four cycles on each alert bus, against the 2/7 a
cycle that two slices ask for, and the block accepts 938 to 947 events per 1,000 cycles (the testbench's workload with
``+age_stagger=0``, seeds 1 to 4). The change therefore also shortens the key restore to three cycles a scanner alert
(Specification, throughput).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Contents
   * - ``eco/doc.patch``
     - Interface and Specification text of the change
   * - ``eco/rtl.patch``
     - the checker (``dcr_checker``, ``dcr_pkg``) in the slice, written in the form that the routed slice's edit
       takes (below), and the key restore (``dcr_key_restore``) at the top
   * - ``eco/tb.patch``
     - the testbench's reference model, the directed run ``+test=cod``, and the workload run with all four slices
       ageing at once
   * - ``eco/model.patch``
     - the Python reference model and its tests
   * - ``eco/murphi.patch``
     - the lifecycle model in Murphi, with one more weakened copy

How the change is made
----------------------

``make eco-slice`` makes the change on the frozen routed slice:

1. The patched RTL is synthesized by the flow's own synthesis step, as the frozen slice was. Synthesis of the
   unchanged RTL gives the frozen netlist byte for byte.
2. ``scripts/eco_diff.py`` compares the next state of every register, every macro input and every output port of
   the two netlists: by structure first, then by random simulation, and the rest by ABC's equivalence check.
   Registers are matched by name, and a register that synthesis renumbered is matched by the points it feeds. For
   each changed point it writes the patched netlist's cone as new cells, reusing every frozen net that it proves to
   carry the same function. It stops when a frozen register has no counterpart.
3. ``flow/scripts/eco_apply.tcl``, in the flow's step ahead of the filler cells, adds the new cells, rewires the
   changed pins and sweeps the old logic that nothing reads any more. New cells go onto free spare cells within
   reach, else beside what they connect to, and are legalized with every frozen cell locked. The step stops if a
   frozen cell moved. The changed nets are then routed again, and the routing must end with no violation, no open
   pin and no antenna violation.
4. When the edit leaves setup or hold below their frozen values or the flow's margins, ``flow/scripts/eco_repair.tcl``
   repairs the routed slice in a session of its own with the flow's repair after routing, frozen cells still
   locked. The flow's own finish and GDS steps follow.

The patch written by hand
-------------------------

With ``ECO_PATCH_SOURCE=hand``, step 2 is replaced by a patch written by hand against the frozen routed slice's own
nets, ``eco/slice_hand.v``, and the layout edit is routed incrementally. The frozen checker is kept as it is. A
drop-copy cancel on disconnect reaches it as a cancel, whose moves and missing cases the new code shares, and a
drop-copy side in ``DISCONNECTED`` reaches its entry select and its per-way agreement as ``CANCELED``. Both states
are terminal, so ranks and the terminal checks agree, and a gateway side in ``CANCELED`` then compares equal to a
drop-copy side in ``DISCONNECTED``. The points where the two codes still differ are put right at the D pins of the
write-back registers.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Point
     - Change
   * - event type at the checker
     - code 8 from the drop copy is presented as 5, by ten gates in two levels ahead of the checker's loads
   * - drop-copy state bit 1 of each way
     - cleared for a state of 7 at the entry select and the agreement compare. The hold path, the pass-through of
       the written entry, the aged entry and the scan path keep the register's own value
   * - drop-copy state bit 1 of the written entries and of the event alert
     - set where a cancel on disconnect moves the hit way, or where the hit way was ``DISCONNECTED``
   * - alert code bit 0
     - set for a cancel on ``DISCONNECTED`` and for a cancel on disconnect on ``CANCELED``, which are ``ILLEGAL``
       (7) rather than ``DUPLICATE`` (6)
   * - alert valid, code and quantities
     - ``COD_QTY_MISMATCH`` (13) with the open quantity and the event's quantity, where a cancel on disconnect moves
       the drop-copy side of an order with a known gateway side, its quantity is not the open quantity, and no
       ``MISSING`` alert takes precedence

Each port of the module names the frozen register pins or database nets that it reads, the load pins that it takes
over, with the polarity at which they see the register, or the D pins that it drives. ``make eco-slice-hand`` maps
the module with yosys to ASAP7 cells and ``scripts/eco_hand.py`` writes the patch in the format of step 3.
``make eco-slice-hand-proof`` applies the patch to the netlist written from the frozen database and proves it equal
to the patched synthesis by ABC at every register's next state with scan off, every SRAM input and every output port
save the scan outputs. It proves the scan inputs, scan enables and clocks of every register unchanged as well. A
point left unproved, an undecided proof or a time-out fails the target.

The patch was written for the frozen layout of commit 9b65616 and is kept as ``eco/frozen-9b65616/slice_hand.v``,
which runs at that commit. The scanner's mend changed the frozen RTL, and synthesis then numbered and grouped the
checker's gates differently, so ``make eco-retap`` carries the patch over to the current frozen database as
``eco/slice_hand.v``. ``scripts/eco_retap.py`` finds each tapped net by function in the new database (random
simulation, then a proof by ABC), flips the patch's polarity masks where only the inverse of a net exists, and
chooses the load pins that each changed bit takes over by simulation against the patched synthesis, with ABC's
counterexamples added until none is left. The moved way's taps gained a polarity mask of their own for this. The
carried patch then passes the same proof: 295 cells, 37 load pins and 50 register pins rewired, 5,516 points equal.

The patched checker in ``eco/rtl.patch`` is written in the same form: the transition logic sees the event type and
the ways' drop-copy states through the same two substitutions, and the same corrections follow at its results. Its
written drop-copy state bit takes the correction in the allocate branch too in ways 2 and 3, as the frozen nets that
the edit reads there select both branches; the term is 0 there whenever the hit flags' copies agree. The proof
therefore holds with every register free: no property of the table is assumed. The checker's first form (a
``matching`` compare of the two states, slice ECO 3) equalled this one only while no way held a gateway state of 7
and the hit flags' copies agreed with at most one hit, which sign-off's equiv and rtl, taking every register free,
rejected.

``make eco-top`` writes the changed slice's views, one corner a session, and requires its abstract to equal the
frozen one. The frozen top is then timed and repaired on those views and streamed with the changed slice's GDS.

Each changed level has a sign-off configuration of its own, ``dcr_slice-eco`` and ``dcr_top-eco``, with the same
locked limits and a ``[frozen]`` table whose start is the frozen final database: ports, pins, pin order, outline
and placement are kept, so no frozen cell may move. The cells that the edit sweeps are the listed exception.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Bench on the patched RTL
     - 12 runs pass with ``+test=cod`` (signoff's bench check, 16 of 16 items, in CI). The workload run ages
       all four slices at once and reads 1,000 events per 1,000 cycles with a longest sweep of 1,564 cycles
       (``+test=workload +seed=1``)
   * - Python model
     - 214 tests pass (``make eco-test-model``)
   * - Murphi lifecycle model
     - passes (4,948,915 states), with six weakened copies caught, one of them new
   * - Slice netlist change
     - 624 registers' next state changed, 4,255 cells added, 2,856 swept (slice ECO 1); cut at the checker's
       signals, 2,889 to 3,373 cells by simulation, not proved equal (slice ECO 2); written by hand, 288 cells with
       40 load pins and 50 D pins rewired, proved equal at 5,510 points, first under two properties of the table
       (slice ECO 3), then with every register free once the patched checker took the edit's form
   * - Slice layout change
     - rebuild 8: the patch written by hand, its taps re-tapped to rebuild 8's nets and proved again, routed in the
       frozen slice with no frozen cell moved and the router kept inside the frozen slice's occupied box, then two
       repair rounds: 418 cells added, 4 removed (replaced spares), 53 resized, nine spare cells used, 2,076 nets
       routed again, setup +31.8 ps and hold +7.9 ps on the flow's extraction. On the old RTL: slice ECO 4 (setup
       +3.5 ps, hold +8.1 ps); the three earlier attempts (slice ECOs 1 and 2) did not close
   * - Top layout change
     - rebuild 8: the key restore's edit on rebuild 8's routed top with the changed slice's views, whose abstract
       lies within the frozen one: 240 cone inputs moved, 6 cells added and 4 removed by the edit, 52 cells by its
       repair, no frozen cell moved, 1,205 nets routed again, setup +7.8 ps and hold +5.1 ps on the flow's
       extraction, proved equal to the patched synthesis on the final netlist. On the old RTL: top ECO 2
   * - Gate-level replay of the bench
     - ``make gate-sim`` on rebuild 8's changed final netlists passes ``+test=cod +seed=1`` (4,963 cycles) and
       ``+test=sequence +seed=6`` (1,711 cycles) with no mismatch, with the SRAM models started at zero on both
       sides. On the old RTL: the frozen netlists passed four short runs (gate-sim-1), slice ECO 4's and top ECO 2's
       the same two runs (gate-sim-2). Sign-off's gatesim check ran the slice's twelve bench runs, ``+test=cod`` among them, on the
       changed slice's final netlist (24 of 24)
   * - Sign-off of ``dcr_slice-eco`` and ``dcr_top-eco``
     - rebuild 8, each run with its figures recorded in ``runs/signoff.csv``: ``dcr_slice-eco`` SIGNOFF PASS, 28
       checks (frozen, setup +31.8 ps, hold +7.3 ps, equiv, rtl, drc, lvs, ir, gatesim and mutants among them), and
       its release run SIGNOFF PASS, 30 checks; ``dcr_top-eco`` SIGNOFF PASS, 30 checks (frozen, setup +7.8 ps, hold
       +5.1 ps, levels, drc, lvs, ir, gatesim, mutants 27 of 30 and 19 of 20). On the old RTL: slice ECO 4 and top
       ECO 2, run by hand

The model checker gave one counterexample to the first reading of the quantity check: a gateway that reports a fill
after the drop copy's cancel on disconnect gets ``COD_QTY_MISMATCH`` although the sides later agree. The Interface
now states this outcome, and the sequence is a case of the directed run.

The layout change is too large for the frozen slice because the flat synthesis of the frozen RTL keeps no net for
most of the checker's signals that the change alters: the per-way selects, the new state and the agreement are
merged into the complex gates of each of the 512 written entry bits. A second method (slice ECO 2, ``make
eco-slice-cut``) synthesized both RTLs again with the checker's wires kept, handed frozen nets' loads to new logic
wherever the frozen netlist still had a checker signal, and rectified other frozen nets where simulation showed
the value that puts endpoints right. It needed 2,889 cells before its proof, about twenty times the checker's own
growth of 161 cells, and the proof did not close. A netlist-level edit of this change therefore stays in the
thousands of cells. The patch written by hand above (slice ECO 3) instead keeps the frozen checker and changes its
inputs and the write-back registers' D pins, with 288 cells.
