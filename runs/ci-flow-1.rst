CI flow check 1
===============

``make ci-flow`` builds the slice through detailed placement, then runs ``flow/scripts/check_place.tcl`` on
``3_place.odb`` (``make slice-do-check CHECK_SOURCE=3_place``) and judges its log with ``scripts/check_flow.py``,
which exits non-zero on any failure and on any check that did not run. From a changed SDC it took 7.2 min on 8
threads and passed:

.. code-block:: text

   PASS unconstrained: 0 endpoints
   PASS macros: 4 macros, 0 illegal
   PASS placement: legal
   PASS supply: 0 supply faults
   5 passed, 0 failed

How each fault is found, and the runs that showed it:

.. list-table::
   :header-rows: 1

   * - Fault
     - Detected by
     - Shown by
   * - unconstrained endpoint
     - ``check_setup -verbose -unconstrained_endpoints`` on the committed SDC
     - an SDC without the status outputs' delays: ``check unconstrained: 6 endpoints``
   * - constraint that matches nothing
     - an OpenSTA "not found" or "no valid objects" warning while the committed SDC is read
     - a misspelt port: ``constraint matches nothing: port 'ev_kredit' not found.``
   * - illegal macro
     - each block instance placed, inside the core, on the manufacturing grid and clear of the others, and
       ``check_placement``
     - one SRAM moved onto its neighbour: ``check macros: 4 macros, 1 illegal`` and ``check placement: DPL-0033``
   * - unconnected supply
     - every supply pin on a net, ``check_power_grid`` on VDD and VSS, and supply pins on each supply net
     - the first slice placement, before ``global_connect`` ran after detailed placement: 1,960 faults

The same check on the top reports the 16 ``scan_out`` endpoints that stay unconstrained until the slice chains are
stitched, so it is not part of ``ci-flow``.
