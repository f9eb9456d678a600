Slice ECO 4: the hand-written patch in the routed slice
=======================================================

The patch of slice ECO 3 (``eco/slice_hand.v``, 288 cells) made on the frozen routed slice, slice route 9, by
``make eco-slice`` with the hand patch at four threads, in a work folder of its own. The edit and the first repair
round ran as the target then stood. The second repair round was then added to the target and run by hand with the
same commands, from the first round's routed database.

Edit
----

The edit put four of the new gates on free spare cells and four more in the places of spares, placed the rest beside
what they connect to with every frozen cell locked, and routed 1,977 nets in the global router's incremental mode.
Detailed routing ended clean after six iterations (5,773, 737, 475, 87, 1 and 0 violations), with no open pin and no
antenna violation. No frozen cell moved. On parasitics extracted from the routed edit, setup stood at -750.6 ps,
mostly on the open-quantity alert's select, which drove 58 loads from one cell, and on the frozen drivers that the
patch loads further.

Repair
------

The first round, the flow's repair after routing with frozen cells held in place, read +12.2 ps on its estimates
with 55 buffers and 106 cells resized. Five of the resized frozen cells did not fit where they stand and got their
old masters back, among them ``_39438_`` (NAND2x1), which feeds the gateway fill into the quantity check. Rerouted,
the slice then read -87.8 ps on a path from the hit flags through that NAND2, at a 259 ps transition, into the alert's
quantity field:

.. code-block:: text

   _39438_/Y (NAND2x1_ASAP7_75t_R)      7  15.89  258.83  164.70   753.92 ^
   eco_hand_59/Y (XNOR2x2_ASAP7_75t_R)  3   4.48   40.38  111.22   873.48 v
   ...
   writeback.push_data[99]/D                                      1448.94   data arrival time
                                                                  -87.84   slack (VIOLATED)

