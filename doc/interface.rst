Interface
=========

This document specifies what is seen at the ports and registers of ``dcr_top`` and at the ports of the hardened
``dcr_slice``. A testbench can be written from it alone. Sizes are given for the built configuration of four
slices, 256 buckets a slice and ``WAYS`` = 4.

Clocks and conventions
----------------------

Every port is sampled or launched on the rising edge of its clock. ``clk`` runs at 850 MHz (1.176 ns).
``axi_clk`` is ``clk`` divided by two (2.352 ns), and both rise together at time zero. The AXI4-Lite ports belong
to ``axi_clk``; every other port belongs to ``clk``. A transfer on a valid/ready interface takes place at a rising
edge at which both valid and ready are high. A source holds valid and its data stable until the transfer.

A cycle count given below counts rising edges of ``clk``.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by two, in phase
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to the block
   * - ``axi_rst_n``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous to the block
   * - ``gw_valid``
     - in
     - 1
     - gateway event valid
   * - ``gw_ready``
     - out
     - 1
     - gateway event ready
   * - ``gw_data``
     - in
     - 128
     - gateway event (`Event layout`_)
   * - ``dc_valid``
     - in
     - 1
     - drop-copy event valid
   * - ``dc_ready``
     - out
     - 1
     - drop-copy event ready
   * - ``dc_data``
     - in
     - 128
     - drop-copy event (`Event layout`_)
   * - ``alert_valid``
     - out
     - 1
     - alert valid
   * - ``alert_ready``
     - in
     - 1
     - alert ready
   * - ``alert_data``
     - out
     - 128
     - alert (`Alert layout`_)
   * - ``tod``
     - in
     - 64
     - time of day, a free-running count, sampled every cycle
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - write byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - read response
   * - ``scan_en``
     - in
     - 1
     - scan enable, held low in functional operation
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs, low in the RTL until chains are stitched

The AXI4-Lite interface has no PROT signals.

Event layout
------------

``gw_data`` and ``dc_data`` carry the same layout.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Description
   * - 47:0
     - ``key``
     - order key, unique per order within the block
   * - 51:48
     - ``type``
     - event type (`Event types`_)
   * - 57:52
     - ``session``
     - session number, 0 to 63
   * - 85:58
     - ``seq``
     - session sequence number, modulo 2\ :sup:`28`
   * - 105:86
     - ``qty``
     - quantity, meaning given by the event type
   * - 127:106
     - reserved
     - ignored

Event types
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Name
     - Meaning of ``qty``
   * - 0
     - reserved
     - none. Raises ``EVENT_UNKNOWN``
   * - 1
     - ``NEW``
     - order quantity
   * - 2
     - ``ACK``
     - ignored
   * - 3
     - ``PARTIAL_FILL``
     - quantity of this execution
   * - 4
     - ``FILL``
     - quantity of this execution, which completes the order
   * - 5
     - ``CANCEL``
     - ignored
   * - 6
     - ``REJECT``
     - ignored
   * - 7
     - reserved
     - none. Raises ``EVENT_UNKNOWN``
   * - 8
     - reserved for ``CANCEL_ON_DISCONNECT``
     - none. Raises ``EVENT_UNKNOWN`` in this version. Kept free for a drop-copy cancel-on-disconnect event
   * - 9 to 15
     - reserved
     - none. Raises ``EVENT_UNKNOWN``

Both streams use the same codes. The gateway stream reports the order as the gateway sent it and saw it
answered, and the drop copy reports it as the exchange handled it.

Alert layout
------------

Every alert has the common fields below. Bits 127:75 hold the detail, whose layout depends on the alert code.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Description
   * - 47:0
     - ``key``
     - order key of the event, or of the table entry for a scanner alert
   * - 51:48
     - ``code``
     - alert code (`Alert codes`_)
   * - 52
     - ``side``
     - 0 gateway, 1 drop copy: the stream of the event. For ``AGED``, the leading side
   * - 58:53
     - ``session``
     - session of the event. 0 for ``AGED``
   * - 74:59
     - ``time``
     - coarse time (`Time`_) when the alert was raised

