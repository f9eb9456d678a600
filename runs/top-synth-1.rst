Top synthesis 1
===============

The first synthesis of ``dcr_top`` with ``make synth-top``, with the same settings as the slice. The slice is a black
box, known only by the Liberty view of its placed layout (``build/dcr_slice/dcr_slice_slow.lib``), so the slice's own
units are left out of the top's RTL files: when they stay in, slang elaborates ``dcr_way_ram`` and stops on the
unknown ``fakeram_256x128``.

.. code-block:: text

   all cells 23144, standard cells 23136
     register     4300     1251.5 um2
     logic       17145     1705.7 um2
     buffer       1689      126.2 um2
     tie             2        0.1 um2
     macro           8    34300.9 um2
   logic cells without buffers and ties: 21445
   flavours: L 4558 (19.7%), R 14782 (63.9%), SL 3796 (16.4%)

The top's own logic is 21,445 cells apart from buffers and ties, 1.8 times the 12,000 planned in the locked limits. It stays under
the 36,000 that the sign-off size check allows (1.5 times the locked 24,000). The registers fall into these units
(flops counted from the netlist's names):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - ``gw_ingress``, ``dc_ingress``
     - 838 each (1,093 with three-entry buffers)
   * - ``regs``
     - 490
   * - five alert stations
     - 261 to 265 each
   * - ``west_restore``, ``east_restore``
     - 179 each
   * - ``merge``
     - 156
   * - ``steer``
     - 146
   * - ``timer``
     - 96

The two ingress units (sequence check and the eight-round hash) and the five alert stations hold most of it. The
same RTL synthesized by unit reads about 2,300 cells for each ingress, 1,360 for each station, 1,070 for each key
restore and 1,680 for the registers.

The ingress buffers then grew from two entries to three. The same flow on that RTL (the synthesis under both top
placements) gives:

.. code-block:: text

   all cells 26475, standard cells 26467
     register     4814     1401.5 um2
     logic       19661     1913.9 um2
     buffer       1990      149.5 um2
     tie             2        0.1 um2
     macro           8    34300.9 um2
   logic cells without buffers and ties: 24475
   flavours: L 5093 (19.2%), R 16657 (62.9%), SL 4717 (17.8%)

That is 24,475 logic cells, twice the planned size, and still under the sign-off bound of 36,000.
