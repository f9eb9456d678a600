--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -23,6 +23,12 @@
 turn, raises ``AGED`` for an order whose sides have disagreed for longer than the programmed threshold, and retires
 orders that are closed and old.
 
+When a trading session drops, the exchange cancels the session's open orders and reports each on the drop copy as a
+cancel-on-disconnect. The checker takes it as a terminal step of the drop-copy side from any live state, and raises
+``COD_QTY_MISMATCH`` when the canceled quantity differs from the quantity that the gateway side still holds open.
+The change is made to the frozen layout as an engineering change order, described in the Engineering change
+document.
+
 Before the table, each stream passes its own ingress, which checks the session sequence number of every event
 against the last one seen in that session. The two streams are then merged into one event bus along the spine,
 which reaches all four slices. Alerts return west on two half-strip buses to a 128-entry alert queue in front of
@@ -240,6 +246,18 @@
 testbench's workload run (``+test=workload``, seeds 1 to 5) lost 9 to 13 cycles in 16,384 on two of five seeds (999 events per 1,000 cycles); with sixteen it lost none
 on eight seeds. Each slice therefore has sixteen credits and a sixteen-entry input queue.
 
+Scanner alerts are limited by the key restore at the west end of each half-strip alert bus. An event alert passes it
+in the cycle it arrives. A scanner alert is stored, passes inverse rounds 7 to 4 into the half register in the next
+cycle and leaves through rounds 3 to 0 in the cycle after, so a bus carries at most one scanner alert every three
+cycles. When every bucket of both slices on a bus holds a disagreeing order past the age threshold, as after the
+cancel on disconnect of a large session, every visit raises ``AGED`` and the two slices ask for 2/7 of an alert a
+cycle, which leaves one bus cycle in seven for event alerts. The frozen design started the rounds from the hold
+register and held the bus for four cycles, which carries at most 1/4 of an alert a cycle, less than 2/7, so one
+slice runs short of alert room and the block takes fewer events. In the testbench's workload with all four slices
+ageing at once (seeds 1 to 4), the frozen restore accepts 938 to 947 events per 1,000 cycles (``+age_stagger=0``)
+with sweeps of up to 2,016 cycles from turning old, and the changed one 1,000 events with sweeps of up to 1,590
+cycles.
+
 Memories
 --------
 
@@ -704,7 +722,9 @@
 event a cycle with random keys over at least 1,000 live orders for at least 16,000 cycles and reports the accepted
 events per 1,000 cycles; a directed run measures the uncontended alert latency. The order lifecycle and the slice's
 read-modify-write pipeline with its bypass and scanner are model-checked in Murphi, and a transaction-level reference
-model in Python holds the same rules.
+model in Python holds the same rules. The cancel-on-disconnect change adds a directed run (``+test=cod``) that
+covers every case of the Interface document's section on it, and the lifecycle model and the Python model take
+the new event type and state.
 
 The RTL is frozen at commit 2b1615e. Its last changes removed the write-back's reset of ``push``, which cannot act
 because ``result_valid`` is low from the second cycle of any reset, and made the alert station load its output
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -211,14 +211,16 @@
      - reserved
      - none. Raises ``EVENT_UNKNOWN``
    * - 8
-     - reserved for ``CANCEL_ON_DISCONNECT``
-     - none. Raises ``EVENT_UNKNOWN`` in this version. Kept free for a drop-copy cancel-on-disconnect event
+     - ``CANCEL_ON_DISCONNECT``
+     - quantity that the exchange canceled when the session dropped. Drop copy only: on the gateway stream the code
+       is reserved and raises ``EVENT_UNKNOWN``
    * - 9 to 15
      - reserved
      - none. Raises ``EVENT_UNKNOWN``
 
 Both streams use the same codes. The gateway stream reports the order as the gateway sent it and saw it