Detail of order alerts (every code but ``SEQ_GAP`` and ``SEQ_DUPLICATE``):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Description
   * - 78:75
     - ``gw_state``
     - gateway side's state after the event (`States`_), 0 where there is no entry
   * - 82:79
     - ``dc_state``
     - drop-copy side's state after the event, 0 where there is no entry
   * - 102:83
     - ``qty_a``
     - first quantity compared (`Alert codes`_)
   * - 122:103
     - ``qty_b``
     - second quantity compared
   * - 127:123
     - ``flags``
     - the entry's flags after the event (`Table entry`_), 0 where there is no entry. For ``AGED``, the entry's
       flags with ``aged`` set, also when the visit retires it

Detail of sequence alerts (``SEQ_GAP`` and ``SEQ_DUPLICATE``):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Description
   * - 102:75
     - ``seq``
     - received sequence number
   * - 127:103
     - ``expected``
     - bits 24:0 of the expected sequence number (last accepted plus one)

Alert codes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 7 20 13 30 30

   * - Code
     - Name
     - Raised by
     - Condition
     - ``qty_a``, ``qty_b``
   * - 0
     - reserved
     -
     - never sent
     -
   * - 1
     - ``SEQ_GAP``
     - ingress
     - sequence number ahead of the expected one. The event is forwarded
     - sequence detail
   * - 2
     - ``SEQ_DUPLICATE``
     - ingress
     - sequence number at or behind the last accepted one. The event is discarded
     - sequence detail
   * - 3
     - ``TABLE_FULL``
     - slice
     - ``NEW`` with no entry and no free way in its bucket. The order is not tracked
     - 0, event ``qty``
   * - 4
     - ``EVENT_UNKNOWN``
     - slice
     - reserved event type. Nothing changes
     - entry order quantity (0 without entry), event ``qty``
   * - 5
     - ``MISSING``
     - slice
     - the event skips a step of its side (`Transitions`_), or is not ``NEW`` and finds no entry
     - entry order quantity (0 without entry), event ``qty``
   * - 6
     - ``DUPLICATE``
     - slice
     - the event repeats the step that its side has taken. Nothing changes
     - entry order quantity, event ``qty``
   * - 7
     - ``ILLEGAL``
     - slice
     - the event is not allowed in its side's state. Nothing changes
     - entry order quantity, event ``qty``
   * - 8
     - ``QTY_MISMATCH``
     - slice
     - a ``NEW`` whose quantity differs from the other side's ``NEW``
     - gateway's order quantity, drop copy's order quantity
   * - 9
     - ``FILL_ERROR``
     - slice
     - a ``PARTIAL_FILL`` that brings its side's cumulative fill to the order quantity or beyond, or a ``FILL`` that
       leaves it different from the order quantity
     - entry order quantity, the side's cumulative fill after the event
   * - 10
     - ``STATE_MISMATCH``
     - slice
     - both sides are terminal in different states after the event
     - gateway's cumulative fill, drop copy's cumulative fill
   * - 11
     - ``FILL_MISMATCH``
     - slice
     - both sides are terminal in the same state with different cumulative fills after the event
     - gateway's cumulative fill, drop copy's cumulative fill
   * - 12
     - ``AGED``
     - scanner
     - the sides have disagreed for longer than the threshold (`Aging and retirement`_)
     - gateway's cumulative fill, drop copy's cumulative fill
   * - 13
     - reserved for ``COD_QTY_MISMATCH``
     -
     - never sent in this version. Kept free for the cancel-on-disconnect quantity check
     -
   * - 14, 15
     - reserved
     -
     - never sent
     -

An event raises at most one alert at the ingress and at most one in its slice. Where an event meets several of the
conditions in a slice, the first of ``EVENT_UNKNOWN``, ``TABLE_FULL``, ``MISSING``, ``DUPLICATE``, ``ILLEGAL``,
``QTY_MISMATCH``, ``FILL_ERROR``, ``STATE_MISMATCH`` and ``FILL_MISMATCH`` is raised. No alert is ever dropped.
When the alert port is stalled, the block stops accepting events instead.

Order table
-----------

