Flat budgets 1
==============

Why flat timing of rebuild 8 missed hold at FF where the top's sign-off met it, and the change to flat timing that
followed. The work ran on a new machine whose build folder started empty, so rebuild 8 was first made again from the
committed files.

Rebuild 8 made again
--------------------

At commit d225e91 (the RTL, constraints and flow of 0f948b1; only documents differ) in the checkout beside the locked
limits, with the thread counts of rebuild 8: ``make abstract-slice NUM_CORES=8``, then ``make final-top NUM_CORES=8``
beside ``make eco-views-slice`` (four threads), then ``make eco-top ECO_CORES=10``. Every figure that rebuild 8's
record gives came out the same:

.. code-block:: text

   slice:         eco: before setup -32.7 ps (tns -921.8), hold 8.7 ps, 41 slew and 0 capacitance violations
                  eco: after setup 23.9 ps (tns 0.0), hold 8.6 ps, 0 slew and 0 capacitance violations
                  worst slack max 23.88
   changed slice: eco: setup after (ps) 31.8 / eco: hold after (ps) 7.9 / worst slack max 31.79
                  PASS abstract_within: pins and outline as frozen, 12 obstructions within the frozen ones
   top:           worst slack max 6.21 (detailed placement), 10.73 (global routing), 12.24 (final); the repair
                  after routing again stopped on gw_ingress.hasher.half[46]$_DFF_P_/SE and
                  dc_ingress.event_slot[1][56]$_DFFE_PP_/SI and routed both in its third session
   changed top:   eco: setup after (ps) 7.8 / eco: hold after (ps) 5.1 / worst slack max 7.78, min 5.15

``make build/signoff/dcr_slice.passed`` (``-j 3``) passed, its record check comparing every figure with the slice's
recorded row:

.. code-block:: text

   figures: ... synth_cells=29163 ... wire_length_um=2.2853e+05 power_mw=30.769 period_ns=1.176 setup_slack_ns=0.023883 hold_slack_ns=0.008018 ...
   SIGNOFF PASS dcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make build/signoff/dcr_slice-eco.passed`` (``-j 4``) had passed 15 checks with none failed and was still running
(its gate-level and mutant benches) when this record was written; its verdict is not part of this record.

The sign-offs of ``dcr_top`` and ``dcr_top-eco`` were not run again on the remade tops, whose flow figures equal rebuild
8's; those levels stand on rebuild 8's recorded runs.

The trace
---------

``scripts/flat_timing.tcl`` of 0f948b1 on the remade frozen levels, ``func`` at FF, gave rebuild 8's figure:

.. code-block:: text

   hold func fast:     -1.4 ps at merge.queue.bank[1].macro/wen_in
   hold func fast:     -1.3 ps at merge.alert_valid$_SDFF_PN0_/D
   FAIL hold func fast: WNS -1.4 ps, TNS -2.7 ps, worst endpoint merge.queue.bank[1].macro/wen_in

The path's launch is the ``alert_ready`` budget (minimum 0), counted from the clock arrival at a reference register
that the top's constraints choose as the register nearest the mean clock arrival. In the flat session that mean
took in the slices' registers and the SRAMs' clock pins, and the register chosen lay in a slice:

.. code-block:: text

   ... slice[0].core/clkbuf_leaf_14_clock_branch_left_clk/Y (BUFx12_ASAP7_75t_L)
                12.8    1.9  283.1 ^ slice[0].core/bucket_read.bucket[49]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                        0.0  283.1 ^ input external delay
   ...                         420.3   data arrival time

The top's sign-off reads the slices as their views and leaves macros out, and the top's hand-off views count the
top's own registers too: their insertion figure is the mean over the top's own ``clk`` registers, and the hand-off
constraints that ``make views`` writes count every ``clk`` budget from ``east_restore.hold_data[109]$_DFFE_PP_/CLK``
and every ``axi_clk`` budget from ``regs.write_data[17]$_DFFE_PP_/CLK``. Flat timing therefore timed other budgets
than the chip is given: from the hand-off reference the same path starts 13.0 ps later and holds:

.. code-block:: text

   2.5  296.1 ^ east_restore.hold_data[109]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.0  296.1 ^ input external delay
   0.4  433.3 v merge.queue.bank[1].macro/wen_in (fakeregfile_128x64)
        11.5   slack (MET)

The path is not short, so no layout changes.

The change
----------

Flat timing of the top with its clock tree reads the hand-off constraints of its mode (``dcr_top_func.sdc``,
``dcr_top_shift.sdc`` of ``make views``), which keep the 8 ps hold uncertainty and every port delay of the top's
constraints, and a new check ``budgets`` requires every port budget in them to count from a register of the top's
own and reports each reference against the mean over those registers. The first trial read the parasitics again
after those constraints, as the script did after the level's own, and every wire then counted twice (setup -392.6 ps
at SS inside the slices, ``slice[0].core/_20636_`` at 34.62 fF of wire against 17.31 fF); the constraints now go in
before the parasitics, which are read once. The slice level and development runs keep the level's own constraints.
``make signoff`` runs ``views`` before the flat steps. ``own-flat-timing-fault`` gained a case
(``tests/cases/flat_reference_fault.tcl``) that moves every reference into a slice:

