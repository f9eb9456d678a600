Specification
=============

Hintonia-DCR is the drop-copy order-lifecycle reconciler of a market-access surveillance chip. It follows every
order through two independent reports of its life, the order gateway's own event stream and the exchange's drop
copy, and raises an alert for compliance whenever the two disagree or either breaks the order lifecycle. The chip
carries four such blocks, one for each exchange connection group; this document covers one.

The block is built in ASAP7 at 850 MHz as one hardened slice, ``dcr_slice``, placed four times under the top level
``dcr_top``. Ports, registers, layouts and the behaviour seen at them are specified in the Interface document.

Function
--------

Each event names an order by its 48-bit key. A keyed permutation of the key selects one of four slices, one of 256
buckets in that slice and a 38-bit tag. Each bucket holds up to four orders, one in each of four way SRAMs, so the
table tracks 4,096 live orders. A table entry keeps each side's lifecycle state, the order quantity, each side's
cumulative fill, the time at which the sides began to disagree, and flags.

Each slice runs one read-modify-write operation at most every second cycle on its table. An operation is either an
event or a visit of the aging scanner. An event's operation reads the four ways of its bucket, compares their tags,
moves its side's state machine, checks the other side and writes the bucket back. The scanner walks the buckets in
turn, raises ``AGED`` for an order whose sides have disagreed for longer than the programmed threshold, and retires
orders that are closed and old.

Before the table, each stream passes its own ingress, which checks the session sequence number of every event
against the last one seen in that session. The two streams are then merged into one event bus along the spine,
which reaches all four slices. Alerts return west on two half-strip buses to a 128-entry alert queue in front of
the alert port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 14

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - input port, core clock
     - 1.176 ns
     - 35 ps
     - 8 ps
   * - ``axi_clk``
     - input port, ``clk`` divided by two in the chip's clock controller
     - 2.352 ns
     - 70 ps
     - 8 ps

Both clocks rise together at time zero, so every path between them is an ordinary synchronous path, timed with the
tighter of the two edges. There are no asynchronous clocks and no synchronizers between ``clk`` and ``axi_clk``.
The two reset inputs are asynchronous to the block and are synchronized by two-flop synchronizers, ``rst_n`` at the
west end in ``clk`` and ``axi_rst_n`` in ``axi_clk``. Every other register has a synchronous reset, because the kit's
scan flops have no asynchronous one. The core reset is then pipelined along the spine in three stages so that every
slice and both ingress units leave reset in the same cycle. The last stage has one register for each slice, which also
resets the alert station beside it, and one at the centre for the ingress units, the steering and the ingress alert
station, so that each register can be placed next to its loads.

Configuration registers and counters are in the ``clk`` domain and are reset by ``rst_n`` alone, so ``axi_rst_n`` can
never change what the datapath uses. The AXI4-Lite slave runs in ``axi_clk``. A register write reaches the ``clk``
domain through a toggle flag: the slave inverts the flag once per write, and the ``clk`` domain acts on the cycle in
which it sees the flag change. The flag and its ``clk``-side copy are reset by the core reset, so ``axi_rst_n`` alone
cannot fake a write. Reads take the ``clk``-domain values directly, which is a timed path of one ``clk`` period.

The four slices' retire outputs cross the strip to the retire counter in two register stages of the top, one beside
the slices and one at the west end, because the strip alone takes most of a cycle and the counter's adder does not
fit behind it. The stages are reset by the core reset, so ``RETIRED`` counts a retire three cycles later than the
other counters count their sources, and a retire in flight when ``CONTROL.CLEAR_COUNTERS`` acts is counted after
the clear (Interface, Registers).

The hash seed and time scale take effect only at the start that follows ``rst_n``: software programs them after the
reset and then writes ``CONTROL.START``, which copies them into active registers. The event readies stay low until the
start has been written and every slice has cleared its table.

The design has no clock gates. The only stateful macros are the SRAMs, whose chip enables are driven from registers.

Modes
-----