A second round therefore follows whenever the final report shows negative setup, as on the frozen levels, with 30 ps
of setup margin. It repairs by threshold-voltage swaps, buffers, load splits, clones and pin swaps alone
(``DCR_ECO_REPAIR_MOVES``), so that no frozen cell grows and no frozen buffer is removed. A first try held every
frozen cell by ``dont_touch`` and stopped at once (ODB-0370), since a buffer could then not take over a frozen
cell's input. The second round read +31.7 ps on its estimates with 40 buffers, 16 threshold-voltage swaps and one
pin swap, and rerouting took 28 ps of it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Stage (flow's extraction, SS)
     - Setup (ps)
     - Hold (ps)
     - Detailed routing
   * - frozen slice (slice route 9)
     - +4.3
     - +6.5
     -
   * - edit routed
     - -750.6
     - +7.4
     - 1,977 nets, 6 iterations to 0
   * - first repair round, rerouted
     - -87.8
     - +7.7
     - 9 iterations to 0
   * - second repair round, rerouted (final)
     - +3.5
     - +8.1
     - 7 iterations to 0

.. code-block:: text

   eco: cells added 385
   eco: cells removed 5
   eco: cells resized 64
   eco: frozen cells moved 0
   eco: spare cells used 8
   eco: nets rerouted 2927

The five removed cells are four spare cells whose places new gates took and the frozen buffer ``place3283``, which
the first round's repair removed. They are the listed exceptions of the ``dcr_slice-eco`` configuration's frozen
placement. The figures of the edit in ``eco_summary.rpt`` after the second round name the first round's result as
"after the edit", since that round starts from it.

Sign-off
--------

``signoff run signoff/dcr_slice-eco.toml`` on this run's database (``-D work`` at clean rebuild 3's flow folder for
the frozen start, ``-D eco`` at this run's), by hand, at four jobs beside other runs:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 62 s
           note: placement: frozen.except allows 5 changes
   PASS  slack        36 of 36 items passed, 7784 s
   PASS  gatesim      24 of 24 items passed, 8132 s
   FAIL  equiv        5 of 6 items passed, 7879 s
           fail registers: 245 of 4825 registers' next states differ from the synthesised netlist: s0_bucket[0], ...
   FAIL  rtl          5 of 6 items passed, 8064 s
           fail registers: 107 of 4818 registers' next states differ from the RTL: writeback.bypass_data[123], ...

.. code-block:: text

   figures: ... power_mw=29.869 period_ns=1.176 setup_slack_ns=0.003527 hold_slack_ns=0.008095 ...
   SIGNOFF FAIL dcr_slice-eco (not signed off): 27 passed; failed: equiv, rtl, record; not applicable: antenna, rebuilt, levels, faults

The record check failed because ``runs/signoff.csv`` has no row for ``dcr_slice-eco`` yet (a ``--record`` run
writes it). DRC, LVS, the static drop and the mutants passed as well.

Sign-off's equiv and rtl compare each register's next state with every register free. The edit equals the patched
RTL only while the bucket register holds what the table can hold (no gateway state of 7, at most one way hit with
equal hit-flag copies), which ``make eco-slice-hand-proof`` assumes and whose checker step it proves, so both checks
find the registers that the checker's results reach: the write-back's written entries, alert, push and RAM
address, and 125 stage-0 registers (``s0_event``, ``s0_bucket``), whose loading the checker's results reach by a
path that was not traced. The bench passes on the final
netlist from reset, from three random starts and from all ones (gatesim, the twelve runs with ``+test=cod`` among
them). The slice edit is therefore not signed off. An edit that is exact for every register value, so that it
needs no property of the table, is the next attempt; it has not been written.

Sign-off with the checker in the edit's form
--------------------------------------------

At commit 358b4cc the patched checker in ``eco/rtl.patch`` takes the form of the edit (the Engineering change
document, the patch written by hand): the edit itself, this run's layout, is unchanged. ``make
eco-slice-hand-proof`` now proves the edited database equal to the patched synthesis at all 5,510 points with every
register free, in about 30 seconds, and its three fault cases still fail (46, 103 and 1 points unproved). Sign-off
was run again by hand on this run's final database and GDS, with the new patched synthesis and the patched sources
of commit 0f3ec66 (``-D work`` at clean rebuild 3's flow folder for the frozen start, ``-D eco`` at a folder holding
the two, ``--record``), at four jobs beside clean rebuild 4 and other runs. It started at 03:58 and ended at 06:13:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 104 s
   PASS  slack        36 of 36 items passed, 5892 s
   PASS  equiv        6 of 6 items passed, 7113 s
   PASS  rtl          6 of 6 items passed, 7254 s
   PASS  gatesim      24 of 24 items passed, 7258 s
   PASS  drc          3 of 3 items passed, 7345 s
   PASS  mutants      2 of 2 items passed, 7384 s
           note: survivor 9 (all): ../../var/cache/dcr-build/eco/src/rtl/dcr_checker.sv:89: transition_check.way_disconnected[3] stuck at 0 in '~way_disconnected[w]', in the logic of transition_check.bucket_checked
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=29529 ... power_mw=29.869 period_ns=1.176 setup_slack_ns=0.003527 hold_slack_ns=0.008095 timed_endpoints=25470 ...
   SIGNOFF PASS dcr_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(The times are those at which each check ended.) An ``--only equiv,rtl`` run on the same files had passed both in
33 and 42 seconds. The mutants check passed its bars with one survivor in the new code: way 3's DISCONNECTED not
read as CANCELED at the entry select and the agreement. The bench then had no order in DISCONNECTED beyond way 0 of
a bucket. The directed run now fills one bucket with four orders, disconnects each on the drop copy and cancels each
on the gateway, and expects no alert (a cancel and a disconnect agree); on the RTL with that mutant the gateway
cancel of the fourth order raises ``STATE_MISMATCH``. That test came after this run, so this verdict is on the
bench before it.

Unchecked
---------

The second round was run by hand from the first round's database with the commands that ``make eco-slice`` now
runs, not by a fresh start of the target. The top's edit on this slice's views is top ECO 2.
