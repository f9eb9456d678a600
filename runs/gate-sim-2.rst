Gate simulation 2: the change's directed run on the changed netlists
====================================================================

This run replays the bench on the changed routed netlists with ``make gate-sim``, by the method of gate-sim-1: the
slice of slice ECO 4 and the top of top ECO 2, each written from its final database by ``scripts/scan_netlist.tcl``,
against the bench on the change's sources (the patches of commit 0f3ec66, whose checker takes the edit's form),
which the run copies to ``build/eco/gate_src``:

.. code-block:: text

   make gate-sim GATE_SRC=build/eco/gate_src ECO_SRC=build/eco/gate_src GATE_DIR=build/gate/change \
     GATE_SLICE_DB=<slice ECO 4>/6_final.odb GATE_TOP_DB=<top ECO 2>/6_final.odb \
     GATE_TESTS="+test=cod +seed=1,+test=sequence +seed=6" GATE_JOBS=2

It ran by hand on two threads beside a clean rebuild and a sign-off run, and took about 30 minutes, the Verilator build of
the bench included. Both runs pass: every control output equals the RTL's at every edge from the fourth of the first
reset on, and the data outputs while their valid is asserted.

.. code-block:: text

   PASS gate +test=sequence +seed=6: 1713 cycles, 0 mismatches, 0 of them unknown; RTL 0 s, netlist 186 s
   PASS gate +test=cod +seed=1: 4967 cycles, 0 mismatches, 0 of them unknown; RTL 0 s, netlist 488 s

The directed run of the change covers every case of cancel on disconnect that the Interface settles. The fault cases
were not run again here; gate-sim-1 shows each of them failing, among them the frozen netlists under this directed
run. Only these two short runs were made on the changed netlists, and no timing is simulated.