The sign-off modes are ``func`` and ``shift``. In ``func`` both clocks run at their functional periods and
``scan_en`` is held at 0 by case analysis, since functional operation never raises it. No scan flop then takes its
scan input. The kit's scan flop has setup and hold checks on SI under the condition SE, which the case analysis
turns off, and a default pair without a condition, which stays. ``func`` therefore still times every link of a chain
from one flop's output to the next one's SI at the functional period. The setup of ``scan_in`` into the first flops
is cut in ``func`` by a false path, since no flop takes SI there, and is timed in ``shift``; its hold stays. The
testbench drives ``scan_in`` with a pseudo-random sequence while ``scan_en`` is low, so signoff's gate simulation of
each level's final netlist shows that no flop takes it. In ``shift`` the scan clock reaches both clock ports at 10
ns and ``scan_en`` is free, so shift, capture and the enable's own transitions are all timed at the scan clock, and
every scan flop is clocked in both modes.

The flow times one mode. It uses the functional constraints with ``scan_en`` free and its setup not timed, so that
the enable's hold is repaired as ``shift`` needs it while its tree is not built for the functional period. The
slice's timing views are written with ``scan_en`` free and untouched by any exception, so that the top's ``shift``
mode finds the enable's setup and hold at the slice pins.

Units and pipeline
------------------

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Unit
     - Module
     - Function
   * - ingress (x2)
     - ``dcr_ingress``
     - accepts one stream, at most one event every two cycles. Checks the session sequence number against a 64x28
       SRAM (``fakeram7_64x28`` through ``dcr_seq_ram``) and 64 session-valid flops, raises gap and duplicate alerts
   * - hash
     - ``dcr_hash``
     - keyed 48-bit Feistel permutation of the key, four rounds in each of two pipeline stages
   * - steering
     - ``dcr_steer``
     - merges the two ingress outputs into one event bus of at most one event a cycle, keeps sixteen credits per slice
       and drives the bus east and west along the spine
   * - alert station
     - ``dcr_alert_station``
     - a registered stage of a half-strip alert bus that lets one local source join it by round-robin arbitration,
       whose pointer moves on every accepted transfer.
       The ingress station keeps a copy of its output valid flag that only steers the merge's data select
   * - key restore
     - ``dcr_key_restore``
     - inverse permutation for scanner alerts, two register stages on each half-strip bus at the west end
   * - alert merge
     - ``dcr_alert_merge``
     - merges the two buses into a 128-entry queue of two ``fakeregfile_128x64`` (through ``dcr_alert_ram``), with a
       bypass when the queue is empty, and drives the alert port
   * - registers
     - ``dcr_regs``
     - AXI4-Lite slave in ``axi_clk``, configuration and counters in ``clk``
   * - time
     - ``dcr_time``
     - captures ``tod`` at the east end and distributes the 16-bit coarse time
   * - reset synchronizers
     - ``dcr_reset_sync``
     - two-flop synchronizers of ``rst_n`` and ``axi_rst_n``

Slice
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Unit
     - Module
     - Function
   * - input queue
     - ``dcr_in_queue``
     - sixteen-entry queue of steered events, returns one credit per event taken
   * - bucket read
     - ``dcr_bucket_read``
     - reads the bucket from the way SRAMs (``fakeram_256x128`` through ``dcr_way_ram``), compares the tags and
       selects the forwarded bucket when the previous operation wrote the same bucket. The hit flags are held in
       three copies, one for the checker's control and one for each half of the entry select
   * - transition checker
     - ``dcr_checker``
     - one state machine per side, the cross-side checks, the time stamp and the scanner's aging and retirement
       decisions
   * - write-back
     - ``dcr_writeback``
     - writes the changed bucket back and holds it for the bypass
   * - aging scanner
     - ``dcr_scanner``
     - clears the table after reset, then has a bucket visit due every seven cycles, issued into free operation
       slots, with priority over events once it owes four visits,, and revisits a bucket that still owes an alert
   * - alert queue
     - ``dcr_alert_queue``
     - eight-entry queue of the slice's alerts. An operation issues only with room reserved for its alert

The way SRAMs are single-port. An operation reads all ways of its bucket at edge t and writes the bucket back at
edge t+3, so reads and writes fall on alternate edges and a slice runs one operation every two cycles at most. The
operation issued two cycles later reads before that write lands; when its bucket is the same, it takes the
forwarded bucket from the write-back register instead of the SRAM data. An operation four cycles later reads after
the write, so one bypass source is enough. Because scanner visits travel the same pipeline, the bypass orders them
against events as well. The SRAM read with its tag compares and the bypass compare and select are single-cycle paths
by architecture.

Latency
~~~~~~~

