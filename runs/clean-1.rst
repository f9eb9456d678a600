Clean rebuild 1
===============

``make signoff`` in a fresh clone of commit c9ccfb5, with an empty build folder and eight threads, which builds both
levels from the committed files and then runs sign-off and the project's own checks. The commit's Makefile runs
sign-off on the two frozen levels only.

The slice came out identical to slice route 9: the final database (``6_final.odb``, MD5 cb0b7c59) and the netlist
are byte for byte the same, and so are the three timing views. Every stage gave slice route 9's figures, among them
the 1,272 hold buffers of the clock-tree stage, the 1,002 of global routing, the first repair after routing (+11.4
ps on its estimates, 6 cells, 190 nets routed again) and the second (+4.3 ps, 4 cells, 178 nets), which the Makefile
now runs by itself. So slice route 9, made stage by stage, is what ``make`` rebuilds from the committed files.

.. code-block:: text

   eco: 4 cells new, resized or moved, 70 cells within half a micron, 178 nets to route again
   eco: 0 routing violations, 0 nets unrouted, 0 open, 0 antenna violations
   eco: after setup 4.3 ps (tns 0.0), hold 6.5 ps, 0 slew and 0 capacitance violations

The slice took 1 hour 47 minutes from synthesis to its views, 36 minutes of it in detailed routing and 18 in the
first repair.

The top differs from top route 6 from its clock tree on, as expected, since top route 6 took the slice's
second-round views only from its global routing on. At the clock-tree stage it read +7.3 ps of setup after repair
(top route 6: +8.1 ps) with 1,791 hold buffers (1,008).

Not yet known when this record was written: the top's routing and finish, both sign-off runs and the project's own
checks.
