Slice route 4
=============

Slice route 3 from the clock tree on (8 threads), with relay buffers on leaf nets fed from more than 20 um away (ten
nets, 20 to 48 um) and 20% slew and capacitance margin in the repair after global routing. This is the slice the
top is built on; its views were written from 6_final, one corner a session.

The first finish of this run had a threshold-swap ECO ahead of fill (faster flavours for the two worst setup cells,
with extracted parasitics, no wire moved). Sign-off then read setup +32.7 ps and hold -8.2 ps, but its trace of the
GDS found three nets open where the swapped buffers of the ``scan_en`` tree sat, so the swapped flavours' pins do
not meet the wires routed to the old ones. The ECO was taken out of the flow and fill and finish were run again:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.02795 ns (at least 0), scan_en to writeback.bypass_data[501]$_DFFE_PP_/SE;
           48 of 14982 endpoints miss, by 0.7342 ns in all
   FAIL  electrical   7 of 13 items passed
         fail slew/func/FF: 49 pins over; worst writeback.bypass_data[501]$_DFFE_PP_/SE 0.3984 ns (at most 0.32)

Every miss is on the enable: a BUFx24 placed by the repair drives 48 SE pins over one long net. The register
paths meet setup at every corner, and no hold check misses. The binned enable tree of slice route 5 cuts the slew
misses to 4 and meets setup, but the top was already placed on this slice's abstract, so it is the next change.

The views give the slice's clock pin a clock-tree path of 121.8 to 164.4 ps at the slow corner, while sign-off's
mean register arrival is 201.6 ps. The top's taps balance against the views' figure, so flat timing is the check on
the difference.

``signoff run signoff/dcr_slice.toml -D work=build/slice-route-4 --record`` in full, after the ECO was taken out:

.. code-block:: text

   SIGNOFF FAIL dcr_slice (not signed off): 25 passed; failed: slack, electrical; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   figures: power_mw=30.257 setup_slack_ns=-0.02795 hold_slack_ns=0.008101 ir_drop_pct=0.469 drc_violations=0
   router_violations=0 port_skew_ns=0.0478 clock_slew_ps=17.4

Both failing checks are the enable net above and stand in signoff/pending; the pending list was written after this
run had started, so the verdict reads FAIL and not OPEN. Static IR drop is 0.47% against the slice's 0.5%. The
figures went into runs/signoff.csv, which ``signoff run --record`` writes.
