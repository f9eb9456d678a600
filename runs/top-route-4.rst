Top route 4
===========

Top route 3's placement taken on from the clock tree (6 threads) with the post-tree step that moves registers hung
on far clock leaves, through global and detailed routing, fill and GDS, on slice route 6's views and layout. Its
final step was run a second time after the ports' nets were renamed after their ports (36 nets; the GDS was not
written again), because the netlist had left the sixteen ``scan_in`` ports that feed scan lines unconnected.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - -133.0
     -
     - one endpoint, ``scan_en`` into slice 3; placement parasitics, ideal clocks
   * - clock tree, after repair
     - -3.2
     - +6.6
     - 12 registers moved to nearer leaves, 78 hold buffers, 1 scan-input pad
   * - global route, after repair
     - +14.0
     - +15.0
     - no overflow; M2 29.5%, M4 35.1%, M6 30.4%, M7 1.7%; 145 hold buffers
   * - flow's final report
     - -77.0
     -
     - 0 router violations; 19 slew violations; drop 2.38% (VDD) and 2.52% (VSS) in the flow's own analysis

The taps put the slices' registers within 10.6 ps of the top's mean arrival (slow corner, placement parasitics),
with the top's tree held back by one step and ``axi_clk`` held back to ``clk``.

``signoff run signoff/dcr_top.toml -D work=build/top-route-4 --record --out build/signoff/top_route4b``, with the
slices timed by their views. A first start (``--out build/signoff/top_route4``) was stopped at the structure check,
which found the unconnected ports.

.. code-block:: text

   FAIL  slack        39 of 42 items passed
         fail setup/func/SS: -0.077032 ns (at least 0), reset_spine.stage[0][2]$_DFF_P_/QN to slice[0].core/rst_n;
           103 of 15483 endpoints miss, by 2.978 ns in all
         fail hold/func/FF: -0.001911 ns (at least 0), gw_data[15] to gw_ingress.capture_key[15]$_DFF_P_/D
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 19 pins over; worst slice_input_146/A 0.3957 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[19]
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.874 % (at most 1.5), 13.1 mV at slice[1].core (280.233, 64.617)
         fail drop/VSS: 1.8773 % (at most 1.5), 13.1 mV at slice[2].core (446.553, 64.233)
   PASS  drc          3 of 3 items passed
   OPEN  levels       fail dcr_slice: build/signoff/slice_route6/report.json says FAIL
   SIGNOFF FAIL dcr_top (not signed off): 25 passed; failed: ir, slack, electrical; open: levels
   figures: power_mw=152.31 setup_slack_ns=-0.077032 hold_slack_ns=-0.001911

DRC now passes: the V6 spacing and M7 width markers of top route 2 are gone with the new grid. LVS trace,
equivalence, crossings, the bench, gate simulation, mutants (26 of 30, 17 of 20), clocks and the rest pass. The
pending list was written while this run went on, so its verdict reads FAIL and not OPEN.

The drop fell from 2.58% to 1.87% and moved from the ingress SRAMs in the spine to the middle of slices 1 and 2, where
each slice's 30 mW reaches its M6 pins through M7 straps fed from M8 every 10.8 um and M9 every 21.6 um. Wider or
closer M8 and M9 straps over the slices are the next change.

The setup misses are register paths that global routing met: the reset spine's last stage into slice 0's
``rst_n`` through weak placement buffers (BUFx2 and BUFx3, 226 ps of slew), and the ingress alert station's
``out_valid`` into the merge's ``alert_data`` through a select buffered to 59 loads. The scan inputs and the scan
enable, which missed in top route 2, meet: flat timing with the slices' own netlist and parasitics reads
``scan_en`` into slice 3's pin at +2.4 ps and into slice 2's at +37.2 ps at SS. ``scan_out[19]`` lost its port
buffer because the scan lines removed every scan port's buffer before deciding whether a line was needed; the
script now keeps it.

The project's reports on this run with the slices linked flat (``make own-flat-timing own-clocks own-physical
OWN_DIR=build/own/route4``):

.. code-block:: text

   FAIL setup func slow: WNS -107.5 ps, TNS -7290.3 ps, worst endpoint slice[0].core/writeback.retired$_SDFF_PN0_/D
   PASS hold func slow: WNS 4.5 ps
   PASS setup func fast: WNS 215.4 ps
   FAIL hold func fast: WNS -5.2 ps, TNS -5.2 ps, worst endpoint gw_ingress.capture_key[15]$_DFF_P_/D
   PASS setup shift slow: WNS 991.7 ps
   PASS port_skew clk func slow: 78.3 ps over 451 registers, mean 503.8 ps
   PASS slice_clock func slow: slice[0].core 299.5 ps, slice[1].core 293.3 ps, slice[2].core 290.6 ps,
        slice[3].core 279.4 ps, spread 20.1 ps
   PASS channels dcr_top: 10.21, 10.21, 10.21 um; aspect 6.41:1; slvt_cells 8.8%

Flat timing's worst path is the same reset path, 30 ps worse than against the views: the slice's part from its
``rst_n`` pin takes 336 ps, and slice 0's registers are clocked about 80 ps before the reset spine's stage, which
sits late in the top's tree (520 ps at SS). The retire path of top route 2 (-131.5 ps) is
gone. The fault cases of these reports were not run again on this run.

``make scan-shift-top`` on this run and slice route 6 passes all twenty chains.