An alert must leave at most 15 cycles after the cycle in which its event was accepted, with no other work queued.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - handshake, event captured at the ingress
   * - 1
     - sequence SRAM read, first half of the hash
   * - 2
     - sequence compare and write-back, second half of the hash
   * - 3
     - merge and credit check, event launched on the spine
   * - 4
     - spine flight, slice input register
   * - 5
     - operation issue
   * - 6
     - SRAM read, tag compare, bypass select
   * - 7
     - transition checker
   * - 8
     - write-back, alert into the slice alert queue
   * - 9
     - station of the half-strip alert bus
   * - 10
     - spine flight west
   * - 11
     - alert merge
   * - 12
     - queue bypass, alert output register
   * - 13
     - ``alert_valid`` high at the port

This leaves two cycles for slot alignment or a station that the layout may still need.

Throughput
~~~~~~~~~~

At full load the block takes one event a cycle, each stream one every two cycles, and each slice a quarter of them on
average. A slice has one operation slot every two cycles, so events use half its slots. The scanner needs one visit
every eight cycles to cover its 256 buckets every 2,048 cycles. It has one due every seven, 29% of the slots, so
that the slots that events take ahead of it never stretch a sweep past 2,048 cycles, and it takes any further slot
that no event wants while its alert queue has room to spare. With random keys the
number of events waiting in a slice moves like a queue whose arrivals per two-cycle slot are 0, 1 or 2 with
probabilities 9/16, 6/16 and 1/16 against one departure, so long queues are rare, but the credit loop (launch, slice
input register, queue, credit register and back) holds about four credits in flight. With eight credits per slice the
testbench's workload run (``+test=workload``, seeds 1 to 5) lost 9 to 13 cycles in 16,384 on two of five seeds (999 events per 1,000 cycles); with sixteen it lost none
on eight seeds. Each slice therefore has sixteen credits and a sixteen-entry input queue.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 16 24

   * - Macro
     - Use
     - Count
     - Size (um)
     - Pins
   * - ``fakeram_256x128``
     - way SRAM, slice
     - 16
     - 16.72 x 84.0
     - left edge, M4
   * - ``fakeram7_64x28``
     - last sequence number per session
     - 2
     - 14.63 x 6.0
     - left edge, M4
   * - ``fakeregfile_128x64``
     - alert queue, two side by side for 128 bits
     - 2
     - 8.36 x 33.6
     - left edge, M4

Each macro is instantiated through a wrapper and simulated by a behavioural model of the project's own, because the
kit's model of the register file has other ports and the 64x28 SRAM has none. The macro Liberty views are typical
only, so their timing carries a 10% derate.

Cell counts
-----------

A level's size is counted in standard cells, as flip-flops plus logic cells, without buffers, ties and macros.
Synthesis with the flow's settings gives 26,345 cells for the slice and 24,293 for the top (slice route 9 and top
route 6), against the 22,000 and 12,000 of the plan. The units below explain the difference.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - Flip-flops
     - Logic
     - Cells
     - Planned
     - SRAMs
     - Standard cell area (um2)
   * - ``dcr_slice``
     - 4,818
     - 21,527
     - 26,345
     - 22,000
     - 4
     - 3,647
   * - ``dcr_top``
     - 4,872
     - 19,421
     - 24,293
     - 12,000
     - 4
     - 3,481

The counts by unit come from the same synthesis with every module kept as its own hierarchy
(``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``) and are counted by ``scripts/cells_by_unit.py``. Logic is
then not optimized across unit boundaries, so the totals are higher than the flat ones, 26,881 cells for the slice
and 26,164 for the top. Areas are those of the slow corner's Liberty views.

Slice
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 12 12 10 14

   * - Unit
     - Module
     - Flip-flops
     - Logic
     - Cells
     - SRAMs
     - Area (um2)
   * - input queue
     - ``dcr_in_queue``
     - 2,018
     - 7,716
     - 9,734
     - 0
     - 1,352
   * - alert queue
     - ``dcr_alert_queue``
     - 1,049
     - 3,716
     - 4,765
     - 0
     - 684
   * - transition checker
     - ``dcr_checker``
     - 0
     - 3,845
     - 3,845
     - 0
     - 505
   * - bucket read
     - ``dcr_bucket_read``
     - 524
     - 2,791
     - 3,315
     - 0
     - 420
   * - write-back
     - ``dcr_writeback``
     - 660
     - 2,505
     - 3,165
     - 0
     - 416
   * - input register and operation stages
     - ``dcr_slice``
     - 540
     - 1,374
     - 1,914
     - 0
     - 281
   * - aging scanner
     - ``dcr_scanner``
     - 27
     - 116
     - 143
     - 0
     - 20
   * - way SRAMs
     - ``dcr_way_ram`` (x4)
     - 0
     - 0
     - 0
     - 4
     - 5,504
   * - total
     -
     - 4,818
     - 22,063
     - 26,881
     - 4
     - 3,677

