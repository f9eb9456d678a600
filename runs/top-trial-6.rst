Top trials 6 to 9: the channel mouth
====================================

Clean rebuild 1 failed the top's global routing at the mouth of the channel between slices 1 and 2 (793 overflowed
tracks, all within 50 um of it). These trials start from that run's own databases up to pin placement
(``3_2_place_iop.odb``, made by commit c9ccfb5 from the committed files), change only the top's global placement,
and run the flow's stages from there through global routing and its repair, at eight threads, on the slice's final
views.

The cause
---------

The placer ran in its routability mode, which estimates congestion by RUDY. RUDY counts the slices' area, blocked on
M1 to M6, as overflowed, so every round of clean rebuild 1's placement read about 69.8% of its tiles overflowed,
the slices' share of the core, and the placer inflated cells by 30% on that figure (its log):

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 163561 (69.79%)
   ...
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1012] Total routability artificial inflation: 1227.84 (+29.98%)

The one real hot spot is the mouth itself: the gateway's events come down the channel from the north edge, the drop
copy's come up from the south edge below it, and both ingress units sit there with their sequence SRAMs, in a spine
22 um tall that has no horizontal layer over the slices beside it.

The trials
----------

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Trial
     - Change to the top's global placement
     - Outcome
   * - 6
     - routability mode on FastRoute's estimate (``-routability_use_grt``) instead of RUDY
     - its first round read 1,101 overflowed tiles, a true figure; the timing-driven round after it then stopped
       with a floating-point exception inside the resizer's ``repairNet`` (signal 8). Not taken further
   * - 7
     - a partial placement blockage at 40% over the spine at the mouth (x = 335 to 395 um), routability mode as
       before
     - the placer kept the mouth at 10 to 25% cell area. Detailed placement then failed its check, since it counts
       the tap cells under a partial blockage as misplaced; with the blockage taken out after global placement,
       global routing passed after two extra iterations: no overflow, 744,923 tracks of demand, 488,252 um of wire,
       setup +16.4 ps after its repair (10 ps margin)
   * - 8
     - routability mode off
     - global routing passed after five extra iterations: no overflow, 693,513 tracks of demand, 457,739 um of
       wire, setup +11.1 ps after its repair
   * - 9
     - both: routability mode off and the partial blockage, placed by a script from the slices' positions (x =
       333.4 to 393.4 um) and taken out after global placement
     - global routing passed after two extra iterations: no overflow, 704,542 tracks of demand

Wire length after detailed placement (HPWL): clean rebuild 1 373,056 um, trial 7 379,687, trial 8 339,646, trial 9
347,871. Global routing's overflow is what decides here. Trial 8 alone still needed five extra iterations at the
mouth, where top route 6 had needed five to clear two overflowed cells, so the mouth stays close to its capacity
without the blockage; trial 9 keeps the shorter wire of trial 8 and the margin of trial 7.

Trial 9's change is the committed one (commit 2aa452a): ``GPL_ROUTABILITY_DRIVEN = 0`` and
``flow/scripts/global_place_pre_top.tcl`` in the top's configuration, the blockage taken out at the start of
``flow/scripts/global_place_top.tcl``. Since the stages before global placement are unchanged, trial 9 is what a
clean rebuild of that commit gives at the top, if the flow repeats at eight threads as the slice did.

Cell area at the mouth after detailed placement, percent of each 5 x 5 um bin, spine rows y = 0 to 25 um (x = 300
to 440 um; the two sequence SRAMs stand at x = 342.9 to 357.5 and 369.5 to 384.1 um, y < 6.6 um):

.. code-block:: text

   clean rebuild 1   y 10  48 53 52 53 52 49 46 49 45 51 54 55 54 55 51 52 53 49 51 53 53 53 54 52 51 51 52 52
   trial 9           y 10  55 60 54 57 55 61 40 22 22 19 20 18 26 21 27 22 24 26 33 58 60 56 54 58 53 57 55 56

Trial 9 to GDS, and the repair after routing
--------------------------------------------

Trial 9 went on through detailed routing, which ended with no violation (21,931 after its first pass, 4,289 after
the second; top route 6: 20,815 and 4,166). Its repair after routing (``flow/scripts/eco_route.tcl``) then read
-49.1 ps of setup at one endpoint, the scan line into slice 3 (``slice[3].core/scan_in[2]``), upsized two of its
repeaters to BUFx12 and added a buffer and three hold buffers, and the incremental global routing of its 176 nets
ended in congestion:

.. code-block:: text

   eco: before setup -49.1 ps (tns -49.1), hold 2.3 ps, 0 slew and 0 capacitance violations
   eco: repaired setup 17.3 ps (tns 0.0), hold 6.1 ps, 0 slew and 0 capacitance violations
   eco: scan_line_5_3 BUFx12_ASAP7_75t_SL
   eco: scan_line_4_3 BUFx12_ASAP7_75t_SL
   eco: 6 cells new, resized or moved, 89 cells within half a micron, 176 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion.

The flow's own mode timed ``scan_in`` at the functional period, while sign-off cuts its setup in ``func`` (no scan
flop takes SI there) and times it in ``shift`` at the scan clock. Commit 502875b cuts it in the flow's mode too.
The same repair on trial 9's routed database with that exception added (trial 9b, a variant of its own) read +9.1
ps before the repair, changed four cells and 95 nets, its incremental global routing passed, and detailed routing
left no violation (setup +17.6 ps and hold +5.4 ps on the flow's extraction).
