Top repair 1
============

Why clean rebuild 4's top stopped at the repair on the routed database, and why the top differed from rebuild to
rebuild. Both were run on clean rebuild 4's own databases (its clone, commit a28d3b2), in flow variants of their own,
with the scripts of the working tree named below; nothing of the clone's base variant was changed.

The stuck router
----------------

The flow's step ahead of the filler cells was run again on clean rebuild 4's routed top (``5_2_route.odb``), eight
threads, with a copy of the routed repair's script that wrote the database and stopped right after taking the wire
of the net whose pin had no access point. The repair did what it had done in the make's run: -24.2 ps before, the
same 13 cells new or resized (eight hold buffers, ``load_slew12849`` to BUFx16f and four gates), 171 cells within
half a micron, 373 nets to route again. The router then stopped as before, with 362 violations counted when it
stopped:

.. code-block:: text

   Completing 30% with 362 violations.
   [ERROR DRT-1231] Pin gw_ingress.event_slot\[0\]\[13\]$_DFFE_PP_/SE does not have access point
   eco: scan_enable_leaf_136_net routed again for gw_ingress.event_slot\[0\]\[13\]$_DFFE_PP_/SE

In clean rebuild 4 the script then ran the router again in the same session, which went 1,875, 520, 438, 362 and then
stayed at exactly 362 (to iteration 64 in the log of the later attempt by hand, which gave the same counts), each
iteration from the fifth on taking no time: the count at which the stopped run had been cut off, on markers that no
worker took up. A fresh ``openroad`` session on the database written
at that point (eight threads, ``detailed_route`` with the script's arguments, nothing else) routed clean:

.. code-block:: text

   Number of violations = 1513.   (iteration 0, 7 min)
   Number of violations = 158.
   Number of violations = 76.
   Number of violations = 6.
   Number of violations = 6.
   Number of violations = 0.      (iteration 5; 17 minutes in all, peak 16.4 GB)

So the 362 violations of clean rebuild 4 were not in the layout but in the router's state after the stopped run;
the later attempt to route the named nets again ran in that same session too, which is why it changed nothing.

The fix (commit 46ac911): when the router stops on pins without an access point, the routed repair writes their names
to ``5_3_eco_pins.txt`` and the step fails; the Makefile (``eco_step_retry``, in the slice's and the top's routing,
the second repair round and both repair rounds of the change) runs the whole step again in a fresh session, which
repairs as the first run did and takes the wires of the named pins' nets before its router starts. A net named twice
stops the step, as before. Run twice on the same routed top in the working tree of that commit:

.. code-block:: text

   run1 2      (stopped; 5_3_eco_pins.txt: gw_ingress.event_slot\[0\]\[13\]$_DFFE_PP_/SE)
   eco: scan_enable_leaf_136_net routed again for gw_ingress.event_slot\[0\]\[13\]$_DFFE_PP_/SE, named by an earlier run of this step
   eco: 0 routing violations, 0 nets unrouted, 0 open, 0 antenna violations
   eco: after setup -0.4 ps (tns -0.4), hold 6.5 ps, 0 slew and 0 capacitance violations
   run2 0

The router in the second run went through the same counts as the fresh session above. Setup of -0.4 ps on the
repair's own estimates would, in the make, be followed by the flow's final report and, if that is negative, by the
second round with 30 ps of margin; that was not run here, since this top is not the one that stands.

Another way, a fresh session started from inside the step for the routing alone, was written and dropped: the
stopped router keeps about 17 GB in its session, so the two sessions together needed about 35 GB beside the make's
other runs, and the change's repair round reads the routed database in its own session after the routing.

Not done: the cause of the pin without an access point itself. The flop lies at (230.2, 12.7) um, far from every
changed cell (x 315 to 450 um, and two near the west edge), and its net kept its wire; why the router found no access
point on it in the repair's run and did in the flow's own routing was not found. The change's edit step
(``eco_apply.tcl``) still routed a second time in its own session after DRT-1231. In clean rebuild 5 the top's edit
stopped with 162 violations counted and its second run stayed at exactly 162 to its last iteration, the same fault;
commit 2fd46f0 gives it the same handling as the repair after routing.

A top that differs from run to run
----------------------------------

Clean rebuilds 3 and 4 had the same placed top (``3_place.odb``, MD5 435a881e) and different databases after the
clock tree. The tree step's logs differ first in the relay step (``cts_post.tcl``): both made the same 33 relays of
far leaf buffers, but in another order and so under other names (``clock_relay_N``). The script took the leaf drivers
in the order of ``lsort -unique`` over Tcl's handles, whose text holds each object's address in memory.

The fix (commit 2bc5bf7) takes the drivers in the order of their instance names. The tree step, run twice on clean
rebuild 4's placed top with the fixed script (four threads each), gave the same database byte for byte:

.. code-block:: text

   98a38c1cc5f3a32e634e8f344c85cef4  build/flow/results/asap7/dcr_top/cts1/4_1_cts.odb
   98a38c1cc5f3a32e634e8f344c85cef4  build/flow/results/asap7/dcr_top/cts2/4_1_cts.odb

Clean rebuild 5 (eight threads, the fixed script) then made the same placed top and the same tree database again
(MD5 98a38c1c). Its global routing stage and a second run of that stage from the same tree database in clean rebuild
4's clone (eight threads) gave the same log line for line (463,374 um of wire, every repair figure), the same
route.guide, the same 390,595 guides on the nets and the same DEF written from each database. The two databases still
differ as files, in something that neither the DEF nor the guides show. Detailed routing and the repairs after it have
not been run twice; the earlier records put the difference at global routing only because the tree step's figures
agreed. The
slice's tree has no relays (its regions take that path), which is why the slice repeated byte for byte.
