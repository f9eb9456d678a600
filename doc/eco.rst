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
together, the frozen top's key restores passed one scanner alert every four cycles on each alert bus, against the
2/7 a cycle that two slices ask for, and the block accepted only 899 to 912 events per 1,000 cycles. The change
therefore also shortens the key restore to three cycles a scanner alert (Specification, throughput).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Contents
   * - ``eco/doc.patch``
     - Interface and Specification text of the change
   * - ``eco/rtl.patch``
     - the checker (``dcr_checker``, ``dcr_pkg``) in the slice, and the key restore (``dcr_key_restore``) at the
       top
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

``make eco-top`` writes the changed slice's views, one corner a session, and requires its abstract to equal the
frozen one. The frozen top is then timed and repaired on those views and streamed with the changed slice's GDS.

Each changed level has a sign-off configuration of its own, ``dcr_slice-eco`` and ``dcr_top-eco``, with the same
locked limits and a ``[frozen]`` table whose start is the frozen final database: ports, pins, pin order, outline
and placement are kept, so no frozen cell may move. The cells that the edit sweeps are the listed exception.

Results so far
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Bench on the patched RTL
     - 12 runs pass with ``+test=cod`` (signoff's bench check, 16 of 16 items, in CI). The workload run ages
       all four slices at once and reads 1,000 events per 1,000 cycles with a longest sweep of 1,798 cycles
   * - Python model
     - 214 tests pass (``make eco-test-model``)
   * - Murphi lifecycle model
     - passes (4,948,915 states), with six weakened copies caught, one of them new
   * - Slice netlist change
     - 624 registers' next state changed, 4,255 cells added, 2,856 swept (slice ECO 1); cut at the checker's
       signals, 2,889 to 3,373 cells by simulation, not proved equal (slice ECO 2)
   * - Slice layout change
     - not closed in three attempts: the incremental global router crashed, routed afresh the slice overflows over
       its SRAMs and detailed routing does not converge, and the smaller edit is still thousands of cells
   * - Top layout change
     - not made: the key restore's 98 registers are not yet brought into the frozen top
   * - Sign-off of ``dcr_slice-eco`` and ``dcr_top-eco``
     - not run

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
thousands of cells. What remains is a patch written by hand against the frozen netlist's own nets, such as a remap
of code 8 to a cancel at the checker's event-type inputs with the changed state code, the quantity check and the
DISCONNECTED match added where they differ, each proved against the patched RTL; it has not been written.
