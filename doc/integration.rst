Integration notes
=================

These notes are for the chip top that places the block. The ports and their behaviour are in the Interface
document; the floorplan, clocking and budgets are in the Specification.

Clocks
------

``clk`` enters at the centre of the south edge and ``axi_clk`` on the west edge. ``axi_clk`` must come from the
chip clock controller as ``clk`` divided by two, with both rising together at time zero, because every path between
them is timed as synchronous. The block contains no synchronizer between the two. Scan shift runs at 10 ns on both
clock ports. ``scan_en`` must be held low in functional operation: it is timed only at the scan clock, so it may
change only while the clocks run at 10 ns. ``scan_in`` keeps a budget of 30% of the ``clk`` period in functional
operation too.

Resets
------

Both resets are asynchronous inputs, synchronized inside the block. ``rst_n`` must be held low for at least 8
``clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles, with the clocks running. After ``rst_n`` software
programs the hash seed, time scale and age threshold and writes ``CONTROL.START``; the event readies rise once every
slice has cleared its table, about 300 cycles after the reset ends. ``axi_rst_n`` alone can be used to recover the
AXI4-Lite interface without disturbing traffic.

Neighbours
----------

The order gateway abuts the north edge and drives ``gw_valid`` and ``gw_data`` at the centre of that edge, with
530 ps of its own delay inside the 1,176 ps cycle; ``gw_ready`` leaves with the same budget. The drop-copy session
engine abuts the south edge with the same budget on ``dc_*``. The host DMA on the west side takes ``alert_*``
across a channel with a 640 ps budget, and the AXI4-Lite master has 1,180 ps of the ``axi_clk`` cycle. ``tod`` comes
from the east with 470 ps. Every input is expected from a driver no weaker than ``BUFx4_ASAP7_75t_L``.

Hand-off views
--------------

``make`` builds the GDS, LEF, Liberty, netlist, SPEF and SDC of both levels from the committed files. The slice's
views are used inside the block only; the chip top takes the views of ``dcr_top``.
