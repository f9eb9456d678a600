Top ECO 2: the key restore on clean rebuild 3's top, with the changed slice
==========================================================================

``make eco-top`` at eight threads on the frozen top of clean rebuild 3, with the changed slice of slice ECO 4 and its
views, in work folders of their own. Top ECO 1 had made the same edit on clean rebuild 2's top with the frozen
slice's views, and its repair round was stopped by the host running out of memory.

The changed slice's abstract, written one corner a session, equals the frozen one byte for byte, so the top keeps
its wires over the slices. The key restore's edit resolved on clean rebuild 3's netlist as on clean rebuild 2's and
proved equal to the patched synthesis before the layout and again on the final netlist:

.. code-block:: text

   eco_top_diff: 240 cone inputs moved, 6 new cells, 2 registers take new logic
   eco_top_diff: netlist against patched synthesis: 6094 points, 2622 equal in structure, 3468 by proof in 1 abc runs, 4 different
   eco_top_diff: equal to the patched synthesis at every point, save 4 scan outputs kept as frozen

The four points apart are the top's scan outputs, which scan insertion drives after synthesis, as in the frozen top.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Stage (flow's extraction, SS)
     - Setup (ps)
     - Hold (ps)
     - Routing
   * - frozen top (clean rebuild 3)
     - +22.4
     - +6.7
     -
   * - edit routed (6 cells added, 4 removed)
     - +22.4
     - +2.9
     - 357 nets, 5 iterations to 0; 182 slew violations on the moved taps
   * - repair round, rerouted (final)
     - +22.3
     - +5.3
     - 1,351 nets, 5 iterations to 0

The repair inserted 71 buffers on 33 nets for the slew of the east station's output register, which now also drives
the rounds' cone, and one hold buffer. The flow's final report reads ``worst slack max 22.27`` and no TNS. No frozen
cell moved. The four removed cells are the old ``half_valid`` logic, listed in the ``dcr_top-eco`` configuration.

The edit gave each new cell and its output net one name (``eco_east_half_valid_next``), which the Verilog netlist
that sign-off writes from the database cannot hold, and sign-off's netlist checks stopped on it. The edit's script
now names the nets apart (``eco_..._net``). In this run's final database the six nets were renamed to those names
by a short OpenROAD session (``read_db``, ``$net rename NAME_net`` for each new cell's output net, ``write_db`` and
``write_verilog``), which changes no cell, pin or wire, before the sign-off run. A fresh ``make eco-top`` gives the
names directly. That has not been run.

``signoff run signoff/dcr_top-eco.toml`` on this run's database, by hand beside other runs, had passed 26 checks
when this record was written, among them frozen (the four removals listed), slack, lvs, ir, equiv, rtl and gatesim,
with drc and mutants still running. Its levels check needs a passing run of the changed slice, whose sign-off
failed (slice ECO 4). The bench's gate-level replay on the changed netlists (``make gate-sim``) was stopped three
times for want of memory.

Sign-off
--------

The run above was stopped by the session's end. ``signoff run signoff/dcr_top-eco.toml`` was run again by hand on
this run's database (``-D work`` at clean rebuild 3's flow folder, ``-D eco`` at this run's, ``--record``), at four
jobs beside other runs, after the changed slice's sign-off had passed (slice ECO 4, with the checker in the edit's
form). It started at 06:13 and ended at about 08:52:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 3615 s
   PASS  slack        42 of 42 items passed, 3684 s
   PASS  rtl          6 of 6 items passed, 7597 s
   PASS  gatesim      24 of 24 items passed, 7749 s
   PASS  drc          3 of 3 items passed, 9535 s
   PASS  mutants      2 of 2 items passed, 9561 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... synth_cells=26093 die_area_um2=76303 ... power_mw=151.69 period_ns=1.176 setup_slack_ns=0.022273 hold_slack_ns=0.005304 ...
   SIGNOFF PASS dcr_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its bench was the change's bench before the four-way case of the directed run (slice ECO 4's record). The mutants
check passed its bars with survivors 5, 22 and 30 (those of the frozen top's draw), 106 (the frozen draw's 105, the
read address register, proved equivalent by ``make mutant-proofs``) and 6, new in this draw: slice 1's alert queue
taking a push into its output while it also loads a stored entry, which drops the pushed alert. The bench's
random-ready flood reached one slice drawn at random; it now floods each slice in turn.

