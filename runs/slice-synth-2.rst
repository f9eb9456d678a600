Slice synthesis 2
=================

The slice's input queue and credits went from eight entries to sixteen. ``make synth-slice`` with the same settings:

.. code-block:: text

   all cells 29127, standard cells 29123
     register     4810     1400.0 um2
     logic       21691     2064.9 um2
     buffer       2621      194.8 um2
     tie             1        0.0 um2
     macro           4     5500.0 um2
   logic cells without buffers and ties: 26501
   flavours: L 5302 (18.2%), R 20282 (69.6%), SL 3539 (12.2%)
   standard cell area 3659.7 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight entries
     - Sixteen entries
   * - registers
     - 3,806
     - 4,810
   * - logic cells without buffers and ties
     - 21,114
     - 26,501
   * - standard cell area
     - 2975.6 um2
     - 3659.7 um2

The eight added entries of 125 bits bring 1,004 flops and about 4,400 cells of write enables and head selection.
The slice is now 20% over the 22,000 cells planned in its locked limits (the sign-off bound is 66,000).

At 54% of the core less the SRAMs, with 62 um2 of taps, the free area is (3660 + 62) / 0.54 = 6892 um2 and the core
(6892 + 5618) / 84.24 = 148.5 um wide, 15 um more than before. The die is 149.58 x 85.32 um and the region between
the SRAM pairs 53.5 um wide. The top grows by four times the same, to 673.5 um.