The order table holds 4,096 entries: four slices of 256 buckets, each bucket of four ways. The keyed hash
(`Hash`_) of an event's key selects the slice, the bucket and the tag. An event finds its entry when a valid way
of its bucket holds its tag. Because the hash is a permutation of the 48-bit key, equal tags in one bucket mean
equal keys.

Table entry
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Description
   * - 0
     - ``valid``
     - the way holds an order
   * - 38:1
     - ``tag``
     - hash bits 37:0
   * - 42:39
     - ``gw_state``
     - gateway side's state
   * - 46:43
     - ``dc_state``
     - drop-copy side's state
   * - 66:47
     - ``qty``
     - order quantity, from the first ``NEW``
   * - 86:67
     - ``gw_fill``
     - gateway side's cumulative fill, modulo 2\ :sup:`20`
   * - 106:87
     - ``dc_fill``
     - drop-copy side's cumulative fill, modulo 2\ :sup:`20`
   * - 122:107
     - ``stamp``
     - coarse time at which the sides last began to disagree (`Aging and retirement`_)
   * - 123
     - ``aged``
     - an ``AGED`` alert has been queued since the sides last agreed
   * - 127:124
     - spare flags
     - written as 0

The alert field ``flags`` (bits 127:123) is bits 127:123 of the entry.

States
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 25 15 50

   * - Code
     - Name
     - Rank
     - Meaning
   * - 0
     - ``NONE``
     - 0
     - the side has reported nothing
   * - 1
     - ``PENDING``
     - 1
     - ``NEW`` seen
   * - 2
     - ``OPEN``
     - 2
     - ``ACK`` seen
   * - 3
     - ``PARTIAL``
     - 3
     - at least one ``PARTIAL_FILL`` seen
   * - 4
     - ``FILLED``
     - 4, terminal
     - ``FILL`` seen
   * - 5
     - ``CANCELED``
     - 4, terminal
     - ``CANCEL`` seen
   * - 6
     - ``REJECTED``
     - 4, terminal
     - ``REJECT`` seen
   * - 7
     - reserved terminal
     - 4, terminal
     - not entered in this version. Kept free for the drop copy's cancel-on-disconnect state
   * - 8 to 15
     - unused
     -
     - never entered

Transitions
~~~~~~~~~~~

Each side of an entry has its own state machine, and an event moves only the state of its own side. The table gives
the outcome of each event type in each state of the event's side. "to X" means the side enters X. Where an
outcome names an alert and a new state, both happen.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Side's state
     - ``NEW``
     - ``ACK``
     - ``PARTIAL_FILL``
     - ``FILL``
     - ``CANCEL``
     - ``REJECT``
   * - ``NONE``
     - to ``PENDING``
     - ``MISSING``, to ``OPEN``
     - ``MISSING``, to ``PARTIAL``
     - ``MISSING``, to ``FILLED``
     - ``MISSING``, to ``CANCELED``
     - ``MISSING``, to ``REJECTED``
   * - ``PENDING``
     - ``DUPLICATE``
     - to ``OPEN``
     - ``MISSING``, to ``PARTIAL``
     - ``MISSING``, to ``FILLED``
     - to ``CANCELED``
     - to ``REJECTED``
   * - ``OPEN``
     - ``DUPLICATE``
     - ``DUPLICATE``
     - to ``PARTIAL``
     - to ``FILLED``
     - to ``CANCELED``
     - ``ILLEGAL``
   * - ``PARTIAL``
     - ``DUPLICATE``
     - ``DUPLICATE``
     - to ``PARTIAL``
     - to ``FILLED``
     - to ``CANCELED``
     - ``ILLEGAL``
   * - ``FILLED``
     - ``ILLEGAL``
     - ``ILLEGAL``
     - ``ILLEGAL``
     - ``DUPLICATE``
     - ``ILLEGAL``
     - ``ILLEGAL``
   * - ``CANCELED``
     - ``ILLEGAL``
     - ``ILLEGAL``
     - ``ILLEGAL``
     - ``ILLEGAL``
     - ``DUPLICATE``
     - ``ILLEGAL``
   * - ``REJECTED``
     - ``ILLEGAL``
     - ``ILLEGAL``
     - ``ILLEGAL``
     - ``ILLEGAL``
     - ``ILLEGAL``
     - ``DUPLICATE``

