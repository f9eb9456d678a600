Slice route 9
=============

The slice from synthesis to GDS (8 threads) on the frozen RTL (the write-back's push without a reset), with
``scan_en`` held at 0 in ``func`` and free in ``shift``, the enable's tree sized for slew and load, and the clock tree
built by region. This is the slice that top route 6 is built on.

Placement gained 67 ps over slice route 8 (+83.6 against +16.4 ps), since the enable's 4,818 SE pins no longer bind
the functional period. The enable tree has 121 leaf and 11 region buffers under its root, against 274 and 23.

The clock tree step put the registers of the two pair channels and the centre on trees of their own, each below a
branch buffer on the ``clk`` pin's net, and delayed the channels by two BUFx12 each. With placement estimates:

.. code-block:: text

   cts: left region, 645 registers, branch buffer at 23.5 36.6 um
   cts: centre region, 3512 registers, branch buffer at 77.6 36.4 um
   cts: right region, 669 registers, branch buffer at 131.1 36.0 um
   cts: left region arrival mean 254.2 ps, 251.1 to 257.1 ps
   cts: right region arrival mean 267.2 ps, 263.2 to 271.6 ps
   cts: centre region arrival mean 261.5 ps, 254.7 to 265.8 ps

The first start of this run had a trunk buffer between the pin and the branch buffers. It was stopped in global
routing, after the review of the change (Design review, row 29), and the tree was built again from the same
placement without it. The SRAMs' clock buffers now take their feed from the net whose driver is nearest their pins
(Design review, row 31).

On the routed slice the right channel came out later than the estimate, the left as estimated (flow's extraction,
SS, late arrivals with the 5% derate):

.. code-block:: text

   left: n=645 mean 261.9 min 258.1 max 266.9
   right: n=669 mean 286.6 min 282.3 max 292.4
   centre: n=3512 mean 266.7 min 261.7 max 273.1

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - +83.6
     -
     - ideal clocks
   * - clock tree, after repair
     - +42.4
     - +10.0
     - 1,272 hold buffers, 12 scan-input pads
   * - global route, after repair
     - +22.3
     -
     - no overflow; M2 48.2%, M3 48.1%, M6 29.8%; 1,002 hold buffers
   * - detailed route
     - -25.3
     - -1.4
     - flow's extraction; no router violation
   * - after the first repair on the routed database
     - -9.2
     - +6.5
     - 6 cells, 190 nets routed again
   * - after the second repair
     - +4.3
     - +6.5
     - 4 cells, 178 nets routed again, setup margin 30 ps

The first repair met setup on its estimates (+11.4 ps) but the rerouted nets left ``bucket_read.hit_select[6]`` to
``writeback.bypass_data[251]`` at -9.2 ps, a path from the centre into a flop of the left channel. The second round
ran the same step on the filled database with a setup margin of 30 ps. Its views differ from the first round's by at
most 1.2 ps in any arc (``al_data[73]`` at SS), with the same insertion and LEF, so top route 6, started on the first
round's views, takes the second round's views from its global routing on.

Global routing's hold repair added 1,002 buffers where slice route 8's added 7, 654 of them in the centre, mostly on
scan links and the event inputs; the cause has not been found.

The views give the registers a mean clock arrival of 220.5 ps at SS, 172.0 at TT and 143.6 at FF, 25 ps above slice
route 8's.

``signoff run signoff/dcr_slice.toml -D work=build/slice-route-9 --record --out build/signoff/dcr_slice -j 6`` in
full, on the files of commit b0b5262:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2050 s
   PASS  clocks       10 of 10 items passed, 2488 s
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed, 3093 s
   figures: bench_events_per_kcycle=1000 bench_longest_sweep_cycles=1800 bench_alert_latency_cycles=15
     synth_cells=28966 die_area_um2=13320 cell_area_um2=4258.9 power_mw=29.842 setup_slack_ns=0.004304
     hold_slack_ns=0.006646
   SIGNOFF PASS dcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock spread that failed slice route 8 now passes at every corner. With ``scan_en`` held at 0 in ``func`` the
port registers are the 1,268 flops on real port paths; the own clock report reads them within 24.8 ps at SS and
every register within 34.2 ps (22.4 and 30.8 ps at FF). The VSS drop that failed slice route 8 reads 0.41 % now, and VDD 0.36 %. The
mutants check reads 30 of 30 and 20 of 20, with mutant 97 killed by the aging run. All four chains shift through the
routed slice (``make scan-shift-slice``). Utilization after routing is 58.1%, and 5.6% of the cells are SLVT.
