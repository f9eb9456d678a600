Slice route 8
=============

The slice from synthesis to GDS (8 threads) with its hit flags held three times, so that the bypass select of slice
route 6 starts on a register with a third of the loads, and with the repair after routing. This is the slice that
top route 5 is built on.

Synthesis first merged the copies with the register they copy, although they were declared with keep: the
attribute stays on the wires, and the flip-flops were merged. A synthesis hook now puts keep on the flip-flops of
every register named ``*_copy``, and the netlist has twelve hit registers.

Global routing overflowed at the stock adjustment of a quarter on every layer (704 overflows, 308 on M4 and 361 on
M6), all over way 2 and its channel (x = 100 to 130 um): the east pair's data crosses way 2 on M6, where the SRAM
blocks M1 to M4. A second start with an adjustment of 0.05 over the SRAMs only, by region, made the router count six
times M6's resources and overflow 8,368 times, and was dropped. M4 to M6 now keep 15% in reserve and M2 and M3 the
stock quarter, and global routing ended without overflow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - +16.4
     -
     - ideal clocks
   * - clock tree, after repair
     - +27.7
     - +10.0
     - 10 scan-input pads
   * - global route, after repair
     - -0.4
     - -13.4
     - no overflow; M3 54.7%, M4 25.1%, M6 32.2%; seven SI endpoints left
   * - detailed route
     - -9.1
     - -10.8
     - flow's extraction; 12 slew violations
   * - after the repair on the routed database
     - +10.6
     - +7.0
     - 26 cells, 658 nets routed again to no violation; no slew violation

The hold misses are scan shift paths whose capture flop hangs on a clock relay fed over a long wire from
``clknet_5_28__leaf_clk`` (134 ps of slew, 44 ps in the wire), about 76 ps after its chain neighbour at FF:

.. code-block:: text

   bucket_read.bucket[309]$_DFFE_PP_/CLK     119.46
   bucket_read.bucket[310]$_DFFE_PP_/CLK     195.59
   slack (VIOLATED)                          -11.95

The repair after routing added twelve hold buffers, a slew chain on one net and a faster inverter, and routed again
every net on the changed cells and their neighbours:

.. code-block:: text

   eco: before setup -9.1 ps (tns -9.1), hold -10.8 ps, 12 slew and 0 capacitance violations
   eco: repaired setup 11.1 ps (tns 0.0), hold 7.0 ps, 0 slew and 0 capacitance violations
   eco: 26 cells new, resized or moved, 345 cells within half a micron, 658 nets to route again
   eco: 0 routing violations, 0 nets unrouted, 0 open, 0 antenna violations
   eco: after setup 10.6 ps (tns 0.0), hold 7.0 ps, 0 slew and 0 capacitance violations

The step took 19 minutes. Its first start on this run, an earlier form of the script, routed again without
converging (193 violations after 29 iterations) and was stopped; fill and finish were then run again from the
routed database. The views give the registers a mean clock arrival of 195.7 ps at the slow corner, 149.3 at the
typical and 122.8 at the fast corner.

``signoff run signoff/dcr_slice.toml -D work=build/slice-route-8 --record --out build/signoff/slice_route8b`` in
full (a first start was stopped at its 17th minute, since it had read the pending list with route 6's setup row):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  clocks       7 of 10 items passed
         fail port_skew/func/SS/clk: 0.093747 ns (at most 0.0588), alert_queue.slot[2][100]$_DFFE_PP_/CLK at 0.2948,
           mean 0.201; 100 of 4818 port registers over
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 0.53857 % (at most 0.5), 3.77 mV at clkbuf_5_28__f_clk (106.488, 64.8)
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL dcr_slice (not signed off): 25 passed; failed: ir, clocks
   figures: power_mw=30.279 setup_slack_ns=0.003553 hold_slack_ns=0.007008

Setup, hold and slew now pass at every corner and mode: the worst setup is ``scan_en`` into an SE pin at +3.6 ps, the
worst hold +7.0 ps, the worst slew 296.6 ps. DRC, LVS trace, routing, equivalence, the bench, gate simulation and
mutants (30 of 30, 19 of 20; survivor 97, ``scanner.due[3]`` stuck at 0 in the scanner's urgency, which needs a
test) pass. VDD drops 0.474%.

Two checks fail on the clock tree. Every scan flop takes ``scan_en`` from a pin, so all 4,818 count as port
registers, and their clock arrivals must lie within 5% of the period of their mean. ``clock_relay_2``, which the
post-tree step put beside eight leaves 30 um from ``clknet_5_28__leaf_clk``, is driven over that distance and
clocks its leaves 106 ps after its input at SS:

.. code-block:: text

   clkbuf_5_28__f_clk/Y (BUFx12_ASAP7_75t_L)     29.25   157.90
   clock_relay_2/Y (BUFx12_ASAP7_75t_L)         106.15   264.05
   clkbuf_leaf_201_clk/Y (BUFx12_ASAP7_75t_L)    49.48   313.52
   alert_queue.slot[2][100]$_DFFE_PP_/CLK                314.18

Slice route 6 had the same relays at 25 to 50 um and met 39.3 ps. The VSS drop peaks at the buffer that feeds this
relay, between the central region and way 2. The relays' placement and size are the next change to the clock tree;
the slice must then be routed again.