The same table holds for both sides. A ``DUPLICATE`` or ``ILLEGAL`` outcome changes nothing in the entry.
``PARTIAL_FILL`` and ``FILL`` add the event's ``qty`` to the side's cumulative fill whenever they move the state.

An event that finds no entry:

- ``NEW`` takes the lowest-numbered free way of its bucket. The entry starts with its side in ``PENDING``, the other
  side in ``NONE``, ``qty`` from the event, both fills 0, ``stamp`` at the current time and ``aged`` clear. With no
  free way it raises ``TABLE_FULL`` and nothing is stored.
- Any other defined type raises ``MISSING`` and nothing is stored.

After a ``NEW`` on a side whose other side has already seen a ``NEW`` (its state is not ``NONE``), the two order
quantities are compared, and ``QTY_MISMATCH`` is raised if they differ. The entry keeps the first quantity.

After a ``PARTIAL_FILL`` or ``FILL`` that moved its side, ``FILL_ERROR`` is raised as the table of alert codes states.
The check compares the side's fill before the event plus the event's ``qty`` in full, with its carry, so an overfill
that wraps the stored 20-bit fill is still flagged; ``qty_b`` reports the stored fill after the event.
After any event that leaves both sides terminal, ``STATE_MISMATCH`` or ``FILL_MISMATCH`` is raised as stated there.
These checks apply only when the event raised none of the alerts ahead of them in the order above.

Agreement and the time stamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two sides of an entry agree when their states are equal and their cumulative fills are equal. Otherwise they
disagree, and the side with the higher rank, or with the same rank and the larger cumulative fill, leads. With equal
rank and fill (two different terminal states) the gateway side leads.

When an event changes an entry, ``stamp`` and ``aged`` are updated as follows, in this order:

1. If the sides agree after the event, ``stamp`` takes the current time and ``aged`` is cleared.
2. Otherwise, if the sides agreed before the event, ``stamp`` takes the current time.
3. Otherwise, if the event's side did not lead before the event, ``stamp`` takes the current time.
4. Otherwise ``stamp`` is kept, so a leading side that keeps advancing does not hide the lagging one.

A new entry counts as having agreed before its ``NEW``.

Aging and retirement
~~~~~~~~~~~~~~~~~~~~

The age of an entry is the current coarse time minus ``stamp``, modulo 2\ :sup:`16`. An entry is old when its age is
greater than ``AGE_THRESHOLD``. The aging scanner visits every bucket of its slice in turn. At a visit:

- One way whose entry is valid, old, disagreeing and not ``aged`` is chosen, the lowest-numbered such way. The visit
  raises ``AGED`` for it and sets its ``aged`` flag.
- Every valid, old entry with at least one terminal side is retired (its ``valid`` bit is cleared), provided that
  its sides agree, or it was ``aged`` before the visit, or it is the way chosen above.
- If another way of the bucket is still old, disagreeing and not ``aged`` after the visit, the scanner visits the same
  bucket again, ahead of any bucket it has not yet begun.

So an order both of whose sides have closed in agreement stays in the table until it is older than the threshold, and
a late event for it finds the entry (``DUPLICATE`` or ``ILLEGAL``). A later event finds no entry and raises
``MISSING``. Whether an event that arrives between the age passing the threshold and the next visit finds the entry is
free.

Each slice's scanner has a visit due every seven cycles, which sweeps its 256 buckets in 1,792 cycles. Events take
the free slots ahead of the scanner until it owes four visits. From then on a visit goes ahead of a waiting event
whenever the last operation issued was not a visit, so the slice still takes an event every four cycles while the
scanner catches up. Beside the visits due, the scanner visits the next bucket in any slot that no event wants while
its slice's alert queue holds at most three alerts and reservations. Such a visit does not count as one of the
visits due. An idle slice therefore comes round its table in about 512 cycles.

