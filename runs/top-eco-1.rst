Top ECO 1
=========

The key restore's part of the cancel-on-disconnect change (``eco/rtl.patch``, ``dcr_key_restore``) made on the
frozen routed top of clean rebuild 2 by ``make eco-top`` at four threads, in a work folder of its own, with the
frozen slice's views standing in for the changed slice's, which do not exist yet.

Method
------

The patched RTL of the top's own units was synthesized by the flow's synthesis step on the frozen slice's views
(``make eco-top-synth``). The frozen RTL synthesized by the same target gives the frozen netlist line for line, save
the source paths in the ``src`` attributes. The patched top has 26,101 cells against the frozen 26,227.

As expected, the frozen netlist already holds the ``unrounds(.., 7)`` cone of each key restore (398 and 399 cells
in the database), with the hold register's outputs at its inputs. The change is written by hand in ``eco/key_restore.eco``:
the cone's taps on ``hold_data[47:0]`` move to the same bits of the station's output register (``out_word``), which
drives ``in_data``, and ``half_valid`` gets a cone of three new cells. Both registers give QN, so no polarity changes.
``scripts/eco_top_diff.py`` resolves the source on the netlist written from the frozen ``5_route.odb`` (equal to
the frozen ``6_final.v``) into the edit that ``flow/scripts/eco_apply.tcl`` reads. Where a tapped inverter is shared
with other logic, the cone's loads move to an existing inverter of the new bit (11 cases). The reset and
``hold_valid`` are tapped on the buffered nets that the old ``half_valid`` logic read.

.. code-block:: text

   eco_top_diff: 240 cone inputs moved, 6 new cells, 2 registers take new logic
   eco_top_diff: frozen database against frozen synthesis: 6094 points, 6090 equal in structure, 0 by proof in 0 abc runs, 4 different
   eco_top_diff: netlist against patched synthesis: 6094 points, 2622 equal in structure, 3468 by proof in 1 abc runs, 4 different
   eco_top_diff: netlist against frozen database: 6094 points, 5996 equal in structure, 0 by proof in 0 abc runs, 98 different
   eco_top_diff: equal to the patched synthesis at every point, save 4 scan outputs kept as frozen

The points are every register's next state (D and clock, scan pins left out), every macro input and every output
port. The four
exempt points are ``scan_out[19:16]``, which the top's scan insertion drives after synthesis. They differ between
the frozen database and the frozen synthesis as well, and the edit leaves them as frozen. The 98 changed points are
the 96 ``half_key`` bits and the two ``half_valid`` flags. ABC's undecided result counts as unequal, and a missing
tool, file or time-out stops the proof. ``make eco-top-fault`` shifts the west cone's taps by one bit
(``tests/cases/eco_top_shifted.sed``), and the proof then fails on 48 points.

Layout
------

The edit placed the six cells beside their loads with every frozen cell locked, swept the four cells of the old
``half_valid`` logic and routed 349 nets again in the global router's incremental mode. Detailed routing needed six
iterations (2,933, 196, 87, 5, 5 and 0 violations) and ended with no violation, no open pin and no antenna
violation. No frozen cell moved.

The moved taps hang the cone on the output register's own net, so the east bus's ``out_word`` nets
(``station_ingress``) left 178 slew violations (up to 822 ps against 320 ps) and one capacitance violation, and hold
fell to +1.5 ps. The repair after routing was therefore needed, and on the frozen top it stopped at once:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer14189/Y' and net 'net14187'

The same error ends the flow's repair after routing when it is run on the unchanged frozen ``5_route.odb``, so the
previous ``eco-top`` could not have passed either. ``net14187`` belongs to the drop-copy ingress and was added by the
frozen top's own repair. ``flow/scripts/eco_top_repair.tcl`` runs the slice's repair round with the nets that the
repair changes estimated from placement in place of global routes. It inserted 69 buffers on 31 nets and four hold
buffers.

Timing
------

The frozen figures are the edit session's, from parasitics extracted on the frozen database. The flow's final
report of the frozen top reads the same setup slack (``worst slack max 16.03``).

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 20 20

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Slew, capacitance violations
     - Cells added, removed
   * - Frozen top
     - +16.0
     - +5.6
     - 0, 0
     - 0, 0
   * - After the edit, routed (349 nets)
     - +16.0
     - +1.5
     - 178, 1
     - 6, 4
   * - After the repair, before its rerouting
     - +16.0
     - +5.6
     - 0, 0
     - 79, 4
   * - Repair rerouted (1,336 nets), finish
     - not reached
     - not reached
     - not reached
     - not reached

The repair round's rerouting started with 7,043 violations after its first detailed routing pass, against 2,933 for
the edit, and was still running when this record was written. Its first start was killed by the system (signal 9)
at 50% of that pass, when the host ran out of memory.

What remains
------------

The changed top's finish, its GDS, the proof of its final netlist (``make eco-top`` runs it on ``6_final.v``)
and the flow's final report were not reached. The sign-off run of ``dcr_top-eco`` was not made. As written, its
configuration reads the frozen synthesis as the top's RTL, lists no swept cells, while the edit sweeps ``_46220_``,
``_46221_``, ``_46241_`` and ``_46242_``, and names the changed slice's views and ``build/eco/src``, neither of which
exists yet.

The changed slice's views were not available, so the top was timed on the frozen slice's. The bench was not run
on the changed netlist, and the proof covers the logic only, not scan shift. A tap on the buffered net that already
feeds ``hold_data`` would likely avoid most of the repair's 73 cells. The record's repair ran from the edit's saved
database, not from a fresh start of ``make eco-top``.
