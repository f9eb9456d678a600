Integration notes
=================

``dcr_top`` is placed on the chip as a hard macro of 699.516 x 109.08 um. It contains four instances of the hardened
slice ``dcr_slice`` (156.114 x 85.32 um each), which are used inside the block only. The ports and their behaviour
are in the Interface document, and the floorplan, clocking and power grid in the Specification. The chip team works
from the views of ``dcr_top`` listed below.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 14 14 24

   * - Clock
     - Pin
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mean register arrival at SS
   * - ``clk``
     - centre of the south edge
     - 1.176 ns
     - 35 ps
     - 8 ps
     - 517.6 ps
   * - ``axi_clk``
     - west edge
     - 2.352 ns
     - 70 ps
     - 8 ps
     - 564.4 ps

``axi_clk`` must come from the chip clock controller as ``clk`` divided by two, with both rising together at time
zero, because every path between them is timed as synchronous. The block contains no synchronizer between the two. The
arrival given for ``clk`` is the slow-corner view's insertion figure (``dcr_top_slow.insertion``, rebuild 8): the mean
clock arrival at the top's own ``clk`` registers behind the pin, from an ideal edge at the pin. Every budget below
counts from that arrival rather than from the pin, at the register nearest the mean of the top's own registers on its
clock, as sign-off, the hand-off constraints and flat timing of both levels (which reads the hand-off constraints) all
take it; the slices' registers and the SRAMs are not counted. The ``axi_clk`` figure is the mean over the top's own
``axi_clk`` registers in flat timing of rebuild 8 (``make own-flat-timing``), where the constraints' driver stands
before the pin; counted that way the ``clk`` registers' mean is 570.8 ps.

Because the paths between the two clocks are timed with both pins in phase, the chip must deliver them within the
slack of those paths. On rebuild 8's top in flat timing of both levels (``make own-flat-timing``), ``axi_clk`` may
arrive at its pin at most 39.6 ps before ``clk`` at SS and 5.3 ps at FF, bound by the hold of the seed registers
that take a written value into ``clk``, and at most 79.9 ps after ``clk`` at SS and 30.6 ps at FF, bound by the hold
of the read data taken into ``axi_clk``. A larger phase error can make a register write act in the wrong cycle or
never, while the slave still answers ``OKAY``.

Scan shift runs at 10 ns on both clock ports. ``scan_en`` must be held low in functional operation: it is timed only
at the scan clock, so it may change only while the clocks run at 10 ns. In ``func`` the setup of ``scan_in`` is not
timed. ``scan_en`` is held at 0 there, so no scan flop selects its scan input, while the kit's scan flop checks SI
without a condition and would otherwise time ``scan_in`` at the functional period. Its hold is timed in both modes,
and its setup in ``shift`` at 10 ns.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum length
     - Timing at the pin
   * - ``rst_n``
     - 8 ``clk`` cycles
     - at most 1,000 ps from the pin to its synchronizer, no hold requirement
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - at most 1,000 ps from the pin to its synchronizer, no hold requirement

Both resets are asynchronous inputs, synchronized inside the block, and the minimum lengths hold with the clocks
running. After ``rst_n`` software programs the hash seed, time scale and age threshold and writes ``CONTROL.START``.
The event readies rise once every slice has cleared its table, at most 264 ``clk`` cycles after ``rst_n`` rises
when the start has been written by then.
``axi_rst_n`` alone can be used to recover the AXI4-Lite interface without disturbing traffic.

Port budgets
------------

A budget is the part of the clock period that the logic outside a port may use: the input delay of an input, or
the output delay of an output. Its minimum is 0 at every port. Each budget counts from the mean clock arrival at the
level's own registers, which the constraints take as the register nearest that mean. Every input is expected from a
driver no weaker than ``BUFx4_ASAP7_75t_L``.

.. list-table:: ``dcr_top`` in ``func``
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Ports
     - Clock
     - Input
     - Output
     - Load
   * - ``gw_valid``, ``gw_data``, ``gw_ready``
     - ``clk``
     - 530 ps
     - 530 ps
     - 5 fF
   * - ``dc_valid``, ``dc_data``, ``dc_ready``
     - ``clk``
     - 530 ps
     - 530 ps
     - 5 fF
   * - ``alert_ready``, ``alert_valid``, ``alert_data``
     - ``clk``
     - 640 ps
     - 640 ps
     - 20 fF
   * - ``tod``
     - ``clk``
     - 470 ps
     -
     -
   * - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - 353 ps
     - 353 ps
     - 10 fF
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``axi_clk``
     - 706 ps
     - 706 ps
     - 10 fF
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,180 ps
     - 1,180 ps
     - 10 fF