Two visits can be under way at once, since the pipeline takes an operation every second cycle and reports it four
cycles after its issue. A revisit is owed from the cycle its visit reports back and goes ahead of the next bucket. It
takes an operation slot like any visit, but does not count as one of the visits due, and the four owed visits that
give the scanner priority count visits due only. The scanner counts every visit that falls due and is not yet made,
up to 255, and repays them as above. While an event waits in every slot, that is one visit every four cycles against
one due every seven, so a count of 255 takes about 2,400 cycles to repay, and the slice takes one event every four
cycles meanwhile. Visits are issued only when the slice's alert queue has room reserved for their alert, so a
stalled alert port delays aging but loses nothing. Once no alert has left the slice's queue for 63 cycles while one
waited, no visit is counted beyond 15, so that a long stall leaves no long debt behind it.

Every bucket is visited at least once every 2,048 cycles as long as the slots that events leave and the alert bus
carry the sweep's visits and their alerts. At full load events leave the scanner about one visit every four cycles, so
a sweep of more than about 512 visits (buckets plus revisits) takes longer. The key restore of a half-strip alert bus
passes a scanner alert every fourth cycle, shared by the bus's two slices, so a slice whose sweep raises more than
about 512 alerts takes longer than 2,048 cycles, with or without traffic. A slice into which both streams send leaves
the scanner only its visits due and the urgent visits' share of the slots, so there revisits lengthen the sweep beyond
the bound. The testbench gives two measures: the longest time between two visits of one bucket, taken from the
scanner's issue in the RTL, and the time from the moment every bucket holds an old order to the first ``AGED`` of the
last bucket, taken at the alert port (an upper bound, since an alert that queued behind another reaches the port
late). The figures below are those of this RTL, on the testbench's sweep build.

.. list-table:: Sweeps of one slice
   :header-rows: 1
   :widths: 46 16 16 22

   * - Old orders and load
     - Between visits
     - From turning old
     - Run
   * - as left by random keys at full load
     - 1,180 to 1,224
     - 1,167
     - ``+test=workload +seed=1``
   * - two in each of 90 buckets, swept after a stall of the alert port, full load
     - 1,988
     - 1,727
     - ``+test=aging +seed=5``
   * - four in each of buckets 0 to 44 and one in every other bucket of one slice (135 revisits), full load
     - 1,946 to 1,996
     - 1,560 to 1,578
     - ``+test=sweep_load``, seeds 1 to 4
   * - three in each of buckets 0 to 89 and one in every other bucket (180 revisits), no traffic
     - 2,002
     - 1,708
     - ``+test=sweep_runs +seed=1``
   * - four in each of buckets 0 to 44 and one in every other bucket, no traffic
     - 1,898
     - 1,542
     - ``+test=sweep_full +seed=1``
   * - four in each of buckets 0 to 89 and one in every other bucket (526 visits, 270 of them revisits), full load
       with new orders' keys drawn again until their bucket has room, the crowded buckets first or last in the sweep
     - 2,052 to 2,080
     - 2,077 to 2,101
     - ``+test=sweep_load +crowded=90 +phase=512``, ``+phase_bucket=252`` and ``86``, seeds 1 to 4
   * - the same 90 buckets of four, no traffic
     - 2,050 to 2,074
     - 2,045 to 2,069
     - ``+test=sweep_full``, the same options
   * - the 45 buckets of four, both streams sending into that slice, at 16 positions of the scanner when the orders
       turn old
     - 1,808 to 2,214
     - 1,797 to 2,209
     - ``+test=hot_slice +seed=1 +phase=512``, ``+phase_bucket`` from 12 to 252 in steps of 16
   * - one in every bucket of all four slices, full load
     - 1,984 to 2,032
     - 1,965 to 2,016
     - ``+test=workload +age_stagger=0``, seeds 1 to 4
   * - two in every bucket of all four slices, full load
     - 4,014 to 4,034
     - 3,997 to 4,027
     - ``+test=dense_aging``, seeds 1 to 4
   * - four one-sided orders in every bucket of one slice, aged at once by a write of ``AGE_THRESHOLD``
     - 4,054
     -
     - ``+test=retune +seed=1``

The orders of each case turn old at one instant. ``make sweep-phase`` moves that instant through the scanner's round
(phases 0 to 448 of ``sweep_load`` and ``sweep_runs``), and its 19 runs stay within 2,048 cycles, at most 2,002 between
visits and 1,708 from turning old. ``+phase_bucket=N`` holds the instant until the scanner has visited bucket ``N``,
and ``+phase=512`` adds one idle round of the scanner before it.