The input queue holds 36% of the slice. It keeps sixteen events of 125 bits in flip-flops, one for each credit, and
the kit's flip-flops have no enable, so every stored bit needs a load select of its own besides its share of the
16-to-1 head select. That comes to 3.8 logic cells per stored bit. The alert queue holds eight alerts of 129 bits
(seven entries and its output register) at 3.5 logic cells per bit. The bucket read and the write-back each hold a
whole bucket of 512 bits, the first to compare the four tags and select the forwarded bucket, the second to write
the bucket back and forward it. The checker has no flip-flops, and its cells are the state machines of both sides, the
cross-side checks, the time stamp, the aging and retirement decisions and the alert assembly. The slice's own registers carry the 117 bits of
each operation through three stages behind the 125-bit input register.

About 960 of the slice's flip-flops carry the 48-bit key (in the input register, every queue entry and the three
stages), which the key restore at the west end could rebuild from bucket and tag. The key is carried because a
restore holds its alert bus for at least two cycles, whereas an event alert passes the key restore without waiting, and the
alert latency is at its bound of 15 cycles.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 12 12 10 14

   * - Unit
     - Module
     - Flip-flops
     - Logic
     - Cells
     - SRAMs
     - Area (um2)
   * - gateway ingress
     - ``dcr_ingress``
     - 1,097
     - 4,694
     - 5,791
     - 1
     - 819
   * - drop-copy ingress
     - ``dcr_ingress``
     - 1,097
     - 4,520
     - 5,617
     - 1
     - 815
   * - registers
     - ``dcr_regs``
     - 490
     - 1,735
     - 2,225
     - 0
     - 327
   * - key restore, east
     - ``dcr_key_restore``
     - 179
     - 1,685
     - 1,864
     - 0
     - 250
   * - key restore, west
     - ``dcr_key_restore``
     - 179
     - 1,345
     - 1,524
     - 0
     - 219
   * - alert station, slice 3
     - ``dcr_alert_station``
     - 263
     - 1,201
     - 1,464
     - 0
     - 211
   * - alert station, ingress
     - ``dcr_alert_station``
     - 266
     - 1,153
     - 1,419
     - 0
     - 215
   * - alert merge
     - ``dcr_alert_merge``
     - 156
     - 1,042
     - 1,198
     - 2
     - 152
   * - alert stations, slices 0 to 2
     - ``dcr_alert_station``
     - 263 each
     - 833 to 835
     - 1,096 to 1,098
     - 0
     - 185 to 186
   * - steering
     - ``dcr_steer``
     - 167
     - 650
     - 817
     - 0
     - 107
   * - time
     - ``dcr_time``
     - 96
     - 633
     - 729
     - 0
     - 96
   * - seed, scale and reset stages
     - ``dcr_pipe`` (x3)
     - 56
     - 56
     - 112
     - 0
     - 20
   * - reset synchronizers
     - ``dcr_reset_sync`` (x2)
     - 4
     - 4
     - 8
     - 0
     - 2
   * - retire stages and reset registers
     - ``dcr_top``
     - 37
     - 69
     - 106
     - 0
     - 18
   * - total
     -
     - 4,876
     - 21,288
     - 26,164
     - 4
     - 3,808

The four slices are placed in the top as blocks (39,458 um2 in their slow Liberty view) and are not counted here.

The two ingress units hold 44% of the top, and together they come close to the whole of the top's plan. Each holds
1,097 flip-flops: the capture and check stages of 106 and 107 bits, the 64 session-valid bits, the hash's pipeline
register and three-entry buffers of 126-bit events and 125-bit alerts. Its hash (four Feistel rounds in each of two
stages) takes about 830 cells, and most of the rest are the load and read selects of the two buffers, the
session-valid decode and the 28-bit sequence compare. The key restores invert the same hash for scanner alerts,
behind a 128-bit hold register. Each alert station holds an output register and a skid register of 129 bits. The
registers hold seven 32-bit counters and the hash seed twice, as written and as active.

