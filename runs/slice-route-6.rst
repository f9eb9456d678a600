Slice route 6
=============

The slice from synthesis to GDS (8 threads to the clock tree, 6 after) with the scan enable tree built after
global placement, hold padding on scan-input endpoints after the clock tree, and views written again with the
slice's parasitics read. This is the slice that top route 4 is built on.

The enable tree has 273 BUFx6f leaves (bins of 8 um, at most 24 scan flops each), 23 BUFx12 regions (32 um, at
most 16 loads) and one BUFx16f root at their centre. A first start built leaves over whole 8 um bins with up to 72
flops each and hung the regions on the port's buffer, and placement read -75.0 ps on ``scan_en``; that start was
stopped and the tree rebuilt as above. The padding step's first form crashed OpenSTA (it read a pin's slack while
holding the paths of a search) and was fixed before the clock tree was run again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - +17.4
     -
     - ideal clocks
   * - clock tree, after repair
     - +3.0
     - +10.0
     - 1,825 hold buffers, 9 scan-input pads
   * - global route, after repair
     - +15.4
     - +6.6
     - no overflow; M2 50.3%, M3 49.7%, M6 35.4%
   * - flow's final report
     - -16.9
     -
     - 0 router violations, no slew violation

``signoff run signoff/dcr_slice.toml -D work=build/slice-route-6 --record --out build/signoff/slice_route6`` in full:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.016934 ns (at least 0), bucket_read.hit[1]$_DFFE_PP_/QN to
           writeback.push_data[100]$_DFFE_PP_/D; 12 of 14982 endpoints miss, by 0.1122 ns in all
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row dcr_slice:electrical:slew/*: remove the row
   PASS  ir           drop/VDD 0.47643 % (at most 0.5); drop/VSS 0.35071 %
   PASS  mutants      all 30 of 30 caught; control 19 of 20
   SIGNOFF FAIL dcr_slice (not signed off): 25 passed; failed: electrical; open: slack
   figures: power_mw=30.239 setup_slack_ns=-0.016934 hold_slack_ns=0.005874 clock_latency_ns=0.2016
     port_skew_ns=0.0393 utilisation_pct=76.7

Against slice route 4 the enable's misses are gone: every SE pin meets setup and hold at every corner, and the
worst slew is 319.8 ps against 320. The electrical check fails only on the pending row that route 4's slew miss
left, which nothing now fails under; the row was taken out after this run. Setup now misses by 16.9 ps on a
register path: the bypass select ``bucket_read.hit[1]`` drives 33 loads through an INVx3 and 46 through a BUFx5
(207 ps of slew at the far pins), and an AO22x1 behind it drives 17.5 fF with 276 ps of slew. Global routing met
that path by 15 ps; the routed wires took 32 ps more.

The views give the slice's registers a mean clock arrival of 196.1 ps behind the pin at the slow corner, 149.7 at
the typical and 123.0 at the fast corner; sign-off's own mean at the slow corner is 201.6 ps.
