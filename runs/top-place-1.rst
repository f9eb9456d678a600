Top placement 1
===============

``make place-top`` on the first top synthesis and the views of the first placed slice. The floorplan is a strip of
612.954 x 109.08 um (core 611.874 x 108.0 um, 400 rows), an aspect of 5.6:

.. list-table::
   :header-rows: 1

   * - Region
     - Placed as
   * - west end
     - x = 0.54 to 35.86 um, 35.3 um; both alert queue banks stacked against slice 0, pins facing west
   * - slices 0 to 3
     - x = 35.856, 180.576, 325.296, 470.016 um, y = 22.68 um, all R0, 134.352 x 85.32 um each
   * - channels
     - 10.368 um between slices, placement blockage from the spine to the top edge
   * - spine
     - y = 0.54 to 22.68 um, 22.14 um high; the two sequence SRAMs at its centre, below the channel between
       slices 1 and 2, pins facing each other
   * - east end
     - x = 604.37 to 612.41 um, 8.05 um

The slices stand on multiples of 0.432 um, the least common multiple of the M5 pitch and the site width, so that
their M5 pins fall on the top's tracks. The mesh puts 0.288 um M8 straps exactly over the slices' M6 pins, at an
offset of 1.593 um measured from the slice pins themselves, with a macro grid for the slices that adds the stacked
M6 to M8 vias.

Failures on the way
-------------------

- The first grid had M6 straps in the top's rows, as the slice has. pdngen stopped with ``PDN-0179 Unable to repair
  all channels`` (``PDN-0178 Remaining channel ... on M6`` in the west end, each slice channel and the east end).
  The top's M5 straps now reach the M8 straps directly through stacked vias, and the top has no M6 straps. This
  departs from the specification's power section, which gives the top's rows the slice's lower grid.
- Detailed placement could not legalize 38 cells (``DPL-0034``), the port buffers and capture flops of the gateway
  inputs, which global placement had left near the north pins, 86 um above the spine, beyond the legalizer's
  default reach of 100 rows. ``DETAIL_PLACEMENT_ARGS = -max_displacement {150 100}`` lets it carry them down; the
  largest move is 86.4 um.
- The next detailed placement failed its check with ``DPL-0004 Placed in rows check failed (2054)``: the channel
  blockages ran down through the spine, and taps stood inside them. The blockages now start at the slices' bottom
  edge, and the rows inside the channels are cut, since tapcell fills rows whatever blockage lies over them.

Result
------

.. code-block:: text

   TIMING slow setup_wns 65.384697 hold_wns 4.678712
   TIMING fast setup_wns 284.161652 hold_wns -5.522753
   AREA core 66082.4 macros 46589.0 standard 3536.0 taps 74.1 utilization 18.5%
   CHECK unconstrained FAIL 16 endpoints
   CHECK macros PASS 8 macros, 0 illegal
   CHECK placement PASS legal
   CHECK supply PASS 0 supply faults

The worst setup path starts at ``alert_ready`` (640 ps of outside delay) and ends at ``merge.count[6]``, 12 stages
and 419 ps inside the block. The 16 unconstrained endpoints are ``scan_out[15:0]``, which the slices tie low until
their chains are stitched, so the slice's view has no arc to them. The utilization counts the slices as macros.

Global placement's routing estimate flagged 68% of its tiles, most of them over the slices, where the abstract
blocks M1 to M6. A trial global route of the placed top found no overflow on any layer (M2 29%, M4 30%, M6 29%,
M7 0.8%), and no setup miss with its parasitics.

Run times on 8 threads: synthesis 1.5 min, floorplan 1.5 min, placement 7 min (global placement 4 min).