The bound is missed where the bus cannot carry the sweep's alerts: with 90 buckets of four, whose 526 alerts take at
least 2,104 cycles on the bus and whose 526 visits take about 2,100 cycles of the slots at full load, with two old
orders in every bucket of every slice, where each bus carries 1,024 scanner alerts, and in the retune case, whose
slice raises 1,024 alerts at once. It is also missed in the slice of the hot case, where the sweep is longest with the
crowded buckets last (``+phase_bucket=44``: 2,214 cycles between visits, 2,209 from turning old) and stays within
2,048 cycles only where the scanner reaches them early in its round. In the dense case the block accepts 702 to 728
events per 1,000 cycles over the 8,192 cycles after the orders turn old, and refuses both streams for at most 8 cycles
in a row. With one old order in every bucket of all four slices it accepts 938 to 947 events per 1,000 cycles. In the
hot case the slice takes 329 to 330 events per 1,000 cycles. In the retune case the last of the 1,024 ``AGED`` alerts
leaves 4,102 cycles after the write, and the other three slices take 997 events per 1,000 cycles at full load
meanwhile.

For the age to be read correctly, ``AGE_THRESHOLD`` plus the number of coarse ticks in the longest time between two
visits of a bucket must stay below 2\ :sup:`16`. That time is given above for the loads measured, and no bucket is
visited while the alert port is stalled. The block does not check this.

Hash
----

Every event key is mapped by a keyed permutation of 48 bits. With ``L`` = ``key[47:24]``, ``R`` = ``key[23:0]``,
eight rounds ``i`` = 0 to 7 compute

.. code-block:: text

   F(x)  = (rotl(x, 1) & rotl(x, 8)) ^ rotl(x, 2)          (24-bit rotations)
   K(i)  = (i even ? seed[23:0] : seed[47:24]) ^ C(i)
   L, R  = R, L ^ F(R) ^ K(i)

with ``C`` = 0x3C6EF3, 0xA54FF5, 0x510E52, 0x9B0568, 0x1F83D9, 0x5BE0CD, 0x6A09E6, 0xBB67AE for ``i`` = 0 to 7 and
``seed`` the 48-bit active hash seed. The hash is ``h = {L, R}`` after round 7. The slice is ``h[47:46]``, the bucket
``h[45:38]`` and the tag ``h[37:0]``. The inverse runs the rounds from 7 down to 0 as ``L, R = R ^ F(L) ^ K(i), L``.
Scanner alerts restore the key from the slice, bucket and tag through the inverse.

Time
----

``tod`` is sampled every cycle. The coarse time is bits ``[s + 15 : s]`` of the sampled value, with ``s`` the active
time scale (bits above 63 read as 0). The coarse time used by a slice lags ``tod`` by a fixed number of cycles, at
most eight.

Ingress
-------

Each stream has its own ingress. ``gw_ready`` is high only while the block runs (`Start-up`_), and is low in the
cycle after each accepted event, so a stream transfers at most one event every two cycles. It is also low while the
block cannot take the event further because of back-pressure.

Each ingress keeps the last accepted sequence number of each of its 64 sessions and a session-valid bit, which
``rst_n`` clears. For an accepted event with ``expected`` = last + 1 and ``d`` = ``seq`` - ``expected``, both modulo
2\ :sup:`28`:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - session not valid
     - no alert. The sequence number becomes the session's baseline, and the event is forwarded
   * - ``d`` = 0
     - no alert, forwarded, last = ``seq``
   * - 0 < ``d`` < 2\ :sup:`27`
     - ``SEQ_GAP``, forwarded, last = ``seq``
   * - ``d`` >= 2\ :sup:`27`
     - ``SEQ_DUPLICATE``, discarded, last unchanged

So the sequence 0xFFFFFFF followed by 0 is in order. Events keep the order of their stream.

Ordering between streams and slices
-----------------------------------

