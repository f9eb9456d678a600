Slice ECO 3: a patch written by hand
====================================

Slice ECOs 1 and 2 took the change from the flat syntheses and needed 2,889 to 4,255 new cells. This run writes it by
hand against the frozen routed slice's own nets (``eco/slice_hand.v``) and proves the edited netlist equal to the
patched synthesis. It was made by ``make eco-slice-hand-fault`` at four threads, which runs ``eco-slice-hand`` and
``eco-slice-hand-proof`` first, on the frozen slice (slice route 9) and the patched synthesis of ``make
eco-slice-synth``. The layout edit itself (``make eco-slice ECO_PATCH_SOURCE=hand``) was not run.

Method
------

The frozen checker is kept, and only its inputs and the write-back registers' D pins change (Engineering change,
the patch written by hand). The event type registers' loads take the remapped type, all but the hold path and the
scan input. Type bit 1 is the same for a cancel and for code 8, so its loads stay. The drop-copy state bit 1 of each
way has five loads besides the scan input: the register's hold path, the entry select, the way's agreement compare,
the pass-through of the written entry and the aged-entry select. Only the entry select and the agreement compare take
the value with 7 read as 5, so the pass-through and the visit alert need no correction, and the written entries need
one only where the checker moves the hit way.

The entry's state, quantity and gateway fill, the move, the duplicate and the four per-way move selects are read from
frozen nets. They were found by simulating the database's netlist against slice ECO 2's synthesis with the checker's
wires kept, and the proof below covers them. The quantity check is made as ``qty + gw_fill == order_qty`` without a
carry chain. A first version that compared against the subtracted open quantity put a 20-stage ripple chain on the
alert's select and read -1,226 ps before repair in the timing estimate below, against -616.9 ps now.

The gateway-state property alone does not close the proof. It also needs the hit flags' property, since with two
ways selected the frozen checker merges the corrected states of the ways while the patched one merges the raw states.

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cells
   * - event type ahead of the checker, written as gates
     - 10
   * - state 7 read as 5, four ways
     - 8
   * - drop-copy state bit 1 of the written entries and of the alert
     - 21
   * - quantity check, alert code and alert valid
     - 122
   * - open quantity and the alert's quantity fields
     - 127
   * - total
     - 288

.. code-block:: text

   eco_hand: 288 new cells (AND2 30, AND3 1, AND4 6, AND5 1, AO21 49, AO22 2, AOI21 1, AOI22 2, INV 34, MAJ 34,
             NAND2 6, NAND3 1, NOR2 17, OA21 9, OA211 3, OA22 1, OAI21 5, OR2 8, OR3 3, OR4 2, OR5 5, XNOR2 48, XOR2 20)
   eco_hand: 40 load pins and 50 register pins rewired, 43 loads of the replaced nets kept

The patch reads 154 frozen nets and adds 229 nets. No frozen cell is left without loads, so the edit sweeps nothing.
A delay mapping with a prefix adder came to 335 cells.

Proof
-----

.. code-block:: text

   eco_hand: 14466 scan, scan enable and clock pins as in the database, 0 changed
   eco_hand: 5510 points (4811 registers, 536 macro pins, 136 ports), 0 differ in simulation, 0 unproved after 4 abc runs
   eco_hand: the edited database equals the patched synthesis at every point
   eco_hand: bucket invariants: SAT proof finished - no model found: SUCCESS!
   PASS eco_hand_inverted: 46 points unproved
   PASS eco_hand_raw_load: 103 points unproved
   PASS eco_hand_scan: 1 points unproved
   PASS eco_hand_missing_tap: the patch stops
   PASS eco_hand_invariants: a counterexample

The proof takes about 20 seconds. Under the same assumptions the unedited frozen netlist differs from the patched
synthesis at 211 points. With the gateway-state property dropped from the sanitizer the patch leaves 108 points
unproved, and with the hit flags' property dropped 51. These two runs used a copy of the script with that part of the
sanitizer taken out.

Timing estimate
---------------

The edit's timing was estimated outside the make targets, in an OpenROAD session on the frozen database: the patch
applied in memory, each new cell at the middle of its nets' pins without legalization, parasitics estimated from the
placement, the slow libraries and the frozen constraints. ``repair_design`` and ``repair_timing`` followed in the same
session, and nothing was written. The estimate reads the frozen slice's setup 69 ps above the routed sign-off's
+4.3 ps, so only the differences between its rows mean something.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Estimate
     - Setup (ps)
     - Written entries (ps)
     - Hold (ps)
   * - frozen slice
     - +73.1
     - +82.8
     - +30.5
   * - patch applied
     - -616.9
     - -3.8
     - +30.5
   * - after repair (30 buffers, 63 cells resized, 51 of them to another threshold voltage)
     - +4.5
     - +97.6
     - +30.5

The worst paths run through the quantity alert's select, which drives 58 loads from one cell before repair. The two
gates that read a state of 7 as 5 cost the written entries' worst path 87 ps before repair. The delay mapping with the
prefix adder repaired to +1.9 ps with 28 buffers and 36 cells resized.

What is assumed or open
-----------------------

- The two properties of the bucket register (Engineering change, the patch written by hand) are assumed by the proof.
  The checker's step is proved by SAT. The clear after reset and the pipeline's read-after-write order are argued.
- The proof's frozen netlist is written from the frozen database, and its register and SRAM pins were checked against
  the database's dump. The load-pin rows of the patch are rows that ``flow/scripts/eco_apply.tcl`` has not yet
  applied.
- The layout edit, its incremental routing, the repair round and the sign-off of ``dcr_slice-eco`` have not been run,
  so the timing above is an estimate only.
- The patch adds no register, so the scan chains are unchanged, as the proof shows.