The scan budgets are 30% of each clock's period, and chain 19 runs on ``axi_clk``, so its ports are budgeted
against that clock. In ``func`` only ``scan_out`` and the hold of ``scan_in`` are timed (Clocks). In ``shift`` every
port has a budget of 3,000 ps (30% of 10 ns) against its own clock.

The slices' budgets are set by the top. An input budget is the time that the top's path from its launching register
to the slice pin may take, and an output budget the time that the top's path from the pin to its capturing register
may take, including that register's setup. The slice has the rest of the cycle less the setup uncertainty, and
the figures below include the setup of its own registers. The top's
clock taps deliver each slice's ``clk`` so that its registers are clocked with the top's own (Specification, Clock
trees), so both levels count their budgets from the same edge.

.. list-table:: ``dcr_slice`` in ``func``
   :header-rows: 1
   :widths: 50 16 16 18

   * - Pins
     - Input
     - Output
     - Left to the slice
   * - ``ev_*`` from the steering
     - 470 ps
     -
     - 671 ps
   * - ``rst_n``, ``time_now``, ``age_threshold``
     - 470 ps
     -
     - 671 ps
   * - ``al_ready``
     - 470 ps
     -
     - 671 ps
   * - ``ev_credit``, ``al_valid``, ``al_restore``, ``al_data``
     -
     - 700 ps
     - 441 ps
   * - ``clear_done``, ``retired``, ``retired_count``
     -
     - 700 ps
     - 441 ps
   * - ``scan_out``
     -
     - 353 ps
     - 788 ps

Inputs get 40% of the cycle, since each is launched by a spine register and buffered along the spine to the slice.
Outputs get about 60%, since ``ev_credit`` returns to the steering at the centre of the strip, up to two slices
away. Every slice output is loaded with 10 fF. As at the top, ``scan_en`` and the setup of ``scan_in`` are not
timed in ``func``, and in ``shift`` every slice pin has 3,000 ps.

Neighbours and pin orders
-------------------------

The order gateway abuts the north edge and drives ``gw_valid`` and ``gw_data`` near the centre of that edge (x from
358.8 to 368.0 um), with 530 ps of its own delay inside the 1,176 ps cycle. ``gw_ready`` leaves with the same
budget. The drop-copy session engine abuts the south edge with the same budget on ``dc_*``, whose pins lie between
x = 333.4 and 393.3 um beside ``clk``. The host DMA on the west side takes ``alert_*`` across a channel with a 640 ps
budget, and the AXI4-Lite master has 1,180 ps of the ``axi_clk`` cycle. ``tod`` comes from the east with 470 ps.

