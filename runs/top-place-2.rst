Top placement 2
===============

``make place-top`` from synthesis, on the views of the second slice placement and the current RTL (three-entry
ingress buffers, 24,475 logic cells). The floorplan is the one of the first top run, with the channel blockages
from the slices' bottom edge up and the channel rows cut.

.. code-block:: text

   TIMING slow setup_wns 50.005112 hold_wns 4.736907
   TIMING fast setup_wns 268.932648 hold_wns -5.495259
   AREA core 66082.4 macros 46589.0 standard 3530.4 taps 74.1 utilization 18.5%
   FLAVOURS R 15879 (59.2%), SL 3651 (13.6%), L 7312 (27.2%)
   CHECK unconstrained FAIL 16 endpoints
   CHECK macros PASS 8 macros, 0 illegal
   CHECK placement PASS legal
   CHECK supply PASS 0 supply faults

The ten worst setup endpoints all start at ``alert_ready`` and end in the alert merge (``read_ptr``, ``count``,
``write_ptr`` and ``alert_data``), at 50 to 58 ps of slack. The worst has 10 stages and 435 ps inside the block after
the port's 640 ps budget: the input buffer (34 ps), an OR3 and NAND2 of the ready logic, a placement buffer, then a
chain of three OR3 gates (74, 65 and 58 ps) and an XNOR2 and AND2 into ``merge.read_ptr[6]``. The worst register to
register path on ``axi_clk`` has 628 ps to spare. The fast-corner hold misses (5.5 ps at most) are at SRAM inputs,
before the clock tree.

The 16 unconstrained endpoints are still the slices' ``scan_out[15:0]``, which stay so until the slice chains are
stitched. Global placement's estimate again flagged 68% of its tiles, over the slices. The legalizer moved the
gateway port buffers down by at most 86.3 um.

Run times on 8 threads: 13.2 min from synthesis through detailed placement (global placement
3.2 min).