The two streams are merged into one sequence of events for the table. Events of one stream keep their order. When
both streams offer an event in the same cycle, the order between them is free. Events accepted in different cycles
enter the merged sequence in the order of acceptance. All events of one order key go to one slice and one bucket,
and a bucket processes its events in the merged order. A scanner visit and an event on one
bucket take effect in the order in which they were issued; the order between them is free. Alerts of different
events may leave in any order; alerts raised for one key in one slice leave in the order in which they were raised.
An ingress alert and the slice alert of the same event may leave in either order.

Start-up
--------

After ``rst_n``, ``gw_ready`` and ``dc_ready`` stay low. Software writes ``HASH_SEED_LO``, ``HASH_SEED_HI``,
``TIME_SCALE`` and ``AGE_THRESHOLD`` as needed, and then writes 1 to ``CONTROL.START``. The start copies the seed
and time scale into the active settings, which stay fixed until the next ``rst_n``. The slices clear their tables after
every ``rst_n`` (256 bucket writes in each). Events are accepted once the start has been written and every slice has
finished its clear. ``STATUS.RUNNING`` then reads 1. With the start written before the clears end, ``gw_ready`` and
``dc_ready`` rise at most 264 cycles after ``rst_n`` rises.

A write to ``HASH_SEED_*`` or ``TIME_SCALE`` while running changes the register but not the active setting.
``AGE_THRESHOLD`` takes effect on visits that issue more than eight cycles after the write reaches the ``clk``
domain. A start written after the first does nothing until the next ``rst_n``.

Registers
---------

32-bit registers at word addresses. Address bits 1:0 are ignored. Writes honour ``s_axi_wstrb`` by byte. A read of an
unmapped address returns 0 with ``SLVERR``, and a write to one is ignored with ``SLVERR``. Writes to read-only
registers are ignored with ``OKAY``.

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 12 51

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x44435231
     - block identifier
   * - 0x004
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``START``: write 1 to start (`Start-up`_). Bit 1 ``CLEAR_COUNTERS``: write 1 to clear every counter
       once. Reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``RUNNING``: events are accepted. Bit 1 ``STARTED``: the start has been written. Bit 2 ``CLEARED``: every
       slice has finished its clear
   * - 0x00C
     - ``AGE_THRESHOLD``
     - RW
     - 0x0400
     - bits 15:0, in coarse ticks
   * - 0x010
     - ``TIME_SCALE``
     - RW
     - 10
     - bits 5:0, the coarse time's lowest bit of ``tod``. Values above 48 act as 48
   * - 0x014
     - ``HASH_SEED_LO``
     - RW
     - 0
     - seed bits 31:0
   * - 0x018
     - ``HASH_SEED_HI``
     - RW
     - 0
     - bits 15:0: seed bits 47:32
   * - 0x01C
     - ``GEOMETRY``
     - RO
     - 0x00410004
     - bits 7:0 ways per bucket, bits 19:8 buckets per slice, bits 23:20 slices
   * - 0x020
     - ``GW_EVENTS``
     - RO
     - 0
     - events accepted on the gateway stream
   * - 0x024
     - ``DC_EVENTS``
     - RO
     - 0
     - events accepted on the drop-copy stream
   * - 0x028
     - ``ALERTS``
     - RO
     - 0
     - alerts transferred on the alert port
   * - 0x02C
     - ``SEQ_ALERTS``
     - RO
     - 0
     - ``SEQ_GAP`` and ``SEQ_DUPLICATE`` alerts that reached the alert queue
   * - 0x030
     - ``TABLE_FULL``
     - RO
     - 0
     - ``TABLE_FULL`` alerts that reached the alert queue
   * - 0x034
     - ``AGED``
     - RO
     - 0
     - ``AGED`` alerts that reached the alert queue
   * - 0x038
     - ``RETIRED``
     - RO
     - 0
     - entries retired by the scanner

