Top global route 1
==================

Trial global routes of the top, with ideal clocks, on the netlist and slice views of the third top placement. Each
route is ``flow/scripts/route_check_top.tcl`` run on the placed database by ``make top-do-check
CHECK_TCL=flow/scripts/route_check_top.tcl CHECK_SOURCE=3_place``, which routes M2 to M7 once with up to 50 repair
iterations (``ROUTE_ITERATIONS=0`` gives the first pass alone) and reports timing at the slow corner with
global-route parasitics, before any repair.

Cause
-----

The slice pins sit on the gcell row from y = 22.23 to 22.80 um, which the slice edge at 22.68 um cuts. The global
router lays every net between two slice inputs along that row, and when the row overflows it moves the net up over
the slices, where the abstract leaves no horizontal track, not down into the spine. On the third placement the first
pass ended with 74,152 of overflow (55,714 on M4), and 86% of the 2-D overflow lay in gcells of zero capacity over
the slices:

.. code-block:: text

   M4              586269        214129           36.52%            25 /  2 / 55714
   Total          3359484        612373           18.23%            39 / 12 / 74152
   violation type: Horizontal congestion
        srcs: net:net6804 net:net6810 net:net6829 net:net6852 ...
        comment: capacity:0 usage:15 overflow:15
        bbox = (470.8200, 22.8000) - (471.3900, 23.3700) on Layer -

The spine had room. Between x = 440 and 560 um the nine rows below the pin row were 62 to 70% used, with no gcell
above 90%, while the pin row stood at 175%. At x = 480 um, 263 horizontal guides crossed the spine and 106 crossed over the slices, and
each of those 106 belonged to a net with two or four slice inputs. The event bus is the bulk of them: ``ev_side``
runs on M4 at y = 31.35 um from x = 404.7 to 564.3 um, over slice 2. The repair then needs 42 iterations, and its
detours reach the steering's credit loop.

The spine's height, M7 and the pins' cover were ruled out on the first pass of the same placement:

.. list-table::
   :header-rows: 1

   * - Change on the third placement
     - First-pass overflow (2-D)
     - Over the slices
   * - none
     - 43,826
     - 37,659
   * - layer adjustment 0.10 on M2 to M7
     - 43,091
     - 36,980
   * - M2 to M6 only
     - 47,897
     - 44,507
   * - M7 withdrawn over the slices
     - 44,178
     - 37,451
   * - obstructions from 0.6 um above the pins, as a renamed copy of the abstract
     - 33,816
     - 27,128
   * - a buffer below each input of the nets that reach two or more slices, in one row
     - 2,135
     - 0
   * - a buffer below every slice input, in ten rows
     - 235
     - 0

The cut-back obstruction of the earlier trial never reached the router: ``odb::dbBox_destroy`` on a master's
obstruction leaves it in place, and the master then lists both sets.

The steering's credit counters sit with their slices' credit pins rather than with the decision logic: those of
slice 3 at x = 457 to 460 um, of slice 2 at 401 to 407 um and of slices 0 and 1 at 294 to 304 um, with the
``ev_credit`` pins at 88.7, 248.5, 408.3 and 568.2 um and the ``ev_valid`` registers at 268, 269, 410 and 462 um.
The loop spans 155 um, but once the detours are gone it no longer limits timing, so no fence was added.

Fix
---

``flow/scripts/slice_buffers_top.tcl`` (``PRE_RESIZE_TCL``) puts a BUFx2 below every slice input except ``clk``,
1.08 to 5.94 um under the pin, with the nets taking turns over ten rows so that their trunks do not share one.
Each net's trunk then runs between spine cells. The run placed 660 buffers on 357 nets, and repair then inserted
379 buffers in 170 nets.

``flow/scripts/global_route_top.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) keeps the stock reserve of a quarter on M2 and
M3 and lowers it to a tenth on M4 to M7. With the stock reserve the remaining first-pass overflow (174, around the
sequence SRAMs at x = 320 to 400 um) needed 39 iterations, whose detours cost more than the slice rows had:

.. code-block:: text

   -2236.6 east_restore.hold_valid -> station_ingress.out_word[127]
   -1523.6 steer.credit[17] -> steer.credit[19]

With the lower reserve the first pass leaves 7 and the route ends in 3 iterations:

.. code-block:: text

   M4              660144        190840           28.91%             0 /  0 /  0
   M6              543296        122757           22.59%             0 /  0 /  0
   Total          3762583        611081           16.24%             0 /  0 /  0
   global route in 50 s
   worst slack max 29.81
   worst slack min -5.38

The ten worst endpoints are all SRAM reads of the drop-copy ingress into its alert and event slots, at +29.8 to
+33.2 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS (ps)
     - First pass
     - Iterations
     - Final overflow
     - Routed WNS (ps)
     - Routed TNS (ps)
   * - third placement, stock reserve
     - +53.3
     - 43,826
     - 42
     - 0
     - -1,044.2
     - -28,389.9
   * - slice input buffers and a soft blockage between the sequence SRAMs
     - -118.3
     - 2,831
     - stopped at 32
     - not reached
     - not measured
     -
   * - slice input buffers, stock reserve
     - +52.4
     - 174
     - 39
     - 0
     - -2,236.6
     - -1,595,882
   * - slice input buffers, a tenth on M4 to M7
     - +52.4
     - 7
     - 3
     - 0
     - +29.8
     - 0

Hold at the fast corner reads -5.4 ps in every run, as after placement, since nothing repairs hold before the clock
tree. The placement of the last run reads:

.. code-block:: text

   TIMING slow setup_wns 52.432613 hold_wns 4.692907
   TIMING fast setup_wns 279.227631 hold_wns -5.517997
   AREA core 72625.9 macros 51786.0 standard 3733.6 taps 77.3 utilization 18.3%

Open points
-----------

The soft blockage between the sequence SRAMs was withdrawn. It pushed the ingress logic out of the gap, so its
nets crossed over the SRAMs, where only M6 runs east-west. The first pass then read 2,831 at x = 325 to 375 um and
the SRAM reads lost 170 ps at placement.

A second ``global_route`` in the same session leaves ``estimate_parasitics -global_routing`` short of some routes
(EST-0026), and its timing read -652 ps for the stock-reserve run. The script therefore routes once.

Detailed routing with a tenth of M4 to M7 in reserve, the clock tree and hold repair are not checked, nor is
``signoff run signoff/dcr_top.toml --early`` on this placement. The runs used the top netlist, slice views and 672.5 um
core of the third top placement. The RTL of the hash, key restore and package has changed since, and the outline
now follows the scan slice's wider core (698.4 um), but the top has not been synthesized or placed again on them.

A register on each slice's credit return at the steering would keep the counters with the decision logic. It adds
one cycle to the credit round trip, which sixteen credits cover, and none to the event or alert path. A register
stage on the event bus would need a cycle that the latency budget no longer has.
