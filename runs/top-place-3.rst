Top placement 3
===============

``make place-top`` on the views of the third slice placement (148.5 um core), with the top widened to match:
core 672.462 x 108.0 um, die 673.542 x 109.08 um, an aspect of 6.2. The slices stand at x = 35.856, 195.696,
355.536 and 515.376 um, 159.84 um apart (a multiple of 0.432 um), which leaves 10.26 um channels. The west end is
35.3 um, the east end 8.05 um and the spine 22.14 um, as before. The RTL now has sixteen credits per slice and the
steering that keeps the merged acceptance order; the top's own logic is 24,389 cells apart from buffers and ties.

.. code-block:: text

   TIMING slow setup_wns 53.341999 hold_wns 4.692907
   TIMING fast setup_wns 279.511871 hold_wns -5.517997
   AREA core 72625.9 macros 51786.0 standard 3565.3 taps 77.3 utilization 17.5%
   CHECK unconstrained FAIL 16 endpoints
   CHECK macros PASS 8 macros, 0 illegal
   CHECK placement PASS legal
   CHECK supply PASS 0 supply faults

Worst paths at the slow corner, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Start, end
     - Stages
     - Slack
     - Delay by stage (ps)
   * - ``alert_ready`` (640 ps outside), ``merge.count[4]``
     - 12
     - +53.3 ps
     - 8, 34, 68, 34, 26, 29, 38, 44, 51, 21, 57, 31
   * - ``dc_ingress.last_seq.macro`` (SRAM read), ``dc_ingress.alert_slot[0][56]``
     - 16
     - +69.9 ps
     - 240, 58, 70, 59, 40, 57, 31, 67, 63, 22, 48, 97, 71, 83, 42, 9

``signoff run signoff/dcr_top.toml --early`` on this database passed lock, placement, exceptions, constrained and
sdc in both modes, with notes that ``scan_out[15:0]`` have no driver yet and that the resets are timed by
``set_max_delay`` alone.

Trial global route
------------------

A global route of this placement (M2 to M7, stock adjustment) ended without overflow, but needed 42 of its 50
extra iterations (4 in the first top run), and its detours show in timing:

.. code-block:: text

   wns max -1044.19
   tns max -28389.90

The worst path is the credit loop of the steering, from ``steer.credit[17]`` to ``steer.credit[19]``: the counters
sit near x = 458 um, the steering decision near x = 303 um, and two of the nets between them read 83 and 77 fF with
767 and 657 ps of wire delay, several times their placed length. With congestion repair switched off, 85% of the
first overflow is horizontal and lies in the bottom gcells of the slice row, all along the strip: the spine's
horizontal tracks (M2, M4 and M6 in 22 um) run short, and nets spill over the slices, whose abstract has no
capacity there. A second trial, with the slice's obstructions cut back to its core in the database so that its pins
are reached from below, gave the same slack to the picosecond, so either the pins are not the cause or the change
did not reach the router; that was not settled. This is open for the clock tree and routing stage: the spine's height, the top's routing
layer adjustment and where the steering's credit counters are placed are the first things to try.

Run time on 8 threads: 26 min for the third slice run, its views and this top run together (top global placement
4 min).