Counters are 32 bits wide, wrap, count in ``clk`` and are cleared by ``rst_n`` and ``CONTROL.CLEAR_COUNTERS``. A
counter read returns its value at one cycle of the read's handling; events in flight may or may not be counted. A
clear and a count in the same cycle leave the counter at 0. A pulse on a slice's ``retired`` output (`Slice ports`_)
in cycle n is counted in ``RETIRED`` from cycle n + 4, because the retire outputs cross the strip in two register
stages before the top sums them and registers the sum again ahead of the counter. A retire pulsed in the cycle in which
a clear acts, or in the two cycles before it, is therefore counted after the clear.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave handles one write and one read at a time. A write is taken when both ``s_axi_awvalid`` and
``s_axi_wvalid`` are high, and ``s_axi_awready`` and ``s_axi_wready`` rise together for that one cycle. The response
follows within four ``axi_clk`` cycles. A read returns its data within four ``axi_clk`` cycles of its address.
When a read and a write are taken in the same cycle, the read returns the value from before the write. A write acts
exactly once in the ``clk`` domain.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears every register in the ``clk`` domain: configuration to its reset values, counters to 0, queues empty,
       session-valid bits clear, start not written. Then the slices clear their tables. ``gw_ready``, ``dc_ready`` and
       ``alert_valid`` are low from the second cycle of the reset until the block runs again. While the reset is
       seen in the ``clk`` domain, the AXI4-Lite slave takes no transfer (every AXI ready low); a response already
       owed is still given.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Clears only the AXI4-Lite handshake logic: a transfer in flight is abandoned and every AXI valid and ready is
       low until the reset ends. A write that was already taken still acts once, and only its response is lost.
       Configuration, counters, the table and traffic on the event and alert ports go on unchanged.

Both resets are synchronized inside the block and may be asserted at any time, together or apart. A reset ends when
its input rises; the block takes transfers again at most 8 cycles of that reset's own clock (``clk`` for ``rst_n``,
``axi_clk`` for ``axi_rst_n``) after that, or, for events, once started and cleared.

Slice ports
-----------

Every ``dcr_slice`` port belongs to ``clk``. The top drives the four slices alike, except for the valid bit of the event
bus.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 65

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the slice's own register in the last stage of the top's reset pipeline
   * - ``ev_valid``
     - in
     - 1
     - an event for this slice is on the bus this cycle. No ready: the top sends only with a credit
   * - ``ev_side``
     - in
     - 1
     - 0 gateway, 1 drop copy
   * - ``ev_type``
     - in
     - 4
     - event type
   * - ``ev_session``
     - in
     - 6
     - session
   * - ``ev_qty``
     - in
     - 20
     - quantity
   * - ``ev_key``
     - in
     - 48
     - order key, carried into event alerts
   * - ``ev_bucket``
     - in
     - 8
     - bucket, hash bits 45:38
   * - ``ev_tag``
     - in
     - 38
     - tag, hash bits 37:0
   * - ``ev_credit``
     - out
     - 1
     - high for one cycle for each event that leaves the slice's input queue. The top starts with sixteen credits per slice
   * - ``time_now``
     - in
     - 16
     - coarse time
   * - ``age_threshold``
     - in
     - 16
     - active threshold
   * - ``clear_done``
     - out
     - 1
     - the table clear after reset has finished
   * - ``retired``
     - out
     - 1
     - high for one cycle for each scanner visit that retires at least one entry
   * - ``retired_count``
     - out
     - 3
     - number of entries retired by that visit, valid with ``retired``
   * - ``al_valid``
     - out
     - 1
     - alert valid
   * - ``al_ready``
     - in
     - 1
     - alert ready
   * - ``al_restore``
     - out
     - 1
     - the alert's key field holds ``{2'b00, bucket, tag}`` and must be restored by the top
   * - ``al_data``
     - out
     - 128
     - alert in the layout of the alert port
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, low in the RTL until chains are stitched

The top sends at most sixteen events to a slice beyond those it has had credits back for. A slice takes at most one
operation every two cycles, so a burst of events one cycle apart queues in the slice. Its alert interface keeps the
rules of the alert port.

Latency
-------

The latency of an alert is the number of ``clk`` rising edges from the edge at which its event is accepted to the
first edge at which ``alert_valid`` is high with that alert, when every queue is empty and ``alert_ready`` is high.
It is at most 15.

Under load no bound is given. An alert waits for as long as the alert port is stalled, and behind the alerts ahead
of it on the alert buses. Once the queues on its way are full, the block stops taking events, and no alert is
dropped.
