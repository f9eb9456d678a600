Top trials 2 and 3
==================

``make top-place`` in work folders of their own (6 threads) on slice route 4's layout with views written again
from its routed database, this time with the slice's parasitics read (``build/views-r4fix``), to try the changes
of this pass before the final slice existed: the retire stages, the scan enable tree and the scan data lines, and
the new power grid. Trial 3 went on through the clock tree.

The views written before this pass had no parasitics inside the slice: the view step extracted the routed slice
but never read the extraction back (32,280 of 31,821 nets' drivers unannotated). Read back, the registers' mean
clock arrival behind the pin is 195.7 ps at the slow corner (the old clock-tree path read 143 ps), and the scan
enable's setup at the slice pin is 142.6 ps (75 ps before). The view step now reads a SPEF and stops when parasitics
are missing (``make abstract-fault``).

Power grid, judged with the flow's own drop analysis (``analyze_power_grid``, slow corner) on top route 2's routed
database with its grid ripped up and drawn again:

.. list-table::
   :header-rows: 1

   * - Grid in the top's rows and over the strip
     - Worst drop on VDD
   * - route 2: M5 every 5.4 um, M8 over the slices' pins
     - 4.64%
   * - M5 and M6 every 5.4 um, M7 every 10.8 um
     - 4.34%
   * - M5 every 2.7 um
     - 3.01%
   * - M5 every 1.8 um
     - 2.61%
   * - M5 and M6 every 2.7 um
     - 2.49%
   * - M5 every 1.8 um, M6 every 2.7 um
     - 2.09%
   * - M5 and M6 every 2.7 um, M7 every 5.4 um
     - 1.99%
   * - M5 every 1.8 um, M6 every 2.7 um, M7 every 5.4 um
     - 1.61%

The drop gathers in the spine's dense logic under slices 0 and 1, where the current runs along the M1 and M2 rails
to the nearest M5 strap. Sign-off read 2.58% where this analysis read 4.64% on route 2, so the figures rank the
grids rather than predict sign-off.

Trial 2 used the densest grid and placed at -361 ps. Global placement's routability mode inflated the cells by
33% (route 2: 21%), and its last timing-driven phase took the wire length from 337,000 to 634,000 um. Its worst
path was the single retire stage of the first RTL change, which placement put beside slice 3, leaving the
counter's adder behind the strip. Trial 3 used M5 every 2.7 um and two retire stages: the retire path left the
violators, and placement read -179.6 ps, on ``scan_en`` into slices 2 and 3 only, with ``alert_ready`` into the
merge at -53.8 ps next. Its clock tree stage read -61.6 ps. The trunk of the enable tree runs at about 0.75 ps a
micron under placement parasitics, which the 447 ps that the plan gives the strip cannot cover over 600 um; with
resistance-aware global routing on route 2's placement the same path read -51 ps. The trial was stopped at global
routing to free the machine for the final runs.