The stations at the heads of the buses (slices 1 and 3) have their upstream inputs tied off, and flat synthesis
removes that logic. Kept apart they are counted whole, and station 3 maps to 368 more cells than the other slice
stations.

Every cell of both flat netlists lies in the input cone of an output port, so no logic is left without a use. The
only registers that synthesis is kept from merging are the copies placed beside their loads: the ingress station's
copy of its output valid flag, the bucket read's three copies of the hit flags and the five registers of the last
reset stage.

Floorplan
---------

The block is an east-west strip with an aspect ratio of at least 5:1, whose height is set by the order gateway to the
north and the drop-copy session engine to the south. Slices use M1 to M6, top signals use up to M7 and power uses M8
and M9. M7 is vertical, so no top signal can run east-west over a slice, and all east-west traffic runs in one band
along the south edge, the spine, on M2, M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Region
     - Contents
     - Size
   * - west end
     - alert merge, alert queue SRAMs, registers, reset synchronizers, counters
     - 35 um wide
   * - slices 0 to 3
     - four ``dcr_slice`` instances in one row, all in R0
     - 156.1 x 85.3 um each
   * - channels
     - routing only, under a placement blockage
     - 10.2 um (at most 12)
   * - spine
     - ingress, hash and steering at its centre, the alert stations, time and configuration buses
     - 22 um high, full length
   * - east end
     - time-of-day capture
     - 8 um wide

The strip is then 699.5 um by 109.1 um (6.4:1), with the slices at a pitch of 166.32 um. The gateway pins sit at the
centre of the north edge and reach the gateway ingress through the channel between slices 1 and 2. The drop-copy pins and ``clk`` sit at the centre of the
south edge, next to the drop-copy ingress. Alerts, AXI4-Lite, ``axi_clk``, the resets and scan are on the west edge
and ``tod`` on the east edge.

The slice's outline is set by 54% utilization (standard cells and taps over the core less the SRAMs) with its scan
flops in, at RTL freeze: a core of 155.034 x 84.24 um (312 rows) in a die of 156.114 x 85.32 um, which the placed
slice fills to 54.2%. Both outlines are limits of the specification: a slice die of at most 13,320 um2, a top die
of at most 76,304 um2, and a strip whose width is at least five times its height.

Inside the slice the four way SRAMs stand in two mirrored pairs, each facing a shared channel about 14 um wide (way
0 in MY and way 1 in R0, way 2 in MY and way 3 in R0). They span the full core height of 312 rows (84.24 um). The
input queue, checker, scanner and alert queue sit in the central region between the pairs, and all slice pins are
on the south edge above it, facing the spine. Spare cells for later changes sit in the two pair channels.

Power
-----

Cells come in three threshold flavours: LVT for the clock trees and flops, RVT where timing allows and SLVT where it
must, for at most 35% of the cells of each level.

The slice grid uses M1 and M2 rails and M5 and M6 straps that cross the SRAMs' M4 supply stripes; its supply pins are
on M6. The top's own rows get M5 and M6 straps every 2.7 um, closer than in the slice, because the spine's dense
logic draws its current along the M1 and M2 rails to the nearest M5 strap. M7 straps 0.544 um wide run
north-south every 5.4 um over the whole strip and cross both the top's M6 straps and the slices' M6 pins. They take
a fifth of M7's tracks and serve as the via landings between the M6 layer and the M8 mesh, since M6 and M8 run in
the same direction. Drawn as stacked vias between parallel straps, those landings were as long as a slice on M7,
against the kit's 0.64 um limit on M7's horizontal width, and the top's rows then reached the mesh through M5 alone. The mesh
above is on M8 (every 5.4 um) and M9 (every 10.8 um), whose straps are the block's supply pins. Sign-off draws each
slice's current at its M6 pins, and at half these pitches the drop there was 1.87% (top route 4), half of it along
M8 to the nearest M9 strap. The via arrays from
M6 to M7 are drawn at a cut pitch of 0.078 um and those from M8 to M9 at 0.114 um, because the generator's default
leaves their cuts closer than the kit's spacing rules (it drew V6 cuts 34 nm apart against 45). Arrays from M7 to
M8 keep the kit's rule of 0.078 um, which leaves the cuts 46 nm apart. Every cut is a 32 nm square: M7 is wider
than 0.288 um so that the kit's bar-cut rule for straps of exactly that width is not chosen. The static IR-drop limit of 2% per rail is split into
0.5% for the slice and 1.5% for the top. For the analysis each macro draws 2.0 mW (256x128), 1.0 mW (128x64) or 0.5 mW
(64x28).