-answered, and the drop copy reports it as the exchange handled it.
+answered, and the drop copy reports it as the exchange handled it. ``CANCEL_ON_DISCONNECT`` is sent by the exchange
+for every open order of a session whose connection dropped, so it appears on the drop copy alone.
 
 Alert layout
 ------------
@@ -356,12 +358,12 @@
    * - 10
      - ``STATE_MISMATCH``
      - slice
-     - both sides are terminal in different states after the event
+     - both sides are terminal after the event, in states that do not match (`Agreement and the time stamp`_)
      - gateway's cumulative fill, drop copy's cumulative fill
    * - 11
      - ``FILL_MISMATCH``
      - slice
-     - both sides are terminal in the same state with different cumulative fills after the event
+     - both sides are terminal in matching states with different cumulative fills after the event
      - gateway's cumulative fill, drop copy's cumulative fill
    * - 12
      - ``AGED``
@@ -369,10 +371,11 @@
      - the sides have disagreed for longer than the threshold (`Aging and retirement`_)
      - gateway's cumulative fill, drop copy's cumulative fill
    * - 13
-     - reserved for ``COD_QTY_MISMATCH``
-     -
-     - never sent in this version. Kept free for the cancel-on-disconnect quantity check
-     -
+     - ``COD_QTY_MISMATCH``
+     - slice
+     - a ``CANCEL_ON_DISCONNECT`` that moved its side without ``MISSING``, found the gateway side past ``NONE``,
+       and whose quantity differs from the gateway's open quantity (`Cancel on disconnect`_)
+     - gateway's open quantity, event ``qty``
    * - 14, 15
      - reserved
      -
@@ -381,8 +384,8 @@
 
 An event raises at most one alert at the ingress and at most one in its slice. Where an event meets several of the
 conditions in a slice, the first of ``EVENT_UNKNOWN``, ``TABLE_FULL``, ``MISSING``, ``DUPLICATE``, ``ILLEGAL``,
-``QTY_MISMATCH``, ``FILL_ERROR``, ``STATE_MISMATCH`` and ``FILL_MISMATCH`` is raised. No alert is ever dropped.
-When the alert port is stalled, the block stops accepting events instead.
+``QTY_MISMATCH``, ``FILL_ERROR``, ``COD_QTY_MISMATCH``, ``STATE_MISMATCH`` and ``FILL_MISMATCH`` is raised. No
+alert is ever dropped. When the alert port is stalled, the block stops accepting events instead.
 
 Order table
 -----------
@@ -475,9 +478,9 @@
      - 4, terminal
      - ``REJECT`` seen
    * - 7
-     - reserved terminal
+     - ``DISCONNECTED``
      - 4, terminal
-     - not entered in this version. Kept free for the drop copy's cancel-on-disconnect state
+     - ``CANCEL_ON_DISCONNECT`` seen. Drop-copy side only
    * - 8 to 15
      - unused
      -
@@ -550,8 +553,16 @@
      - ``ILLEGAL``
      - ``ILLEGAL``
      - ``DUPLICATE``
+   * - ``DISCONNECTED``
+     - ``ILLEGAL``
+     - ``ILLEGAL``
+     - ``ILLEGAL``
+     - ``ILLEGAL``
+     - ``ILLEGAL``
+     - ``ILLEGAL``
 
 The same table holds for both sides. A ``DUPLICATE`` or ``ILLEGAL`` outcome changes nothing in the entry.
+``CANCEL_ON_DISCONNECT`` moves the drop-copy side only, as `Cancel on disconnect`_ states.
 ``PARTIAL_FILL`` and ``FILL`` add the event's ``qty`` to the side's cumulative fill whenever they move the state.
 
 An event that finds no entry:
@@ -570,12 +581,60 @@
 After any event that leaves both sides terminal, ``STATE_MISMATCH`` or ``FILL_MISMATCH`` is raised as stated there.
 These checks apply only when the event raised none of the alerts ahead of them in the order above.
 
