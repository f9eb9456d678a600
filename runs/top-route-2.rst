Top route 2
===========

The top through synthesis, floorplan, placement, clock tree, routing, fill and GDS on slice route 4's views and
layout (6 threads to placement, 8 after), with its own four chains, the slices' clock taps and ``axi_clk`` held back
to ``clk``. The views were those written before slice route 4's ECO was taken out; the LEF is the same, and the
Liberty differs only in the two swapped enable buffers. Then ``signoff run signoff/dcr_top.toml -D
work=build/top-route-1 --record``, the project's own reports and the shift simulation.

The taps, at the slow corner with placement parasitics:

.. code-block:: text

   taps: registers at 495.7 ps, slice insertion 143.1 ps, slice pins wanted at 352.6 ps, at 352.2 359.0 357.3 348.7 ps
   taps: slices' registers within 6.4 ps of the top's mean arrival
   taps: axi_clk registers -11.3 ps ahead of clk's

Placement read -88.2 ps, the clock tree stage +6.0 ps setup and +15.0 ps hold (2,354 hold buffers), and global route
met setup with no overflow (M2 30.0%, M4 33.8%, M7 0.8%). Detailed routing ended with no violation. The flow's own
final report, with one SPEF for both corners, reads -47.7 ps setup.

The project's reports on the routed top with the slices linked flat (``make own-clocks own-physical
own-flat-timing``):

.. code-block:: text

   PASS channels dcr_top: 10.21, 10.21, 10.21 um between slices 0 to 3 (at most 12)
   PASS aspect dcr_top: 699.52 x 109.08 um, 6.41:1 (at least 5:1)
   PASS slvt_cells dcr_top: 12.5%, 4075 of 32611 cells without taps (at most 35%)
   PASS port_insertion clk func slow: 472.8 to 599.1 ps, mean 522.5 ps over 451 registers
   PASS slice_clock func slow: slice[0].core 382.3 ps, slice[1].core 383.1 ps, slice[2].core 370.0 ps,
        slice[3].core 373.3 ps, spread 13.1 ps
   FAIL setup func slow: WNS -131.5 ps, TNS -73485.8 ps, worst endpoint regs.increment[32]$_SDFF_PN0_/D
   PASS hold func slow: WNS 28.6 ps
   PASS setup func fast: WNS 97.6 ps
   PASS hold func fast: WNS 5.0 ps, worst endpoint dc_ingress.last_seq.macro/wd_in[8]
   PASS setup shift slow: WNS 992.8 ps
   PASS hold shift fast: WNS 5.0 ps

Each of the three reports failed once on its fault case: the slice with twenty times its capacitance (setup -8,864
ps), a port register with its clock cut, and a pair channel widened to 20 um.

``make scan-shift-top`` on the routed top and slice passes all twenty chains (256 bits each), and the copy with two
scan inputs exchanged fails.

The worst flat path runs from slice 3's retire flag (``writeback.retired``) across the strip to the retire counter
at the west end (``regs.increment``). Its launching register is clocked 569 ps after the clock pin, 204 ps behind
slice 3's own pin, where the slice's view gives a clock-tree path of 143 ps; the counter is clocked at 436 ps, 86 ps
ahead of the top's mean. The top's part of the path, from the slice pin to the counter, takes 934 ps, against the
441 ps that the slice's 700 ps output budget leaves it, so the flag needs a spine register before the counter, and
the taps must take the insertion that sign-off measures.

``signoff run signoff/dcr_top.toml -D work=build/top-route-1 --record --out build/signoff/dcr_top_route2``, with
the slices timed by their views:

.. code-block:: text

   FAIL  slack        36 of 42 items passed
         fail setup/func/SS: -0.047469 ns (at least 0), scan_in[15] to slice[3].core/scan_in[3];
           17 of 15387 endpoints miss, by 0.2696 ns in all
         fail hold/func/FF: -0.006924 ns (at least 0), scan_in[16] to west_restore.half_key[12]$_DFF_P_/SI;
           3 of 15387 endpoints miss, by 0.01237 ns in all
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 36 pins over; worst slice_input_655/A 0.526 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.5789 % (at most 1.5), 18.1 mV at dc_ingress.last_seq.macro (350.161, 3.696)
         fail drop/VSS: 2.3389 % (at most 1.5), 16.4 mV at gw_ingress.last_seq.macro (376.783, 3.312)

The drop peaks at the ingress SRAMs at the south edge of the spine, whose rows reach the M8 and M9 mesh through M5
straps alone: pdngen could not place M6 straps in the top's own rows (PDN-0179). Lock, design, size, structure, LVS,
grid, crossings, placement, corners, coverage, power, exceptions, constrained, clocks, sdc, macros, gate simulation
and rtl pass. Every register path of the top meets setup and hold against the slices' views; the misses are scan
inputs, whose 353 ps at the pin leave too little for the strip and the far slice, and long nets into the slices'
input buffers. The run ended:

.. code-block:: text

   SIGNOFF FAIL dcr_top (not signed off): 24 passed; failed: ir, drc, slack, electrical, levels
   fail rule/V6.S.1-2-3: 47340 of 'Min. spacing between V6 : 45nm' ... stock blocks have none (in the grid's via
     arrays, give add_pdn_connect a wider -cut_pitch)
   fail rule/M7.W.2: 78 of 'Max. horizontal width of M7 : 640nm' at (446.55, 23.73) ...
   fail dcr_slice: build/signoff/dcr_slice/report.json says FAIL
   figures: power_mw=152.07 setup_slack_ns=-0.047469 hold_slack_ns=-0.006924

Routing, equivalence, the bench, gate simulation and mutants pass. The DRC misses are the power grid's stacked vias
between the M6 pins of the slices and the M8 straps, which need a wider cut pitch and narrower landings.
