Top trial 4
===========

The top from synthesis through global routing (4 threads) on slice route 6's views, with the top's RTL and power grid
of top route 4, to judge three flow changes: the scan enable's trunk feeding the slices' ``scan_en`` pins directly,
hold padding on every data input, and a slew margin of 50% in the repair after global routing. It was stopped at
global routing, since the slice and the top's RTL changed after it started.

Top route 4 placed at -133.0 ps on one endpoint, ``scan_en`` into slice 3. The path ran along eight trunk repeaters
and then through a region buffer and the slice input buffer that every slice pin gets:

.. code-block:: text

   scan_enable_trunk_7/Y (BUFx16f_ASAP7_75t_L)    43.90   917.55
   scan_enable_branch_10/Y (BUFx12_ASAP7_75t_L)   46.58   977.43
   slice_input_332/Y (BUFx2_ASAP7_75t_R)          38.54  1017.97
   slice[3].core/scan_en (dcr_slice)                      1018.22
   data required time                                      885.20
   slack (VIOLATED)                                       -133.02

Each trunk stage takes about 43 ps in the repeater and 25 ps in 80 um of wire at placement's average resistance,
which stretches of 60 or 100 um do not improve. The slice pins now hang on the trunk itself, and the slice input
buffers leave out the trunk's nets:

.. code-block:: text

   scan_enable_trunk_7/Y (BUFx16f_ASAP7_75t_L)    43.78   925.67
   slice[3].core/scan_en (dcr_slice)                       941.70
   data required time                                      885.20
   slack (VIOLATED)                                        -56.50

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - -56.5
     -
     - ``scan_en`` into slice 3 alone; next ``dc_data[61]`` at -0.6
   * - clock tree, after repair
     - +4.6
     - +15.0
     - 582 input hold pads, 61 endpoints left below the 35 ps margin
   * - global route, after repair
     - +10.8
     - +14.7
     - no overflow (23.8% of resources); 1,703 buffers on 908 nets for slew, 106 hold buffers

At global routing the slew repair now aims at half the limit. In top route 4, global routing read the worst slice
input 231.5 ps and the routed net 395.7 ps, 1.7 times as much, on nets that a BUFx2 drives 166 um along the spine.
The routed slews of this trial were not measured.
