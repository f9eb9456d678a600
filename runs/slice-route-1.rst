Slice route 1
=============

``make final-slice`` in a work folder of its own (8 threads), the first slice taken through clock tree, routing,
fill and GDS, then ``signoff run signoff/dcr_slice.toml -D work=build/slice-route-1`` in full. The RTL and
floorplan are those of slice placement 4, with the new ``scan_en`` budget of 800 ps, spare cells in the pair
channels, a BUFx12 clock tree and a hold margin of 10 ps (30 ps ran out of buffers at 6,238, RSZ-0060).

.. code-block:: text

   SIGNOFF FAIL dcr_slice (not signed off): 21 passed; failed: structure, grid, ir, slack, electrical,
   constrained, record
   fail setup/func/SS: -0.018329 ns (at least 0), scan_en to bucket_read.bucket[440]$_DFFE_PP_/SE;
     38 of 14982 endpoints miss, by 0.4293 ns in all
   fail hold/func/FF: -0.019477 ns (at least 0), in_queue.slot[13][104]$_DFFE_PP_/QN to
     in_queue.slot[13][103]$_DFFE_PP_/SI; 2 of 14982 endpoints miss, by 0.02397 ns in all
   fail slew/func/FF: 49 pins over; worst bucket_read.bucket[446]$_DFFE_PP_/SE 0.3354 ns (at most 0.32)
   fail clock/func: 8 register clock pins have no clock: spare_c0_g0_11/CLK, ...
   fail pins: 192 supply pins are on no net of their kind: spare_c0_g0_2/VDD, ...

Passed: lock, design, size, lvs (metal traced to the cells' pins), placement, routing (0 router violations), equiv,
macros, bench, crossings, parasitics, corners, coverage (100% of lines and branches), rtl, exceptions, clocks
(port skew 49 ps, clock slew 39.8 ps), sdc, power (30.2 mW), gatesim, drc (0 judged markers on 36 of 144
windows) and mutants (30 of 30, 19 of 20). ``record`` fails because runs/signoff.csv has no row yet.

Causes and fixes, each in the flow for the next run:

- The spare flops' clock pins were never connected (the script took only SIGNAL pins, and CK is a CLOCK pin),
  and the spare cells' supplies stayed open because global connection skips dont_touch cells. Both are now joined
  when the spares are made. This also caused the ``ir`` error, whose current of the open cells cannot be counted.
- The hold miss is clock skew, not a short path: the capture flop's leaf buffer sits in the pair channel between
  ways 2 and 3, fed over a 126 um net (88 um on M5) from a buffer west of way 2, so its flops are clocked 74 ps
  after their neighbours. Leaf nets fed from more than 20 um away now get a relay buffer at their leaves' centre.
- ``scan_en`` and the slew misses are the enable tree. The repair after global routing now keeps 10 ps of setup,
  15 ps of hold, 20% of slew and 20% of capacitance in reserve.

A threshold-swap ECO on this routed database (extracted parasitics at both corners, faster flavours only, no wire
moved) brought setup from -11.2 to +10.8 ps with two cells. Moving hold-path cells to the regular flavour did not
help: in the fast views the regular scan flop was no slower than the low one on the failing path, and the hold
misses grew, so the ECO repairs setup only. An incremental detailed route after inserting buffers (global route
started and ended incrementally, touched nets' wires destroyed) ended in over a million markers and a crash, so
the ECO changes no connection.