+Cancel on disconnect
+~~~~~~~~~~~~~~~~~~~~
+
+When a trading session drops, the exchange cancels the session's open orders and reports each on the drop copy as
+``CANCEL_ON_DISCONNECT`` (code 8), with ``qty`` the quantity that it canceled. The gateway is expected to report
+``CANCEL`` for each of those orders once it learns of the cancel, usually when the session is restored. Until then
+the sides disagree, and an order still live on the gateway side after the age threshold raises ``AGED``. Sequence
+numbers of a session are expected to continue across a reconnect, as everywhere else in this interface. The
+drop-copy side takes the event as follows:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - Drop-copy side's state
+     - Outcome
+   * - ``PENDING``, ``OPEN``, ``PARTIAL``
+     - to ``DISCONNECTED``, then the quantity check below
+   * - ``NONE`` (the entry holds only the gateway's order)
+     - ``MISSING``, to ``DISCONNECTED``
+   * - ``FILLED``, ``CANCELED``, ``REJECTED``
+     - ``ILLEGAL``. Nothing changes
+   * - ``DISCONNECTED``
+     - ``DUPLICATE``. Nothing changes
+
+An event with no entry raises ``MISSING`` and nothing is stored, as for any type other than ``NEW``. The drop-copy
+side's cumulative fill is kept. On the gateway stream code 8 is reserved, raises ``EVENT_UNKNOWN`` and changes
+nothing.
+
+After a ``CANCEL_ON_DISCONNECT`` that moved its side without ``MISSING``, its ``qty`` is compared with the gateway's
+open quantity, which is the entry's order quantity less the gateway side's cumulative fill, modulo 2\ :sup:`20`.
+The entry's order quantity is that of the first ``NEW``, and a gateway ``NEW`` with another quantity has already
+raised ``QTY_MISMATCH``. ``COD_QTY_MISMATCH`` is raised if the two differ, with the open quantity in ``qty_a`` and the
+event's ``qty`` in ``qty_b``. The open quantity is taken in the same way when the gateway side is terminal, so a
+gateway side filled to exactly the order quantity has an open quantity of 0, and an overfilled one shows the
+difference modulo 2\ :sup:`20`. When the gateway side is ``NONE`` its open quantity is unknown and no quantity
+check is made, then or later. The check is made once, when the event is taken: a gateway fill that arrives after
+the ``CANCEL_ON_DISCONNECT`` does not withdraw the alert. ``COD_QTY_MISMATCH`` stands after ``FILL_ERROR`` in the order of alerts, so when it is
+raised the ``STATE_MISMATCH`` or ``FILL_MISMATCH`` that the same event would meet is not.
+
+``DISCONNECTED`` is a terminal state of rank 4 for agreement, the time stamp, aging and retirement. An entry whose
+gateway side later reports ``CANCEL`` with the same cumulative fill agrees and is retired quietly once old. If the
+gateway side stays live, the drop-copy side leads, and the entry is retired once old, at the visit that raises
+``AGED`` for it. Where an ``AGED`` has already been queued since the sides last agreed, no second one is raised,
+and the entry is retired quietly at the first visit once old.
+
 Agreement and the time stamp
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
-The two sides of an entry agree when their states are equal and their cumulative fills are equal. Otherwise they
-disagree, and the side with the higher rank, or with the same rank and the larger cumulative fill, leads. With equal
-rank and fill (two different terminal states) the gateway side leads.
+The states of the two sides match when they are equal, or when the gateway side is ``CANCELED`` and the drop-copy
+side ``DISCONNECTED``, since both mean that the exchange no longer holds the order. The two sides of an entry agree
+when their states match and their cumulative fills are equal. Otherwise they disagree, and the side with the
+higher rank, or with the same rank and the larger cumulative fill, leads. With equal rank and fill (two terminal
+states that do not match) the gateway side leads.
 
 When an event changes an entry, ``stamp`` and ``aged`` are updated as follows, in this order:
 
@@ -624,13 +683,13 @@
 Every bucket is visited at least once every 2,048 cycles as long as the slots that events leave and the alert bus
 carry the sweep's visits and their alerts. At full load events leave the scanner about one visit every four cycles, so
 a sweep of more than about 512 visits (buckets plus revisits) takes longer. The key restore of a half-strip alert bus
-passes a scanner alert every fourth cycle, shared by the bus's two slices, so a slice whose sweep raises more than
-about 512 alerts takes longer than 2,048 cycles, with or without traffic. A slice into which both streams send leaves
+passes a scanner alert every third cycle, shared by the bus's two slices, so a slice whose sweep raises more than
+about 680 alerts takes longer than 2,048 cycles, with or without traffic. A slice into which both streams send leaves
 the scanner only its visits due and the urgent visits' share of the slots, so there revisits lengthen the sweep beyond
 the bound. The testbench gives two measures: the longest time between two visits of one bucket, taken from the
 scanner's issue in the RTL, and the time from the moment every bucket holds an old order to the first ``AGED`` of the
 last bucket, taken at the alert port (an upper bound, since an alert that queued behind another reaches the port
-late). The figures below are those of this RTL, on the testbench's sweep build.
+late). The figures below are those of the changed RTL, on the changed testbench's sweep build.
 
 .. list-table:: Sweeps of one slice
    :header-rows: 1
