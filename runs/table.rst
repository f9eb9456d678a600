Runs
====

Setup WNS and TNS are at the slow corner, hold at the fast corner, all with ideal clocks and parasitics estimated
from placement. Overflow is that of a trial global route where one was run, else global placement's own estimate
of overflowed tiles. No run has reached routing, so the DRC column counts placement violations.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 10 10 18 10 22

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - Slice stand-in 1
     - detailed placement
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - stand-in logic
   * - Slice synthesis 1
     - synthesis
     -
     -
     -
     -
     -
     - 2969 um2 of cells
   * - Slice placement 1
     - detailed placement
     - +69.7
     - 0
     - -5.3
     - 0 (trial route), 7.9% of tiles estimated
     - 0
     - 2894 um2, 52.6%
   * - Top synthesis 1
     - synthesis
     -
     -
     -
     -
     -
     - 3084 um2 of cells
   * - Top placement 1
     - detailed placement
     - +65.4
     - 0
     - -5.5
     - 0 (trial route), 68% of tiles estimated
     - 0
     - 3536 um2, 18.5% with the slices
   * - Slice placement 2
     - detailed placement, views
     - +117.2
     - 0
     - -5.4
     - not routed
     - 0
     - 2903 um2, 52.8%
   * - Top placement 2
     - detailed placement
     - +50.0
     - 0
     - -5.5
     - not routed, 68% of tiles estimated
     - 0
     - 3530 um2, 18.5% with the slices
   * - CI flow check 1
     - detailed placement, checks
     - +117.2
     - 0
     - -5.4
     - not routed
     - 0
     - 2903 um2, 52.8%
   * - Slice synthesis 2
     - synthesis
     -
     -
     -
     -
     -
     - 3660 um2 of cells
   * - Slice placement 3
     - detailed placement, views
     - +103.4
     - 0
     - -5.5
     - 0 (trial route)
     - 0
     - 3576 um2, 52.8%
   * - Top placement 3
     - detailed placement
     - +53.3
     - 0
     - -5.5
     - 0 after 42 repair iterations (trial route), 69% of tiles estimated
     - 0
     - 3565 um2, 17.5% with the slices
   * - `slice-place-4 <slice-place-4.rst>`_
     - detailed placement, scan stitched
     - +126.4
     - 0
     - -0.8
     - not routed
     - 0
     - 3955 um2, 54.0%
   * - `top-route-1 <top-route-1.rst>`_
     - trial global route
     - +29.8 (routed), +52.4 (placed)
     - 0
     - -5.4
     - 0 after 3 repair iterations (trial route), 7 in the first pass
     - 0
     - 3734 um2, 18.3% with the slices
   * - `top-place-4 <top-place-4.rst>`_
     - detailed placement, trial global route
     - -158.2 (placed), -131.9 (routed)
     - -223.5 (placed), -163.7 (routed)
     - -5.7
     - 0 (trial route)
     - 0
     - 3729 um2, 17.8% with the slices