The pins of the two abutting edges are listed in ``doc/pins/north.tsv`` (gateway) and ``doc/pins/south.tsv``
(drop-copy session engine), one line a signal pin from west to east, with its layer, the centre of its shape (x and
y in um, from the block's lower left corner) and its width along the edge. North and south pins are on M5 and M7.
``make pin-orders PIN_DB=...`` writes both files from a final database, and ``make pin-orders-check PIN_DB=...``
fails if a database gives other pin orders than the committed files.

Layers and power
----------------

The slices use M1 to M6. The top's signals use M2 to M7, and its power grid uses every layer from M1 to M9. The
abstract obstructs M1 to M9 over the whole block, so chip wires must route around it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Use
   * - M1, M2
     - cell rails of both levels
   * - M5, M6
     - power straps, every 2.7 um in the top's rows; the slice's supply pins on M6
   * - M7
     - top signals, and power straps 0.544 um wide every 5.4 um north to south over the whole strip
   * - M8
     - power mesh, every 5.4 um
   * - M9
     - power mesh, every 10.8 um; the block's supply pins

M7 carries power straps, although the layer plan gives M7 to signals and power to M8 and M9 (Design review, row 21).
M6 and M8 run in the same direction, so the vias between them need landings on M7. Drawn as stacked vias between
parallel straps, those landings were as long as a slice and broke M7's limit of 0.64 um on horizontal width, and the
top's rows then reached the mesh through M5 alone. The straps take a fifth of M7's tracks, and four fifths stay
with the top's signals (Specification, Power).

The supply pins are ``VDD`` and ``VSS``, on M9 straps 1.6 um wide that run north to south over the block's height.
The straps of the two rails alternate, and each rail has a strap every 10.8 um. The static IR-drop limit is 2% per
rail, of which the slice has 0.5% and the top 1.5%.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
   * - ``dcr_slice``
     - 0.5%
     - 0.36%
     - 0.41%
   * - ``dcr_top``
     - 1.5%
     - 0.98%
     - 0.99%

The top's figure was taken with every M9 strap fed as an ideal supply, so the chip's bumps must reach every M9
strap of both rails for it to hold. At the workload the block draws 151.2 mW with its slices, and a slice alone 29.8 mW.

Hand-off views
--------------

``make views`` writes the views of each level from its final database into ``build/views/dcr_slice`` and
``build/views/dcr_top``. ``VIEWS_SLICE_DB``, ``VIEWS_TOP_DB`` and ``VIEWS_TOP_OUT`` point it at other databases,
such as the top after a change (``build/views/dcr_top_eco``).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the flow's final stream; the top's contains the slices
   * - ``LEVEL.lef``
     - abstract: outline, pins, and every used layer obstructed
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, each written in a session of its own, for setup analysis
   * - ``LEVEL_CORNER_early.lib``
     - the same models with each output's earliest clock to output, for hold analysis
   * - ``LEVEL_CORNER.insertion``
     - mean ``clk`` arrival at the level's registers in ps, from the same session as the model
   * - ``dcr_slice_CORNER.transitions``
     - transition at each of the slice's inputs in the top in ps, rise and fall, the mean over the four slices
   * - ``LEVEL.v``
     - gate netlist without physical-only cells
   * - ``LEVEL.spef``
     - parasitics extracted from the routing. The kit has one rule set, so one file serves every corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as the tools read them, with the reference registers of the port budgets chosen
       on the routed level at SS and FF

The timing models are written from the ``shift`` constraints, which hold no port by case analysis and cut no path
from a port, so ``scan_en`` and ``scan_in`` keep their arcs. The arcs do not depend on the periods. The constraints'
driving cell is left out, because the model would otherwise count the driver of the clock port into every arc.
Setup and hold arcs are single values. Clock-to-output arcs are tables over the total capacitance on the output net.
Each model has an early copy, ``LEVEL_CORNER_early.lib``, for hold analysis (``read_liberty -min``): its
clock-to-output tables hold each output's earliest derated figure, and its other arcs are those of the model.

The arcs carry the timing derates of the level's constraints (±5% on cells and nets, ±10% on the SRAMs), which the
model writer leaves out. Each arc is moved by what the derates add to the worst path of its port in the session that
writes the model, and that session stops if the path without derates differs from the written arc by more than
0.5 ps. A clock-to-output table is moved to the derated figure at the constraints' load on the port, because the
written table lacks the wire from the port's driver to the pin and counts that load a second time. Away from that
load the table follows the driver alone and misses the wire's share of the change. The clock tree paths (earliest
and latest register clock arrival) are moved in the same way. At FF the writer's latest ``clk`` register of the top
lies in a slice, whose arrival it gives without the slice's own clock tree path (167.8 ps where the register sees
336.2 ps), so the top's model takes the registers' own figure.

The slice's models are written first, and the top's session reads them with its own cell derates taken off the
slices, since they carry the slice's. The slice's inputs are timed at the transitions that the top gives them, the
mean over the four slices, which a session of the top on the slice views that the top was built on writes into
``dcr_slice_CORNER.transitions``. The clock pin keeps an ideal edge. With the top's edge there (118 ps at SS) the
slice's clock latency rose by 15 ps, while flat timing agreed with the ideal edge to about 3 ps.