@@ -640,69 +699,66 @@
      - Between visits
      - From turning old
      - Run
-   * - as left by random keys at full load
-     - 1,180 to 1,224
-     - 1,167
-     - ``+test=workload +seed=1``
+   * - one in every bucket of all four slices, full load
+     - 1,473 to 1,613
+     - 1,464 to 1,590
+     - ``+test=workload``, seeds 1 to 4
    * - two in each of 90 buckets, swept after a stall of the alert port, full load
-     - 1,988
-     - 1,727
+     - 1,956
+     - 1,721
      - ``+test=aging +seed=5``
    * - four in each of buckets 0 to 44 and one in every other bucket of one slice (135 revisits), full load
-     - 1,946 to 1,996
-     - 1,560 to 1,578
+     - 1,808 to 1,952
+     - 1,314 to 1,424
      - ``+test=sweep_load``, seeds 1 to 4
    * - three in each of buckets 0 to 89 and one in every other bucket (180 revisits), no traffic
-     - 2,002
-     - 1,708
+     - 1,688
+     - 1,295
      - ``+test=sweep_runs +seed=1``
    * - four in each of buckets 0 to 44 and one in every other bucket, no traffic
-     - 1,898
-     - 1,542
+     - 1,658
+     - 1,161
      - ``+test=sweep_full +seed=1``
    * - four in each of buckets 0 to 89 and one in every other bucket (526 visits, 270 of them revisits), full load
        with new orders' keys drawn again until their bucket has room, the crowded buckets first or last in the sweep
-     - 2,052 to 2,080
-     - 2,077 to 2,101
+     - 1,580 to 1,746
+     - 1,581 to 1,738
      - ``+test=sweep_load +crowded=90 +phase=512``, ``+phase_bucket=252`` and ``86``, seeds 1 to 4
    * - the same 90 buckets of four, no traffic
-     - 2,050 to 2,074
-     - 2,045 to 2,069
+     - 1,564 to 1,570
+     - 1,531 to 1,567
      - ``+test=sweep_full``, the same options
    * - the 45 buckets of four, both streams sending into that slice, at 16 positions of the scanner when the orders
        turn old
      - 1,808 to 2,214
      - 1,797 to 2,209
      - ``+test=hot_slice +seed=1 +phase=512``, ``+phase_bucket`` from 12 to 252 in steps of 16
-   * - one in every bucket of all four slices, full load
-     - 1,984 to 2,032
-     - 1,965 to 2,016
-     - ``+test=workload +age_stagger=0``, seeds 1 to 4
    * - two in every bucket of all four slices, full load
