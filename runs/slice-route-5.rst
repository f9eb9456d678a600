Slice route 5
=============

Slice route 4's flow with a binned enable tree built after global placement (a BUFx6f for the scan flops of every
8 um bin under a BUFx12 for every 32 um region, 133 and 15 of them), in place of the placement buffers on
``scan_en`` (8 threads). Timing in ``signoff run ... --only slack,electrical,clocks``:

.. code-block:: text

   fail hold/func/TT: -0.014414 ns (at least 0), scan_en to in_queue.slot[3][98]$_DFFE_PP_/SE;
     6 of 14982 endpoints miss, by 0.0651 ns in all
   fail slew/func/SS: 4 pins over; worst _39047_/B2 0.3411 ns (at most 0.32)
   figures: setup_slack_ns=0.025 hold_slack_ns=-0.014414

Against route 4 the tree cut the enable's hold misses from 38 endpoints to 6 but made the worst one 6 ps worse, and
setup fell from +32.7 to +25.0 ps. At the top the same tree hung its region buffers on one 700 um net and read
-321 ps after placement. The tree was taken out of the flow again, and route 4 is the slice the top is built on.