Clock trees
-----------

Both levels build their trees from BUFx12 in LVT, estimated with the resistance of M5, on which clock wires run.
The SRAMs' clock pins are taken off the clock before the tree is built, and each is then driven by a leaf buffer of
its own beside its pins, fed from the net that feeds the nearest register leaf. An SRAM is thus clocked with the
registers around it, where the tree builder alone would put it on a macro tree of its own, well ahead of them.
At the top, after the tree is built, a net that feeds leaf buffers from more than 20 um away gets a relay buffer at
the centre of those leaves, and a register more than 40 um from its leaf buffer moves to the nearest leaf of its
clock. Buffers left without a load are removed. Along the spine the builder can hang a flop on a leaf 130 um away,
whose long wire and its repair buffers clock it well after its neighbours.

In the slice the way SRAMs span the full core height, so its registers fall into three regions: the two pair
channels and the centre between the pairs. Each region gets a tree of its own below a branch buffer at the centre of
its registers, so no leaf cluster reaches across an SRAM. The three branch buffers hang on one trunk buffer halfway
between the channels, fed from the ``clk`` pin. The centre holds about six times the channels' registers and its
tree is one level deeper, so each channel's branch is delayed by BUFx12 buffers ahead of its branch buffer until its
mean register arrival at the slow corner is within half a buffer's delay of the centre's. Each SRAM's clock buffer
stands beside its pins in its own channel and is fed from a leaf net of that channel.

The slice's insertion delay is the mean clock arrival at its registers behind the ``clk`` pin, measured at each
corner on the routed slice with its extracted parasitics and written beside the timing views, which are written from
the same session. A view written without the slice's parasitics understates every path inside it, so the view step
fails when more than a tenth of the nets lack them.

At the top, the tree from ``clk`` at the centre of the south edge reaches the top's own registers along the whole
strip, so the port registers at the centre and at both ends share one balanced tree. The slices are not sinks of
that tree. Each slice's ``clk`` pin has a tap of its own, a line of BUFx12 every 60 um along the spine from the
``clk`` pin, padded with BUFx4 steps until the pin sees the top's mean register arrival less the slice's insertion
delay. The lines are padded towards the latest line as first measured, never towards one that a step overshot, so
that they cannot chase each other upwards. Where even the shortest line is later than that, the top's own tree is
held back by BUFx4 steps at its root instead. Every slice's registers are then clocked with the top's own, which
flat timing across the levels shows.
``axi_clk`` clocks only top registers at the west end.

Repair after routing
--------------------

Global routing's estimates read some long nets faster than their routed wires: the slice's bypass select by 35 ps,
the top's reset spine and alert select by up to 90 ps, and routed slew up to 1.7 times the estimate on the spine.
Both levels therefore repair timing once more on the routed database, ahead of the filler cells, with parasitics
extracted from the routed wires at both corners. The repair fixes slew and capacitance with 5% of margin, setup with
10 ps and hold with 5 ps, legalizes only the new and resized cells, and routes again every net on them, on cells
within half a micron of them, or with changed pins, while every other net keeps its wire and guides. The step fails
when routing leaves a violation, an antenna or a net not touching one of its pins, or when hold ends worse than
before. Rerouting can cost a repaired path up to 20 ps, so when the slice's final report still shows negative
setup, the step runs once more from the filled database with 30 ps of setup margin.

Spare cells
-----------

Each pair channel of the slice holds four groups of twelve spare cells (two NAND2, two NOR2, two INV, AOI22,
OAI22, AO22, XOR2, BUFx4 and a flop), spread over the channel's height. Every group has its own tie-low cell, which
drives all of its inputs, and the gates and ties are marked dont_touch. The flops are left free and clocked, so that
the tree builder keeps them on the tree and a change can use them without a new branch.

Test structure
--------------

Each slice has four scan chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top brings the sixteen slice chains and four
of its own to ``scan_in[19:0]`` and ``scan_out[19:0]``: three on ``clk`` and one on ``axi_clk``, so no chain changes
clock. No chain ends on a synchronizer's first stage. The scan ports stand in the RTL, with the outputs low until the
chains are stitched on the placed database. Because the design has no clock gates, every scan flop has its clock in
``shift`` as in ``func``, and the scan insertion must fail if any scan flop's clock pin is unclocked in either mode.

