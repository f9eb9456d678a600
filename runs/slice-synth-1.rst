Slice synthesis 1
=================

The first synthesis of ``dcr_slice`` from its RTL, run with ``make synth-slice``. Synthesis maps at the slow
corner (``CORNER = WC``) with LVT, RVT and SLVT cells, an empty adder map, ``SYNTH_ARGS = -noabc`` and DFFHQx4 in
the cells that are not used. The RTL imports its package in module headers, which the built-in Verilog reader of
Yosys rejects (``unexpected TOK_IMPORT``), so the flow reads the RTL with ``SYNTH_HDL_FRONTEND = slang``.

Counts from the Yosys statistics, by ``scripts/count_cells.py``:

.. code-block:: text

   all cells 23223, standard cells 23219
     register     3806     1109.8 um2
     logic       17232     1697.5 um2
     buffer       2180      162.0 um2
     tie             1        0.0 um2
     macro           4     5500.0 um2
   logic cells without buffers and ties: 21038
   flavours: L 4283 (18.4%), R 15841 (68.2%), SL 3095 (13.3%)
   standard cell area 2969.3 um2

The slice has 21,038 logic cells apart from buffers and ties, against the 22,000 planned. Every flop maps to
DFFHQNx1 (the LVT flavour, the first one named).

Core width
----------

The core is 312 rows high (84.24 um), so the way SRAMs span it. The width follows from 54% utilization of the
core less the SRAMs, counting standard cells and taps:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cell area at synthesis
     - 2969 um2
   * - taps and end caps (about 2,030 at 0.029 um2)
     - 59 um2
   * - area left free by the SRAMs at 54%
     - 5608 um2
   * - four SRAMs of 16.72 x 84.0 um
     - 5618 um2
   * - core width, (5608 + 5618) / 84.24, on the site grid
     - 133.272 um

The die adds 0.54 um on every side, 134.352 x 85.32 um, about 3 um wider than the 131 um that the Specification gives for a slice (Floorplan).
