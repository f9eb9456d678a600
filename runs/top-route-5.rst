Top route 5
===========

The top from synthesis to GDS (8 threads) on slice route 8's views, with the reset pipe ending in a register for
each slice and one for the centre, the ingress station's copy of its valid flag for the merge's data select, the
scan enable trunk feeding the slices' pins, hold padding on every data input, half the slew limit kept in reserve at
global routing, M8 every 5.4 um and M9 every 10.8 um, and the repair after routing. The run took 2 hours 6 minutes,
of which detailed routing took 67 minutes and the repair after routing 28.

The slices' views changed during the run: the first views were written from slice route 8 before its repair after
routing, and the repaired slice's views replaced them while detailed routing ran, so that the repair, the final
report, the GDS and sign-off read the repaired slice. Its insertion delay moved by 0.3 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - -62.9
     -
     - ``scan_en`` into slice 3 alone, next ``dc_data[52]`` at -0.6
   * - clock tree, after repair
     - -4.1
     - +15.0
     - slices' registers within 13.4 ps of the top's mean; 594 input hold pads, 88 endpoints left below 35 ps
   * - global route, after repair
     - +3.6
     - +15.0
     - no overflow; M2 30.7%, M4 35.7%, M6 30.2%, M7 1.3%; 1,188 buffers on 683 nets for slew, 96 hold buffers
   * - detailed route
     - -38.5
     - +0.9
     - flow's extraction, no slew violation
   * - after the repair on the routed database
     - -16.5
     - +5.5
     - 17 cells, 379 nets routed again to no violation

Placement reads the enable 6.4 ps worse than top trial 4, which used slice route 6's views: slice route 8's view
wants ``scan_en`` 113.7 ps before the clock edge at its pin, where route 6's wanted 98.0.

The repair read ``scan_en`` into slice 3's pin as its worst endpoint and met it once the nets were routed again:

.. code-block:: text

   eco: before setup -38.5 ps (tns -284.2), hold 0.9 ps, 0 slew and 0 capacitance violations
   eco: repaired setup -19.8 ps (tns -19.8), hold 5.3 ps, 0 slew and 0 capacitance violations
   eco: 17 cells new, resized or moved, 174 cells within half a micron, 379 nets to route again
   eco: 0 routing violations, 0 nets unrouted, 0 open, 0 antenna violations
   eco: after setup -16.5 ps (tns -36.1), hold 5.5 ps, 0 slew and 0 capacitance violations

The flow's final report leaves three endpoints below zero. The worst is a scan data line into slice 3, whose seven
BUFx12 repeaters end in the BUFx2 that every slice input gets, the same buffer that the enable's trunk now leaves
out:

.. code-block:: text

   scan_line_4_7/Y (BUFx12_ASAP7_75t_SL)    38.12  1327.66
   slice_input_567/Y (BUFx2_ASAP7_75t_R)    48.77  1393.47
   slice[3].core/scan_in[1] (dcr_slice)            1393.86
   data required time                              1377.35
   slack (VIOLATED)                                 -16.50

The other is the ingress station's ``out_valid`` into the load enable of its own 129-bit output register (-5.4 ps),
which the copy for the merge's select does not relieve. The slew repair at half the limit left no routed slew over
the limit, where top route 4 had 19 pins up to 396 ps. The reset spine into slice 0 and the alert select into the
merge, at -77 ps in top route 4, are not among the final report's failing endpoints. The slice input buffers now
leave out the scan data lines as well (not yet run).

The project's reports with the slices linked flat (``make own-flat-timing own-clocks own-physical
OWN_DIR=build/own/route5`` on this run and slice route 8):

.. code-block:: text

   FAIL setup func slow: WNS -23.9 ps, TNS -12784.0 ps, worst endpoint slice[3].core/in_queue.slot[0][49]$_DFFE_PP_/SI
   PASS hold func slow: WNS 0.7 ps, TNS 0.0 ps, worst endpoint west_restore.half_key[32]$_DFF_P_/SI
   PASS setup func fast: WNS 183.3 ps
   PASS hold func fast: WNS 5.5 ps, TNS 0.0 ps, worst endpoint station_2.out_word[75]$_DFFE_PP_/D
   PASS port_skew clk func slow: 99.0 ps, from gw_ingress.capture_seq[9]$_DFF_P_ to merge.alert_data[51]$_DFFE_PP_
   PASS slice_clock func slow: slice[0].core 308.7 ps, slice[1].core 301.2 ps, slice[2].core 300.5 ps,
        slice[3].core 306.2 ps, spread 8.2 ps
   PASS channels dcr_top: 10.21, 10.21, 10.21 um; aspect 6.41:1; slvt_cells 9.2%; utilization 22.7%

Flat, every failing endpoint is in slice 3 behind ``scan_in[13]`` or ``scan_en``, about 23 ps short at each of
hundreds of SE pins: the views put the enable's miss at slice 3's pin, where the repair after routing read -19.8 ps
before it routed again. The hold miss of top route 4 at an event input is gone (+5.5 ps at FF). The port
registers' flat spread at SS grew from 78.3 to 99.0 ps.
``make scan-shift-slice scan-shift-top`` on slice route 8 and this run passes all twenty chains.

``signoff run signoff/dcr_top.toml -D work=build/top-route-5 --record --out build/signoff/top_route5``, with the
slices timed by slice route 8's views:

.. code-block:: text

   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.015827 ns (at least 0), scan_in[13] to slice[3].core/scan_in[1]; 3 of 15498
           endpoints miss, by 0.03479 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN dcr_top (not signed off): 27 passed; open: slack, levels
   figures: power_mw=152.7 setup_slack_ns=-0.015827 hold_slack_ns=0.005455

The drop is 0.99% on VDD and 1.01% on VSS, still at slice 1's pins, against 1.87% in top route 4; the new M8 and M9
pitches passed DRC, LVS trace and the grid check. Hold (+5.5 ps), slew (worst 281.0 ps at a slice input buffer) and
capacitance pass at every corner and mode. The port registers' clock spread is 58.0 ps at SS against 58.8 ps.
Equivalence, crossings, the bench, gate simulation and mutants (26 of 30, 17 of 20) pass, and power is 152.7 mW
with each slice at its own run's 30.3 mW. Levels stays open on slice route 8's clock spread and VSS drop.