``scan_en`` reaches every scan flop of both levels without a register. It is timed only in ``shift``, at 10 ns, so
its tree is sized for slew and load at every SE pin rather than for the functional period.

The enable is distributed by a tree of its own, built after global placement. Scan flops are grouped into bins of
16 um with at most 48 flops each, and each group gets a BUFx6f at its centre. The leaf buffers are grouped into
regions of 64 um with at most 16 loads, each with a BUFx12. In the slice a BUFx16f at the centre of the region
buffers drives them all. At the top a trunk of BUFx6f repeaters, one every 80 um, runs east along the middle of the
spine from the west pin, and each region buffer and each slice's ``scan_en`` pin hangs on the repeater of its own
stretch. The slices' pins get neither a region buffer nor the input buffer that every other slice input has, and
the scan data lines likewise end at the slices' pins without an input buffer. The scan data nets between the west
pins and the far ends of the chains get a BUFx12 repeater every 80 um along the spine.

Inputs are held to a larger hold margin than the register paths: after the repair that follows the clock tree,
every endpoint behind ``scan_en`` or a ``scan_in`` port in the slice, and behind any data input at the top, whose hold
slack is below 40 ps in the slice or 35 ps at the top, and whose setup slack is twice that, gets a BUFx2 of its own
ahead of its pin. Sign-off read these endpoints up to 28 ps (scan) and 17 ps (an event input) worse than the flow's
repair left them, while paths inside a level agreed within a few picoseconds.

The four flops of the reset synchronizers (``core_reset`` and ``axi_reset``) have an asynchronous reset, which no scan
flop of the kit has, so they stay outside the chains. Every other flop is replaced by its scan twin, and the scan
insertion must fail on any flop without a twin that is not one of these four.

Verification
------------

The top-level testbench is self-checking and is written from the Interface document. Its workload run offers one
event a cycle with random keys over at least 1,000 live orders for at least 16,000 cycles and reports the accepted
events per 1,000 cycles; a directed run measures the uncontended alert latency. The order lifecycle and the slice's
read-modify-write pipeline with its bypass and scanner are model-checked in Murphi, and a transaction-level reference
model in Python holds the same rules.

The RTL is frozen at commit 2b1615e. Its last changes removed the write-back's reset of ``push``, which cannot act
because ``result_valid`` is low from the second cycle of any reset, and made the alert station load its output
register from the picked source alone. Both are proved (``make proofs``): the first by induction on the write-back
with its alert queue for resets of eight cycles or more, the second by an equivalence with the registers matched.
The same proofs keep the input register's valid reset and the station's loop for a source that has just sent,
since each has a counterexample at the ports: an ``ev_valid`` in the last reset cycle, and a single source
streaming with ``out_ready`` held high, which without the loop is served every other cycle.

Model checking
~~~~~~~~~~~~~~

Two Murphi models (``make model``) were checked with Rumur before the units they cover were frozen. The lifecycle
model holds one order with both sides, the sequence check and aging reduced to an ``old`` bit; the pipeline model
follows one slice edge by edge with two buckets of two ways, three keys, the single bypass, scanner visits and a
two-entry alert queue with reservation. Their sizes, run times and what they leave out are listed in the
Models document, section Results.

The lifecycle model found that the fill check lost its carry: an overfill that wrapped the stored 20-bit fill back
below the order quantity raised no ``FILL_ERROR``. The check now keeps the carry, as the Interface states. The other
points that the models had to settle are now rules of the Interface:

- An event changes an entry, and so updates ``stamp`` and ``aged``, whenever it moves its side, also when it
  raises an alert or adds a zero quantity. A lagging side can therefore keep an entry from aging with zero-quantity
  fills.
- A ``NEW`` with ``qty`` 0 is accepted. A ``FILL`` of 0 completes it, and any ``PARTIAL_FILL`` raises
  ``FILL_ERROR``.
- Every operation reserves room for its alert at issue, and a visit decides which ways are old when its checker
  runs. A revisit depends on the result of the visit before it, so it is owed from the cycle that visit reports
  back, and the next bucket's visit may issue in between.

Each counterexample is a directed test of the testbench: the fill carry and the hidden fill mismatch in the
``lifecycle`` run, the sequence window edge in ``sequence``, back-to-back events on one bucket and on a neighbouring
bucket in ``bucket``, and the alert stall in ``backpressure``.
