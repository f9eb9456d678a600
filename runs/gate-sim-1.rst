Gate simulation 1: the bench on the frozen routed netlists
==========================================================

This run simulates the frozen slice and top of clean rebuild 2 at gate level with ``make gate-sim``. Both netlists
are written from the final databases by ``scripts/scan_netlist.tcl``, every flavour is mapped to the RVT models of
the platform, and the SRAMs are the models in ``rtl/macros``. The slice has 31,129 cells besides fill, decap and tap
cells (4,826 flops), and the top 34,700 (4,872 flops) around its four slices.

Method
------

Icarus 13 cannot compile the top's testbench, which keeps its reference model in associative arrays and unpacked
structs. Each run is therefore made by the bench itself on the RTL in Verilator, with a probe bound into the bench
that writes every port of ``dcr_top`` at each rising edge of ``clk``: the inputs that the edge takes and the outputs
as the bench's process sees them. The netlist is then driven with those inputs in Icarus, four-state, and its
outputs are compared at every edge. The control outputs must equal the RTL's from the fourth edge of the first
reset on, as the bench judges them, and ``alert_data``, ``s_axi_bresp``, ``s_axi_rdata`` and ``s_axi_rresp`` must
equal them while their valid is asserted. An unknown or floating output is a mismatch. Where the outputs agree at
every edge, the bench on the netlist would have driven the same inputs and passed as well. ``scan_out`` is not
compared, since the RTL ties it to 0 and the netlist carries the last flop of each chain there. ``scan_en`` is held
low and ``scan_in`` toggles as in the bench.

The platform's flop models have no delay. Every sequential cell is given 10 ps from clock to output in a copy made at
run time, so that no flop sees a neighbour's new value while the zero-delay clock tree is still reaching it in later
delta cycles. The sequence run was also made once without the delay and gave the same result, so no race
showed up without the delay either. The models' timing-check gates are left out of the copy, because they only feed
the specify blocks, which Icarus ignores.

Results
-------

The four runs went side by side on four threads and took 8 minutes in all. Each Verilator build of the bench takes
about 11 minutes and is kept until its sources change, and the Icarus compile takes 25 s. Loading the netlist takes
about 14 s of each run.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Run
     - Cycles
     - Events
     - Alerts
     - Mismatches
     - Netlist (s)
   * - ``+test=sequence +seed=6``
     - 1,712
     - 842
     - 202
     - 0
     - 210
   * - ``+test=latency +seed=2``
     - 2,848
     - 64
     - 56
     - 0
     - 277
   * - ``+test=lifecycle +seed=3``
     - 3,902
     - 601
     - 276
     - 0
     - 386
   * - ``+test=axi +seed=7``
     - 3,976
     - 1,332
     - 145
     - 0
     - 451

.. code-block:: text

   PASS gate +test=sequence +seed=6: 1713 cycles, 0 mismatches, 0 of them unknown; RTL 0 s, netlist 210 s
   PASS gate +test=latency +seed=2: 2849 cycles, 0 mismatches, 0 of them unknown; RTL 0 s, netlist 277 s
   PASS gate +test=lifecycle +seed=3: 3903 cycles, 0 mismatches, 0 of them unknown; RTL 0 s, netlist 386 s
   PASS gate +test=axi +seed=7: 3977 cycles, 0 mismatches, 0 of them unknown; RTL 0 s, netlist 451 s

A trace holds one line more than the bench's cycle count, because the bench numbers its edges from 0.

Fault cases
-----------

``make gate-sim-fault`` ran in 5.7 minutes with both bench builds in place, and every case failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Failure
   * - alert code bits 0 and 1 exchanged at the top's output buffers (``tests/cases/gate_alert_code.sed``)
     - ``alert_data`` differs from cycle 587 of the sequence run
   * - ``gw_ready`` without its output buffer (``tests/cases/gate_ready_open.sed``)
     - ``gw_ready`` floats from cycle 3, the first judged edge
   * - ``+test=none``
     - the bench fails on the RTL (unknown test)
   * - frozen netlists under the change's bench, ``+test=cod +seed=1``
     - ``alert_valid`` and ``alert_data`` differ from cycle 324 on, and the replay stops after 50 mismatches.
       The frozen netlists raise alerts that the change does not, and other codes and quantities, since they lack
       the change

.. code-block:: text

   GATE ERROR [587] alert_data is 3f5b1c73f5b1cf1f10e214a08910e553, the RTL gave 3f5b1c73f5b1cf1f10e114a08910e553
   GATE ERROR [3] gw_ready is Z (unknown), the RTL gave 0
   GATE ERROR [324] alert_valid is 1, the RTL gave 0
   GATE ERROR [327] alert_data is 2d0003208972dd54d1fec1643e59, the RTL gave 2d0003238972dd5dd1fec1643e59
   FAIL gate +test=cod +seed=1: 848 cycles, 50 mismatches, 0 of them unknown (exit 0, 130 s)

A time-out (a limit of 20 s), a trace line that does not parse, a netlist that does not compile and a missing
database were each tried once by hand and failed the run.

Open items
----------

When the frozen runs were done, the changed slice had just been finished but the changed top had no final database,
so ``+test=cod`` has not been run on the change's netlists. It is run with ``GATE_SRC=build/eco/src``, a
``GATE_DIR`` of its own, the two changed databases as ``GATE_SLICE_DB`` and ``GATE_TOP_DB``, and
``GATE_TESTS="+test=cod +seed=1,+test=sequence +seed=6"``. On the patched RTL the directed run passes in 4,966
cycles, which at the rate above is about 8 minutes at gate level. Only short runs were made, and the workload,
bucket, aging, reset and backpressure runs of the bench have not been simulated at gate level.
