Slice placement 3
=================

The slice with sixteen input-queue entries, on a core widened to 148.5 um (``make abstract-slice``, then
``make slice-do-check CHECK_SOURCE=3_place``). Everything else in the floorplan is as before: the pairs keep their
14 um channels, so the region between them grows to 53.5 um, and the pins spread over x = 49.0 to 100.6 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (133.272 um)
     - Run 3 (148.5 um)
   * - placed standard cells
     - 2903.3 um2
     - 3575.9 um2
   * - utilization of the core less the SRAMs
     - 52.8%
     - 52.8%
   * - SLVT share
     - 8.7%
     - 7.3%
   * - setup WNS, slow corner
     - +117.2 ps
     - +103.4 ps
   * - TNS
     - 0
     - 0
   * - hold WNS, fast corner, ideal clocks
     - -5.4 ps
     - -5.5 ps
   * - trial global route overflow
     - not run
     - 0 (M2 44%, M3 50%)
   * - WNS with global-route parasitics
     - not run
     - no miss

.. code-block:: text

   TIMING slow setup_wns 103.356438 hold_wns 5.490591
   TIMING fast setup_wns 327.718018 hold_wns -5.454193
   AREA core 12509.6 macros 5617.9 standard 3575.9 taps 63.7 utilization 52.8%
   CHECK unconstrained PASS 0 endpoints
   CHECK macros PASS 4 macros, 0 illegal
   CHECK placement PASS legal
   CHECK supply PASS 0 supply faults

The worst path is ``bucket_read.hit[2]`` to ``writeback.bypass_data[236]``: 20 stages, 1020 ps. The hit flop
(146 ps) and a placement buffer with 27 loads (117 ps) take a quarter of it. The ten worst endpoints are all
``bypass_data`` bits behind the same hit flop, at 103 to 112 ps of slack.

Run time on 8 threads: 7.7 min from synthesis through detailed placement and views.
