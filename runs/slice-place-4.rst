Slice placement 4
=================

``make place-slice`` with scan: every flip-flop rebuilt as an SDFH scan flop after floorplan and four chains
stitched after global placement, on the RTL with sixteen credits per slice. Scan added about 10% of standard-cell
area, which put the utilization of run 3's outline at 58.3%, so the core was widened to bring it back to the
specification's 54%: (3953 + 64) / 0.54 + 5618 um2 over 84.24 um gives 155.034 um on the site grid (die 156.114 x
85.32 um).

.. code-block:: text

   TIMING slow setup_wns 126.417213 hold_wns 7.716156
   TIMING fast setup_wns 311.210785 hold_wns -0.788609
   AREA core 13060.1 macros 5617.9 standard 3955.3 taps 63.7 utilization 54.0%
   FLAVOURS R 19335 (69.0%), SL 2022 (7.2%), L 6680 (23.8%)
   CHECK unconstrained PASS 0 endpoints
   CHECK macros PASS 4 macros, 0 illegal
   CHECK placement PASS legal
   CHECK supply PASS 0 supply faults

The worst setup paths now run from ``in_queue.count`` to the write enables of the sixteen queue entries. The
fast-corner hold misses are the SRAM data inputs, as before, and are left to hold repair after the clock tree.

``make check-floorplan`` passes its seven rules (utilization 54.0%, ways MY R0 MY R0 spanning the core, pair channels
14.06 and 14.01 um, no cell in the SRAM halos, every pin on the south edge between the pairs) and fails the copy
with a turned way SRAM. ``make scan-shift-slice`` shifts 256 bits through each chain of the placed netlist:

.. code-block:: text

   chain 2: 1203 flops, inverted, 256 bits shifted: PASS
   chain 3: 1202 flops, not inverted, 256 bits shifted: PASS
   4 passed, 0 failed

The top has not been placed on this outline yet: its floorplan and views still follow run 3 (148.5 um slices).