``make views-check`` compares the top's models with flat timing of both levels, with the derates, at sample ports
of every interface, and fails where an arc differs from flat by more than 10 ps. The early copies' clock-to-output
arcs are compared with the earliest flat arrival in the same way. On the frozen databases of clean rebuild 2 it
passed at SS, TT and FF with 90 arcs each, before the early copies existed, and on rebuild 7's frozen databases with
112 arcs at each corner, 22 of them early. On rebuild 8's databases it passes at FF and fails at SS (7 of 112 arcs)
and TT (2 of 112), and on the changed levels at SS (8 of 112) and TT (2), all at scan ports whose paths run through
the slices: ``scan_in[0]`` by up to 17.2 ps at SS,
``scan_en`` by 10.2 ps, and ``scan_out[0]``'s late and early clock-to-output arcs by 11.1 and 12.5 ps at SS and 10.2
and 10.6 ps at TT, the model later than flat. At ports whose paths stay in the top, both sessions time the
same paths, so these arcs show that the arcs were moved correctly rather than test the model. The scan ports reach
into the slices and test the slice's models as well.

.. list-table:: Model less flat, ps (frozen databases of clean rebuild 2)
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Ports
     - Corner
     - Setup
     - Hold
     - Clock to output
   * - ``gw_*``, ``dc_*``, ``alert_*``, ``s_axi_*``, ``tod``
     - SS, TT, FF
     - 0.0
     - 0.0
     - 0.0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - SS
     - -1.1 to +6.9
     - -7.0 to 0.0
     - 0.0 to +6.9
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - TT
     - -5.6 to +2.0
     - -1.6 to +4.2
     - 0.0 to +7.1
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - FF
     - -5.7 to +0.2
     - 0.0 to +4.8
     - 0.0 to +6.6

The scan differences come from the slice's boundary. Its model holds one transition for each input, while each slice
sees its own: ``scan_in[0]`` enters slice 0 at 34 ps, against a mean of 60 ps over the slices at SS, which gives the 7
ps there. A slice's clock-to-output table is right at the slice constraints' load of 10 fF, and slice 3 drives 16.4 fF
at its ``scan_out[2]`` (``scan_out[14]``). The setup models' clock-to-output arcs hold the late figure; the early
copies hold the earliest.

Known misses
------------

- The aging sweep takes longer than 2,048 cycles, on the RTL testbench, where a slice's sweep raises more scanner
  alerts than its bus's key restore passes in that time, where a slice's sweep needs more visits than the slots that
  events leave at full load carry (about one every four cycles), and where both streams send into one slice. With 90
  buckets of four old orders in one slice the bound is missed at full load on both builds, since its 526 visits need
  about 2,100 cycles; on the frozen restore, runs whose new orders' keys are drawn again until their bucket has room
  take 2,077 to 2,101 cycles, and 2,045 to 2,069 without traffic. With two old orders in every bucket of every slice
  the sweep takes 3,997 to 4,034 cycles and the block accepts 702 to 728 events per 1,000 cycles on the frozen
  restore, 3,000 to 3,033 cycles and 836 to 856 events on the change's. When 1,024 orders of one slice age at once it
  takes 4,054 cycles (the change's restore 3,040), and with both streams sending into one slice up to 2,214 on both.
  The Interface, section Aging and retirement, gives every case with its run.
- With one old order in every bucket of all four slices, as after a cancel on disconnect of a large session, the
  frozen design accepts 938 to 947 events per 1,000 cycles (``+test=workload +age_stagger=0``, seeds 1 to 4). The
  change carries the fix (1,000 events), in its RTL and in the changed top's layout.
- The delivered levels are rebuild 8's. ``make`` rebuilds them from a clean checkout, but the top's global routing
  gave slightly different results in clean rebuilds 2 and 3 from the same placed database, so a rebuild is not byte
  for byte repeatable.
- The top's mutant 22 survives: it shifts an alert by a cycle or swaps a drop-copy and a slice alert, which the
  interface allows.
- Flat, the top's port registers spread over 96.2 ps at SS on rebuild 8 (96.3 ps on the changed levels), more than
  5% of the period, where sign-off passes on the top's own registers (35.3 ps).
- The drop along a slice's M6 pins between two M7 crossings is in neither level's share (Design review, row 22).
- The uncontended alert latency is exactly 15 cycles, the limit.
- The timing models carry the derates by a shift of each arc to its port's worst path. At ports whose paths stay in
  the top, model and flat timing then agree by construction, so ``make views-check`` tests the models there only
  through the scan ports, which reach into the slices. Output tables are exact at the constraints' load only.
  On rebuild 8's databases the scan ports' arcs differ from flat by up to 17.2 ps at SS (views-check fails at SS
  and TT, on the frozen and on the changed levels), the early clock-to-output arc of ``scan_out[0]`` among them.
