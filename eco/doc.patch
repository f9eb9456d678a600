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
+register and held the bus for four cycles, which carries at most 1/4 of an alert a cycle, less than 2/7: one slice
+then ran short of alert room, its urgent visits took every slot until its credits ran out, and the block stopped
+taking events. In trial runs of the testbench's workload with all four slices ageing at once (seeds 1 to 8), the
+frozen restore accepted 899 to 912 events per 1,000 cycles with sweeps of 2,095 to 2,123 cycles, and the changed one
+1,000 events with sweeps of 1,789 to 1,801 cycles.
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
 
