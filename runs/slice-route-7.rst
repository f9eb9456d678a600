Slice route 7
=============

Slice route 6 again from global routing (6 threads), with a setup margin of 40 ps instead of 10 in the repair after
global routing, to close the 16.9 ps that route 6 missed once routed on the bypass select's path.

The repair could not reach the margin: it ended at +18.3 ps with 759 endpoints below 40 ps, the worst again
``writeback.push_data[100]``. Detailed routing ended with no violation, and the flow's final report read
-18.9 ps on the same path from ``bucket_read.hit[1]`` (route 6: -16.9 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup margin at global routing
     - Global routing (ps)
     - Flow's final report (ps)
   * - slice route 6
     - 10
     - +15.4
     - -16.9
   * - slice route 7
     - 40
     - +18.3
     - -18.9

Global routing's parasitics read this path about 35 ps short of the routed ones, and the repair finds nothing more
to gain on it there, so a margin does not close it. The cause is the select's fanout, 33 loads behind an INVx3 and
46 behind a BUFx5 from placement's repair, with 207 ps of slew at the far pins once routed. The margin was set back
to 10 ps, route 6 stays the slice, and the miss stays in signoff/pending. Sign-off was not run on this run.
