Views derate: timing models with the constraints' derates
=========================================================

``make views views-check`` on the frozen databases of clean rebuild 2 (slice and top ``6_final.odb``, with the
slice views that the top was built on), at four threads, with every output in a build folder of its own. Before the
change the check failed on 84 of 90 arcs at SS, 80 at TT and 78 at FF, with the model below flat timing by up to
90 ps.

Cause
-----

``write_timing_model`` leaves out ``set_timing_derate``: a slice model written with the constraints' derates and one
written after ``unset_timing_derate`` were the same file. Without derates, the session's own worst path of each port
matches every setup and hold arc of the written model to 0.0 ps, so the derates alone separate model and flat timing
at the inputs. The missing pieces, as the model sessions of the new scripts report them at SS (with the level put
in front):

.. code-block:: text

   dcr_slice  setup_rising derates 330 arcs, +13.5 to +36.1 ps
   dcr_slice  hold_rising derates 330 arcs, +13.9 to +22.6 ps
   dcr_slice  rising_edge derates 280 arcs, +16.7 to +23.5 ps
   dcr_slice  rising_edge table 280 arcs, -27.6 to -3.3 ps
   dcr_top    setup_rising derates 726 arcs, +15.5 to +49.3 ps
   dcr_top    hold_rising derates 724 arcs, +15.6 to +40.7 ps
   dcr_top    rising_edge derates 380 arcs, +17.0 to +50.1 ps
   dcr_top    rising_edge table 380 arcs, -51.9 to +29.1 ps

A clock-to-output table differs from the session's path for two reasons. The writer adds the table's index to the
load that the session already had on the port, which puts the slice's tables 3 to 28 ps above its paths at its
10 fF. It also leaves out the wire from the port's driver to the pin, up to 23.5 ps on the slice's
``retired_count`` and ``clear_done`` and 19 ps on the top's last scan line hop into ``scan_out[14]`` at 10 fF. The
slice views that the top was built on lack the slice's derates in the same way, and they time the slice's inputs at
an ideal transition. The top drives its scan lines into the slices at 32 to 102 ps, and at 65 ps ``scan_in[2]`` of
a slice took 21 ps more.

Fix
---

The model session now moves every arc of the written model by what the derates add to its port's worst path in the
same session, and stops if the path without derates differs from the arc by more than 0.5 ps. A clock-to-output
table is moved to the derated figure at the constraints' load. The slice's models are written at the transitions
that the top gives the slice's inputs (the mean over the four slices, from a session of the top at each corner),
and the top's session reads them with its own cell derates taken off the slices. A first version took the output
tables at no load and the slice's inputs at an ideal transition. It failed only at the scan ports, which reach into
the slices, by up to 27.4 ps.

.. list-table:: ``make views-check``, model less flat
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Run
     - Corner
     - Arcs beyond 10 ps
     - Lowest (ps)
     - Highest (ps)
   * - before
     - SS
     - 84 of 90
     - -90.0
     - +16.0
   * - before
     - TT
     - 80 of 90
     - -76.8
     - +6.6
   * - before
     - FF
     - 78 of 90
     - -65.9
     - +2.1
   * - first version
     - SS, TT, FF
     - 11, 11, 12
     - -27.4
     - +22.3
   * - after
     - SS
     - 0 of 90
     - -7.0
     - +6.9
   * - after
     - TT
     - 0 of 90
     - -5.6
     - +7.1
   * - after
     - FF
     - 0 of 90
     - -5.7
     - +6.6

.. code-block:: text

   PASS view_check slow: 90 arcs within 10.0 ps of flat
   PASS view_check typical: 90 arcs within 10.0 ps of flat
   PASS view_check fast: 90 arcs within 10.0 ps of flat
   PASS view_check_fault: the moved arcs of alert_data[0] fail
   PASS view_derate_fault: slice views without derates are refused

Notes
-----

At ports whose paths stay in the top the model now equals flat timing to 0.1 ps, because both sessions time the
same paths. Those arcs show that the arcs are moved and written correctly, and only the scan ports test the
slice's models. The largest of those differences is 7.1 ps. ``make views`` took 18 minutes, against about 6
before, and ``make views-check`` 5 minutes.

Not checked: the moved tables at loads other than the constraints', the clock tree paths (which the check does not
compare), and the top's models for early analysis. ``views-derate-fault`` is not among the steps of
``make signoff``. The 0.5 ps stop was seen to fire only on a copy of the script that moved one written setup arc
of the slice by 1 ps before the comparison (``al_ready``, 345.67 ps in the model against 344.67 ps).
