Slice ECO 2: a smaller edit, cut at the checker's signals
=========================================================

Slice ECO 1 brought in 4,255 cells for a change that grows the checker by 161 cells, because the flat synthesis of
the patched RTL restructures every cone that the change reaches, and the cone diff can reuse only frozen nets whose
whole function is unchanged. This run tries to shrink the edit before any layout work, by ``make eco-slice-cut``
(``scripts/eco_cut.py``) on slice route 9's netlist and database: the two syntheses at four threads, the edit in
one Python process.

Method
------

Both the frozen and the patched RTL are synthesized again with every named wire of the checker kept as a net
(``flow/scripts/synth_keep_checker.tcl``), 3,148 and 3,179 kept bits. With these, the patched netlist has 405
endpoints (register next states) whose function differs from the frozen netlist's. The edit is built on the frozen
netlist in three steps, judged by random simulation of 4,096 patterns:

1. The checker's signals from its inputs to its outputs: a signal whose new logic the edited netlist lacks gets new
   cells, and each frozen net that still carries its old logic, or its inverse, hands its loads to them, load by
   load where the whole would spoil an endpoint that was right.
2. Frozen nets in the cones of endpoints still wrong: each is simulated forced to 0 and to 1, which shows for every
   pattern which value keeps the right endpoints right and puts others right; a net of the edited or the patched
   netlist with those values takes its loads.
3. Endpoints still wrong take their whole new cone, as in slice ECO 1.

The edit must then be proved equal to the patched netlist by ABC at every endpoint it reaches; a reused net that a
proof turns down is left out of the next pass.

Result
------

The frozen netlist keeps few of the checker's signals. Of the changed kept signals, 544 bits have no frozen net
with their old logic or its inverse, among them ``own_state_after``, ``agree_before``, ``agree_after``,
``duplicate``, ``illegal``, ``state_mismatch``, ``write`` and most bits of ``moved_entry`` and ``next_bucket``: the
frozen synthesis merged them into the complex gates of each written bit. Step 1 made 38 hand-overs (among them ``known``,
``step_move``, ``moved``, ``step_duplicate``, ``step_missing``, bits of ``dc_state_after`` and single entry and
alert bits), which left 355 endpoints wrong. Step 2 then put the rest right by simulation with 182 rectified nets,
most of them one per written bit of the entries at 4 to 11 new cells each, a few at about 140:

.. code-block:: text

   eco_cut: pass 1: 2889 new cells, 220 hand-overs, 0 whole cones, 215 of 406 endpoints unproved
   eco_cut: pass 2: 3326 new cells, 220 hand-overs, 0 whole cones, 105 of 406 endpoints unproved
   eco_cut: pass 3: 3367 new cells, 220 hand-overs, 0 whole cones, 105 of 406 endpoints unproved
   ...
   eco_cut: pass 6: 3373 new cells, 220 hand-overs, 0 whole cones, 105 of 406 endpoints unproved
   eco_cut: the edit was still unproved after 6 passes

So the edit came to 2,889 to 3,373 new cells, against 4,255 in slice ECO 1: smaller, but still about twenty times
the checker's own growth, because the frozen netlist has no net for the per-way selects and states that the change
alters, and each of the 512 written entry bits that they reach needs logic of its own. Its proof did not close: the
passes after the second turned down reused nets and still left 105 endpoints unproved, since step 2 chooses its
sources by simulation, and where a wide comparison decides (the 20-bit open quantity, the fills) 4,096 random
patterns do not show the rare cases that the proof finds. The edit was not applied to the layout.

Conclusion
----------

A netlist-level edit of this change stays in the thousands of cells, and slice ECO 1 showed that the frozen
slice's routing does not take an edit of that size. Three attempts at the change's slice layout have now failed
(incremental routing, routing afresh, and this smaller edit). What remains open is a hand-written patch against the
frozen netlist's own nets: for example a remap of the drop copy's code 8 to a cancel at the checker's event-type
inputs, with the changed state code, the quantity check and the DISCONNECTED match added at the few places where
they differ, each checked by a proof against the patched RTL.
