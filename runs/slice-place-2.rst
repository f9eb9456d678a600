Slice placement 2
=================

The slice again from synthesis to its views (``make abstract-slice``), after the checker's fill comparison gained
its carry. The floorplan is unchanged (core 133.272 x 84.24 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - logic cells without buffers and ties, at synthesis
     - 21,038
     - 21,114
   * - standard cell area at synthesis
     - 2969.3 um2
     - 2975.6 um2
   * - placed standard cells, utilization of the core less the SRAMs
     - 2893.6 um2, 52.6%
     - 2903.3 um2, 52.8%
   * - SLVT share of the placed cells
     - 8.0%
     - 8.7%
   * - setup WNS, slow corner
     - +69.7 ps
     - +117.2 ps
   * - TNS
     - 0
     - 0
   * - hold WNS, fast corner, ideal clocks
     - -5.3 ps
     - -5.4 ps

The worst path is again from a ``bucket_read.hit`` flop through the checker to ``writeback.bypass_data``, now
``hit[2]`` to ``bypass_data[116]``: 21 stages and 1016 ps. Two buffers from placement repair carry most of its
fanout (43 and 32 loads, 86 and 67 ps).

Views
-----

The views are written from ``3_place.odb`` with ``DCR_VIEW`` set, so that the SDC leaves out the driving cell, in
one session for each of slow, fast and typical (``build/dcr_slice/dcr_slice_{slow,fast,typical}.lib``), and an
abstract LEF with M1 to M6 blocked over the core (``build/dcr_slice/dcr_slice.lef``). The timing model lists VDD and
VSS as signal inputs, which neither the LEF nor the RTL have, so the script drops them. The typical view was added
after the top's early run stopped with ``a macro's lib has no entry for TT, typical or typical``.

Run times on 8 threads: 6.8 min from synthesis through detailed placement, 45 s for the three views.
