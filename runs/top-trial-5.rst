Top trial 5
===========

The top through detailed placement (4 threads) on the frozen RTL, with ``scan_en`` held at 0 in ``func``, its trunk
of BUFx6f repeaters and its tree sized for slew and load, on slice route 8's views. It was run beside slice route 9
to judge the constraint change before the slice's new views existed.

Placement read +24.4 ps at the slow corner with ideal clocks, where top route 5 read -62.9 ps, all of it on
``scan_en`` into slice 3. The enable's tree has 9 trunk repeaters, 16 region and 151 leaf buffers (top route 5: 9,
32 and 309):

.. code-block:: text

   scan: scan_en feeds 9 root or trunk buffers, 16 branch buffers, 151 leaf buffers and 4 slice pins
   detailed place report_worst_slack
   worst slack max 24.36

Nothing later was run on this trial; top route 6 repeats it on slice route 9's views.
