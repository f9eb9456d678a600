Slice placement 1
=================

``make place-slice`` on the first synthesis, through global and detailed placement with the committed floorplan:
the way SRAMs in two mirrored pairs (way 0 in MY and way 1 in R0 around channel A, way 2 in MY and way 3 in R0
around channel B), the logic between the pairs and every pin on the south edge above it. Timing is read with
``make slice-do-check CHECK_SOURCE=3_place``, which loads both corners, reads the committed SDC afresh and
estimates parasitics from placement. Clocks are ideal and there are no scan flops yet.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core, die
     - 133.272 x 84.24 um, 134.352 x 85.32 um
   * - pair channels A and B (SRAM edge to SRAM edge)
     - 14.06 um, 14.01 um
   * - region between the pairs, pin span
     - 38.31 um, x = 49.0 to 85.3 um
   * - standard cells, taps, SRAMs
     - 2893.6 um2, 59.2 um2, 5617.9 um2
   * - utilization of the core less the SRAMs
     - 52.6%
   * - flavours of the placed cells
     - LVT 23.2%, RVT 68.8%, SLVT 8.0%

Timing after detailed placement:

.. code-block:: text

   TIMING slow setup_wns 69.666939 hold_wns 32.392902
   TIMING fast setup_wns 322.453247 hold_wns -5.261496
   tns max 0.00

The worst path runs from ``bucket_read.hit[3]`` through the checker to ``writeback.bypass_data[366]``: 20 cell
stages, 1064 ps of arrival against 1133 ps required. The first stage is the hit flop driving 29 loads (148 ps), the
rest are 23 to 85 ps each. The ten worst endpoints are all ``writeback.bypass_data`` bits from the same flop, at 70
to 91 ps of slack. The fast-corner hold misses (5 ps at most) are at the SRAM data inputs, whose hold requirement is
58 ps, and are left to hold repair after the clock tree.

A trial global route of the placed slice (M2 to M6, stock layer adjustment) found no overflow, with the busiest
layer at 51% (M3). With those parasitics the slow corner read -17.5 ps of WNS and -46 ps of TNS. Global placement's
own estimate had flagged 7.9% of its tiles, which the router did not confirm.

Supply check
------------

The first check of this placement failed on 1,960 supply pins: the buffers that placement's design repair adds
(``place*``) were not on VDD and VSS, because the grid's global connection ran before them. The flow now runs
``global_connect`` after detailed placement (``POST_DETAIL_PLACE_TCL``), and the check passes:

.. code-block:: text

   CHECK unconstrained PASS 0 endpoints
   CHECK macros PASS 4 macros, 0 illegal
   CHECK placement PASS legal
   CHECK supply PASS 0 supply faults

``signoff run signoff/dcr_slice.toml --early`` on ``3_place.odb`` passed lock, placement (taps), exceptions,
constrained and sdc in both modes, with 8,988 timed endpoints.

Run times on 8 threads: synthesis 1 min, floorplan 1.5 min, placement 4.3 min (global placement 1.7 min).
