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

The top's global routing then failed with congestion after 30 extra iterations, where top route 6's had two
overflowed cells at its fifth iteration and none at its end. Its demand was 14% higher (831,016 against 728,992) and
its wire 16% longer (557,471 um against 480,798), from detours around the congested area, although placement's
wire length differed by only 1.6% (373,056 against 367,233 um) and the cell area of the spine's centre by a few per
cent either way:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              617935        216747           35.08%             2 /  1 / 296
   M3              734141        149820           20.41%             1 /  2 / 196
   M6              424045        130916           30.87%             3 /  1 / 148
   Total          3478374        831016           23.89%            10 /  7 / 793
   [ERROR GRT-0116] Global routing finished with congestion.

All 716 congested cells of the report lie between x = 350 and 400 um and below y = 45 um: the mouth of the channel
between slices 1 and 2 (x = 358.3 to 368.5 um), where the gateway's data come down from the north edge, and the
corner of slice 2 beside it (569 cells with no capacity, inside the slice's outline), above the gateway's ingress
SRAM at x = 369.5 to 384.1 um. The nets there are the gateway's data, the steering's ``ev_key``, both ingress
units' registers and clock nets. So the centre of the strip, which top route 6 passed with a margin of two cells,
overflowed on a placement that differs only slightly.

A trial global routing of the same clock-tree database with M2 and M3 keeping 15% in reserve instead of 25%
(top-grt-1, not committed) halved the overflow (314 cells at the fifth iteration against 613, and a total of 397
against 793 at the end, 332 cells in the report) but did not clear it, so more track capacity alone is no fix; the
crossing itself needs room.

``make signoff`` from a clean checkout therefore fails at the top's global routing. The sign-off runs and the
project's own checks did not run.
