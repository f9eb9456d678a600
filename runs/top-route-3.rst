Top route 3
===========

The top from synthesis on slice route 6's views (6 threads), with the two retire stages, the scan enable trunk, the
scan data lines, the new power grid and resistance-aware global routing. Stopped during global routing.

Placement read -133.0 ps on one endpoint, ``scan_en`` into slice 3's pin, and every other path met with placement
parasitics. The taps put the slices' registers within 10.7 ps of the top's mean arrival, with the top's tree held
back by one step:

.. code-block:: text

   taps: registers at 490.6 ps, slice insertion 196.1 ps, slice pins wanted at 294.5 ps, at 287.4 294.2 292.4 283.8 ps
   taps: slices' registers within 10.7 ps of the top's mean arrival

Global routing ended with no overflow (M2 29.6%, M4 35.1%, M6 30.6%, M7 1.5%) and its repair met setup at +10.8 ps.
After the clock tree, the repair had left setup at -3.3 ps but hold at -93.7 ps on ``station_3.skid_word[42]``'s SI pin,
and global routing's repair left it at -61.6 ps, the only endpoint below zero. The tree had hung that flop, at
x = 510 um, on a leaf buffer at x = 238 um along the spine's top row, and the clock wire repair had put two buffers
on the long leaf net, so the flop was clocked about 140 ps after its chain neighbour. Eleven other registers sat
40 to 112 um from their leaves. The post-tree step now moves every register more than 40 um from its leaf to the
nearest leaf of its clock and removes buffers left without a load; on this run's tree that moved twelve registers,
removed both buffers and raised the worst hold before repair from -135.7 to -33.1 ps. The run was stopped and
top route 4 restarted from this run's placement.
