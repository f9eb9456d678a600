Slice route 4
=============

Slice route 3 from the clock tree on (8 threads), with relay buffers on leaf nets fed from more than 20 um away (ten
nets, 20 to 48 um) and 20% slew and capacitance margin in the repair after global routing. Timing in
``signoff run signoff/dcr_slice.toml -D work=build/slice-route-4 --only slack,electrical,clocks``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst _40205_/A2 0.3643 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
         fail hold/func/TT: -0.008203 ns (at least 0), scan_en to writeback.bypass_data[293]$_DFFE_PP_/SE;
           38 of 14982 endpoints miss, by 0.2729 ns in all
   PASS  clocks       10 of 10 items passed
   figures: setup_slack_ns=0.03267 hold_slack_ns=-0.008203 port_skew_ns=0.0478 clock_slew_ps=17.4

Setup now meets at every corner (+32.7 ps slow, after two threshold swaps in the ECO), and the register-to-register
hold misses of routes 1 and 3 are gone. What is left is hold from the ``scan_en`` port: with its minimum delay of 0
at the mean register arrival, the enable's shortest branches reach SE pins of flops clocked later than the mean too
early. The enable tree of slice route 5 gives every SE pin two more buffer stages. Slew misses fell from 49 to 3.

The views of this run (one corner a session from 6_final) give the slice's clock pin a clock-tree path of 121.8 to
164.4 ps at the slow corner, while sign-off's mean register arrival is 201.6 ps. The top's taps balance against the
views' figure, so flat timing is the check on the difference.
