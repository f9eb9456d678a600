Top placement 4
===============

``make place-top`` and the trial global route (``flow/scripts/route_check_top.tcl``) on the committed state of the
last clean CI run: the 155.034 um scan slice of slice run 4 (views written from its placement), the top core of
698.436 um (die 699.5 x 109.1 um), the buffers under the slice inputs and the 10% reserve on M4 to M7 of top route 1.
Run in a fresh clone on 12 threads.

.. code-block:: text

   TIMING slow setup_wns -158.233765 hold_wns 0.510682
   TIMING fast setup_wns 161.422379 hold_wns -5.680854
   AREA core 75431.1 macros 54015.9 standard 3728.5 taps 78.1 utilization 17.8%
   FLAVOURS R 16531 (58.8%), L 7645 (27.2%), SL 3916 (13.9%)
   CHECK unconstrained PASS 0 endpoints
   CHECK macros PASS 8 macros, 0 illegal
   CHECK placement PASS legal
   CHECK supply PASS 0 supply faults

The trial global route ends with no overflow on any layer (M2 28.7%, M4 28.4%, M6 22.4%, M7 0.6%) and reads
-131.85 ps WNS and -163.66 ps TNS.

The two failing endpoints are new with scan: ``scan_en`` into ``slice[3]`` and ``slice[2]``. The port's functional
budget is 30% of the period (353 ps), the net crosses the strip from the west pin through seven placement buffers
and a slice-input buffer (846 ps at the far slice), and the slice's view asks 453 ps of setup at its ``scan_en`` pin,
which drives the SE pins of its 4,810 scan flops through placement buffers only. Every other path meets timing; the
worst register path ends at ``merge.alert_data`` with +37.6 ps after global route. The slice's ``scan_out`` pins now
have arcs, so the 16 unconstrained endpoints of the earlier runs are gone.

Not fixed in this run: the slice's ``scan_en`` needs a buffer tree of its own before its view is written, and the
top's distribution of ``scan_en`` along the strip needs the same treatment as the other slice inputs. Until then
the top misses the placement target of about -60 ps by 98 ps.
