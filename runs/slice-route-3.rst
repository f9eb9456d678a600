Slice route 3
=============

Slice route 1's flow with the spare-cell fixes and a repair after global routing that keeps 10 ps of setup and 15 ps
of hold in reserve, from global placement on (8 threads). It was stopped after fill: a later edit of the global-route
hook made make start its global route again, and slice route 4 carried the next fixes.

The threshold-swap ECO ahead of fill read, with extracted parasitics at both corners:

.. code-block:: text

   eco: 5_3_eco_before setup -32.6 ps, hold 1.5 ps
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   eco: 5_3_eco_after setup 3.7 ps, hold -16.4 ps

The hold margin held hold at +1.5 ps through detailed routing, against -19.5 ps in route 1. The worst setup paths
were all ``scan_en`` into SE pins: the enable left the port buffer through a BUFx6f and a BUFx24 and took 118 ps on
its last wire. The ECO's swaps included launching flops, whose faster clock-to-output took 18 ps from their scan
neighbours' hold. Flops are now kept out of the ECO and the enable gets a tree of its own (slice route 5).
