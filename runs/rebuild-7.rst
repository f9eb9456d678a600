Rebuild 7
=========

Every level laid out again after the scanner's change (commit 2731f64), in a clone of that commit under
``/var/cache`` with ``make final-top NUM_CORES=8``, the later commits of the session pulled in before the change and
the sign-offs. The machine was a faster one than clean rebuild 6's (AMD EPYC): the slice took 1 hour from synthesis to
GDS with its sign-off beside the top, the top 1 hour 34 minutes.

The slice
---------

Synthesis gave 29,012 cells (the scanner adds six registers and their logic). Detailed placement read +122.2 ps,
global routing 284,363 um without overflow after its extra iterations, and detailed routing ended clean after 29
minutes. The repair after routing moved setup from +8.1 to +30.4 ps on its estimates, and the flow's final report
reads ``worst slack max 30.20``, so the second round did not run.

Its sign-off (``make build/signoff/dcr_slice.passed``) passed 27 checks and failed one:

.. code-block:: text

   fail wire_length_um: 2.2911e+05, recorded as 2.2433e+05 (within 4.49e+03)
   figures: ... synth_cells=29012 ... power_mw=29.981 period_ns=1.176 setup_slack_ns=0.030896 hold_slack_ns=0.005373
   SIGNOFF FAIL dcr_slice (not signed off): 27 passed; failed: record

The record held the old layout's figures. They were taken out of runs/signoff.csv for all four levels, since every
layout is new, so that the next run of each records its own.

The top
-------

Detailed placement +18.4 ps, global routing 462,878 um, detailed routing clean after 41 minutes. The repair after
routing (+11.8 ps setup, +5.6 ps hold on its estimates) stopped on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin station_2.skid_word\[126\]$_DFFE_PP_/SE does not have access point

The Makefile ran the step again in a fresh session, which routed that scan-enable net and the changed cells' nets
clean. The flow's final report reads ``worst slack max 11.84``.

The changed slice
-----------------

The hand patch written for the old layout names nets and cells by synthesis's numbers, which the new synthesis
changed. ``scripts/eco_retap.py`` mapped 82 of its 111 references by function at once; 11 taps exist only inverted
(their polarity masks were flipped, and the moved way's taps gained one), and the load pins of the three replaced
outputs had no one-for-one match, since the new netlist groups the checker's gates differently. The tool chooses
them against the patched synthesis by simulation and ABC's counterexamples:

.. code-block:: text

   eco_retap: 36 pattern sets, 6282 wrong patterns before the search, 0 after 1 rounds, 37 load pins taken
   eco_retap: 5516 points proved against the patched synthesis, 0 unproved after 3 abc runs
   eco_hand: the edited database equals the patched synthesis at every point

The fault cases of the hand patch were given the new layout's names (``_40256_`` for way 0's agreement compare,
``_19336_`` for the checker's move) and each fails as before. ``make eco-views-slice`` then edited the slice with
four spare cells (``spare_c0_g2_3``, ``spare_c2_g2_2``, ``spare_c2_g2_3``, ``spare_c2_g2_6``), which the changed
slice's frozen table now names:

.. code-block:: text

   eco: setup after the edit (ps) -896.4
   eco: setup after (ps) 8.4
   eco: hold after (ps) 5.1
   eco: cells added 407, cells removed 1, frozen cells moved 0, nets rerouted 4127

Views
-----

``make views views-check views-check-fault`` on the frozen levels, into a folder of its own, wrote the models and
their early copies. views-check passed at SS, TT and FF with 112 arcs each, 22 of them early clock-to-output arcs,
which read 0 to 8.5 ps above flat at SS and 0 to 2.1 ps at FF. Both fault cases failed as they must (an output's late
arcs 50 ps late, its early arcs 50 ps early).

Not run
-------

When the session ended, ``make signoff`` had been started in the clone to run the slice's sign-off again (with the
record emptied), the top's and the changed levels' sign-offs, the changed top's edit and the own checks; none of
them had ended. No level of this RTL is signed off.