-     - 4,014 to 4,034
-     - 3,997 to 4,027
+     - 3,011 to 3,033
+     - 3,000 to 3,030
      - ``+test=dense_aging``, seeds 1 to 4
    * - four one-sided orders in every bucket of one slice, aged at once by a write of ``AGE_THRESHOLD``
-     - 4,054
+     - 3,040
      -
      - ``+test=retune +seed=1``
 
 The orders of each case turn old at one instant. ``make sweep-phase`` moves that instant through the scanner's round
-(phases 0 to 448 of ``sweep_load`` and ``sweep_runs``), and its 19 runs stay within 2,048 cycles, at most 2,002 between
-visits and 1,708 from turning old. ``+phase_bucket=N`` holds the instant until the scanner has visited bucket ``N``,
+(phases 0 to 448 of ``sweep_load`` and ``sweep_runs``), and its 19 runs stay within 2,048 cycles, at most 1,952 between
+visits and 1,424 from turning old. ``+phase_bucket=N`` holds the instant until the scanner has visited bucket ``N``,
 and ``+phase=512`` adds one idle round of the scanner before it.
 
-The bound is missed where the bus cannot carry the sweep's alerts: with 90 buckets of four, whose 526 alerts take at
-least 2,104 cycles on the bus and whose 526 visits take about 2,100 cycles of the slots at full load, with two old
-orders in every bucket of every slice, where each bus carries 1,024 scanner alerts, and in the retune case, whose
-slice raises 1,024 alerts at once. It is also missed in the slice of the hot case, where the sweep is longest with the
-crowded buckets last (``+phase_bucket=44``: 2,214 cycles between visits, 2,209 from turning old) and stays within
-2,048 cycles only where the scanner reaches them early in its round. In the dense case the block accepts 702 to 728
-events per 1,000 cycles over the 8,192 cycles after the orders turn old, and refuses both streams for at most 8 cycles
-in a row. With one old order in every bucket of all four slices it accepts 938 to 947 events per 1,000 cycles. In the
-hot case the slice takes 329 to 330 events per 1,000 cycles. In the retune case the last of the 1,024 ``AGED`` alerts
-leaves 4,102 cycles after the write, and the other three slices take 997 events per 1,000 cycles at full load
-meanwhile.
+The bound is missed where the bus cannot carry the sweep's alerts: with two old orders in every bucket of every slice,
+where each bus carries 1,024 scanner alerts, and in the retune case, whose slice raises 1,024 alerts at once. It is
+missed where the slots cannot carry the sweep's visits: with 90 buckets of four at full load, whose 526 visits need
+about 2,100 cycles at one visit every four cycles. The table's runs of that case draw a new order's key again until
+its bucket has room, which sends fewer new orders into the crowded slice than random keys do, and so stay within 2,048
+cycles. It is also missed in the slice of the hot case, where the sweep is longest with the crowded buckets last
+(``+phase_bucket=44``: 2,214 cycles between visits, 2,209 from turning old) and stays within 2,048 cycles only where
+the scanner reaches them early in its round. In the dense case the block accepts 836 to 856 events per 1,000 cycles
+over the 8,192 cycles after the orders turn old, and refuses both streams for at most 5 cycles in a row. With one old
+order in every bucket of all four slices it accepts 1,000 events per 1,000 cycles. In the hot case the slice takes 329
+to 330 events per 1,000 cycles. In the retune case the last of the 1,024 ``AGED`` alerts leaves 3,078 cycles after the
+write, and the other three slices take 997 events per 1,000 cycles at full load meanwhile.
 
 For the age to be read correctly, ``AGE_THRESHOLD`` plus the number of coarse ticks in the longest time between two
 visits of a bucket must stay below 2\ :sup:`16`. That time is given above for the loads measured, and no bucket is