.. code-block:: text

   flat_reference_fault: 1202 budgets of build/own/fault/reference/dcr_top_func.sdc counted from slice[0].core/s2_bucket[3]$_DFFE_PP_/CLK
   FAIL budgets func fast: 1202 port budgets of build/own/fault/reference/dcr_top_func.sdc, 0 without a reference register , 1 referenced outside the top's own registers {slice[0].core/s2_bucket[3]$_DFFE_PP_/CLK};
   PASS flat_reference_fault: budgets counted inside a slice fail
   PASS flat_timing_fault: the heavy slice fails setup

(That run came before the message's spacing was tidied; the check is the same.)

Results
-------

``make own-flat-timing`` on the remade frozen levels:

.. code-block:: text

   PASS budgets func slow: 1202 port budgets of build/views/dcr_top/dcr_top_func.sdc, 0 without a reference register, 0 referenced outside the top's own registers; clk from east_restore.hold_data[109]$_DFFE_PP_/CLK, 570.7 ps against a mean of 570.8 ps over 4774 own registers; axi_clk from regs.write_data[17]$_DFFE_PP_/CLK, 564.4 ps against a mean of 564.4 ps over 98 own registers
   PASS setup func slow: WNS 12.2 ps, TNS 0.0 ps, worst endpoint dc_ingress.alert_slot[1][64]$_DFFE_PP_/D
   PASS hold func slow: WNS 31.6 ps, TNS 0.0 ps, worst endpoint spine_retired_count[4]$_SDFF_PN0_/D
   PASS crossing func slow: axi_clk may lead clk at the pins by 39.6 ps and lag it by 79.9 ps
   PASS setup func fast: WNS 252.2 ps, TNS 0.0 ps, worst endpoint merge.alert_data[59]$_DFFE_PP_/D
   PASS hold func fast: WNS 3.2 ps, TNS 0.0 ps, worst endpoint gw_ingress.alert_slot[2][7]$_DFFE_PP_/SI
   PASS crossing func fast: axi_clk may lead clk at the pins by 5.3 ps and lag it by 30.6 ps
   PASS setup shift slow: WNS 983.3 ps ... PASS hold shift slow: WNS 31.6 ps
   PASS setup shift fast: WNS 991.7 ps ... PASS hold shift fast: WNS 3.2 ps
   PASS flat_timing

The axi_clk phase allowed is unchanged (it comes from register-to-register paths). The budgets check's own
reference at FF reads 335.3 ps against a mean of 335.6 ps.

On the remade changed levels (``make views own-flat-timing`` with the changed levels' settings of ``make signoff``):

.. code-block:: text

   PASS budgets func slow: 1202 port budgets of build/views/dcr_top_eco/dcr_top_func.sdc, 0 without a reference register, 0 referenced outside the top's own registers; clk from gw_ingress.alert_slot[2][18]$_DFFE_PP_/CLK, 571.4 ps against a mean of 571.0 ps ...
   PASS setup func slow: WNS 7.8 ps, TNS 0.0 ps, worst endpoint gw_ingress.alert_slot[2][20]$_DFFE_PP_/D
   PASS hold func slow: WNS 32.0 ps, TNS 0.0 ps, worst endpoint spine_retired_count[4]$_SDFF_PN0_/D
   PASS crossing func slow: axi_clk may lead clk at the pins by 39.8 ps and lag it by 79.4 ps
   PASS setup func fast: WNS 252.3 ps, TNS 0.0 ps, worst endpoint merge.alert_data[59]$_DFFE_PP_/D
   PASS hold func fast: WNS 5.0 ps, TNS 0.0 ps, worst endpoint spine_retired_count[4]$_SDFF_PN0_/D
   PASS crossing func fast: axi_clk may lead clk at the pins by 5.5 ps and lag it by 30.1 ps
   PASS setup shift slow: WNS 983.3 ps ... PASS hold shift slow: WNS 32.0 ps
   PASS setup shift fast: WNS 991.7 ps ... PASS hold shift fast: WNS 5.0 ps
   PASS flat_timing

Both flat figures now equal the tops' sign-off figures (setup +12.2 and +7.8 ps, hold +3.2 and +5.1 ps, the last
within 0.1 ps).

``make own-clocks``, which loads the design through the same script, passes on the frozen levels with rebuild 8's
figures (flat port registers 96.2 ps apart at SS, every register 109.0 ps, the slices' clock pins 35.9 ps).

Not run in this record: the sign-offs of the tops (and the changed slice's to its end), the release runs,
``views-check`` and its faults, ``own-clocks`` on the changed levels, the scan, physical, pin-order and gate-level steps, and the other fault
cases of ``make signoff``.
