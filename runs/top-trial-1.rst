Top trial 1
===========

``make top-cts`` and ``make top-grt`` in a work folder of their own (4 threads), on views written from the clock
tree stage of slice route 1 (``ABSTRACT_SOURCE=4_1_cts``, placement parasitics), to try the top's scan chains and
clock taps before a routed slice existed.

The top's own chains were stitched after global placement: 16 and 17 and 18 on ``clk`` with 1,579, 1,578 and
1,578 flops, 19 on ``axi_clk`` with 96, and the four synchronizer flops left out. Placement read -45.9 ps.

The taps balanced the slices against the top's own tree (slow corner, placement parasitics):

.. code-block:: text

   taps: registers at 430.7 ps, slice insertion 216.1 ps, slice pins wanted at 214.6 ps, at 260.9 140.1 139.5 258.5 ps
   taps: the top's tree held back by 4 buffers
   taps: registers at 539.7 ps, slice insertion 216.1 ps, slice pins wanted at 323.5 ps, at 317.2 324.1 322.4 313.7 ps
   taps: slices' registers within 9.8 ps of the top's mean arrival
   taps: axi_clk registers 455.5 ps ahead of clk's
   taps: axi_clk registers -3.7 ps ahead of clk's

The lines to the end slices take 260 ps, so the top's tree is held back at its root rather than the lines being
shortened. A first attempt without the last two lines left ``axi_clk``'s own tree 455 ps ahead of ``clk``'s and
missed hold by 268 ps on the register-write crossing (``regs.seed_low_reg[28]``); the two clocks rise together, so
``axi_clk`` is now held back to ``clk``'s mean arrival as well.

Global route ended with no overflow (M2 30.2%, M4 33.4%, M6 24.6%, M7 0.9%) and -29.9 ps setup, -1,785 ps TNS. The
worst path runs from ``alert_ready`` (640 ps of the period at the pin) into the alert queue's count at the west end.
Detailed routing was not run: the views were not from a routed slice.
