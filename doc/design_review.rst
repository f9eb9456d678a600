Design review
=============

The architecture was reviewed against the requirements before design work began, by reviewers who had no part in
writing it and who worked concrete cases through it. A second review of the same plan followed. Each row below is a
fault that a review could show, with its failing case, its severity, the fix and the test or run that covers it.
Testbench runs are named by their plusargs (``+test=NAME``) in the top-level testbench.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A scanner visit reads order K in an idle slot between an event's read and write of K and then writes its
       stale copy back, so the event's update is lost and K later raises false ``MISSING`` alerts.
     - high
     - Scanner visits are operations of the same read-modify-write pipeline as events, ordered by the same-bucket
       bypass.
     - Murphi pipeline model; run ``bucket`` (a visit beside an event on one bucket).
   * - 2
     - The first latency table counted 13 register stages as 12 and placed the inverse permutation in the merge
       cycle. With three spare stations the alert arrived in cycle 16 or 17.
     - medium
     - Recounted with two spare cycles. Event alerts carry the key on the event bus; scanner alerts get two restore
       stages at the west end.
     - Run ``latency`` (``FIGURE alert_latency_cycles``, goal at most 15).
   * - 3
     - Writing back two cycles after the read makes the next read meet the write on the single-port SRAM, so a burst
       runs at one event every three cycles.
     - medium
     - Read at edge t, write at t+3; reads and writes on alternate edges. The operation two cycles later takes the
       forwarded bucket.
     - Run ``bucket`` (burst into one slice, acceptance rate checked); Murphi pipeline model.
   * - 4
     - ``axi_rst_n`` alone, or a seed or time-scale write, changes the hash seed and time scale under live orders, so
       every later event misses its entry and aging mixes units.
     - high
     - Configuration and counters are in the ``clk`` domain and reset by ``rst_n`` only. Seed and time scale become
       active only at the start after ``rst_n``.
     - Run ``axi`` (``axi_rst_n`` alone in mid-traffic; a seed write while running).
   * - 5
     - A bucket with no free way had no outcome. At 2,000 live orders about 70 orders find their bucket full.
     - medium
     - A ``NEW`` that finds its bucket full raises ``TABLE_FULL`` and is not tracked.
     - Run ``bucket`` (a fifth ``NEW`` into a full bucket); reference model tests.
   * - 6
     - Six alert buses and the configuration need about 784 east-west wires at the west end of an 18 um spine with
       about 656 tracks.
     - high
     - Two half-strip alert buses joined through stations, and a spine 22 um high.
     - Trial global route of the placed top: no overflow after 3 iterations (top-route-1), once the slice inputs
       were buffered into the spine. The full top routes with no overflow (M2 30.0%, M4 33.8%) and no detailed
       routing violation (top-route-2).
   * - 7
     - A clock trunk from the centre clocks the end port registers about 150 ps after the centre ones, against 58.8 ps
       allowed from the mean.
     - medium
     - A balanced trunk with equal insertion at every tap, balanced against the slices' insertion.
     - Sign-off clocks check at both corners: the slice passes (slice-route-4, port registers within 47.8 ps).
       The top's taps put every slice's registers within 6.4 ps of the top's mean arrival at the slow corner
       (top-route-1), and flat timing is the check across the levels.
   * - 8
     - Power straps on M7 take the only layer that top signals have over the slices.
     - low
     - M8 straps over the slices' M6 pins, joined by stacked vias. M7 carries only via landings.
     - Routing check of the top with the layers of each net counted. Not run yet.
   * - 9
     - An event accepted just after ``rst_n`` reads a bucket before the table clear reaches it, and the clear later
       erases the event's update.
     - high
     - Both event readies stay low until the start has been written and every slice has finished its clear.
     - Run ``reset`` (an event offered in the first cycle after ``rst_n``, and ``rst_n`` in mid-traffic).
   * - 10
     - The sequence SRAM has no "session seen" state, so from a random start or after ``rst_n`` the first event of each
       session raises a false gap or duplicate alert.
     - high
     - 64 session-valid flops per ingress, cleared by ``rst_n``. The first event sets the baseline. Compares are modulo
       2\ :sup:`28`.
     - Run ``sequence`` (first event of each session, wrap from 0xFFFFFFF to 0); sign-off gate simulation from all
       ones (not run yet).
   * - 11
     - A one-cycle pulse on ``clk`` is missed by an ``axi_clk`` counter, and a strobe held for one ``axi_clk`` cycle
       acts twice in ``clk``.
     - medium
     - Counters count in ``clk``. A register write reaches ``clk`` through a toggle flag and acts once.
     - Run ``axi`` (counters against traffic, ``CLEAR_COUNTERS`` acting once).
   * - 12
     - With ``scan_en`` held at 1, OpenSTA passes no edge through an ICG, so shift paths behind clock gates get no hold
       repair, and chains that change clock tree fail hold at the fast corner.
     - medium
     - The flow runs with ``scan_en`` free and sign-off holds it by case analysis. Each chain stays on one clock. The
       design has no clock gates.
     - Scan shift simulation through every chain of the slice (``make scan-shift-slice``, four chains pass) and of
       the placed top (``make scan-shift-top``, twenty chains pass, and a copy with two scan inputs exchanged fails).
       Sign-off hold in ``shift`` at the fast corner on the routed slice misses only on ``scan_en`` itself
       (slice-route-4).
   * - 13
     - A clock gate whose enable is low during reset leaves its registers at their power-up values, so control outputs
       are unknown after reset.
     - medium
     - The design has no clock gates, and every control register has a synchronous reset.
     - The four-state Icarus run after reset. Not built yet.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 14
     - The plan applied a new seed and time scale at the table clear after ``rst_n``, but ``rst_n`` also resets the
       registers that hold them, so a programmed value never took effect.
     - high
     - After ``rst_n`` the event readies stay low until software writes ``CONTROL.START``, which copies the seed and
       time scale into active copies that only ``rst_n`` clears.
     - Run ``axi`` (seed programmed before the start, checked through table-full keys of the seeded hash).
   * - 15
     - An order on which the sides disagree for good (a lost drop copy) was never retired, so its way stayed occupied
       until ``rst_n``.
     - high
     - The scanner retires every old entry with a terminal side once its ``AGED`` alert has been queued.
     - Run ``aging`` (a one-sided order with a terminal side retired after its alert); reference model tests.
   * - 16
     - A single last-update time let a leading side that keeps advancing hide a silent other side from aging.
     - high
     - ``stamp`` is set when the sides begin to disagree, kept while only the leading side advances and restarted
       when the lagging side advances.
     - Run ``aging`` (gateway partial fills with a silent drop copy); reference model tests.
   * - 17
     - In ``shift`` sign-off with ``scan_en`` held at 1, scan flops behind an ICG have no clock and their scan inputs
       no hold check.
     - medium
     - The design uses no clock gates, so no scan flop sits behind one.
     - The scan stitching of both levels stops the flow if any scan flop is unclocked in ``func`` or with ``scan_en``
       held at 1. Sign-off of ``shift`` hold ran on the routed slice (slice-route-1 and 4): every scan input has its
       hold check there.
   * - 18
     - Four old one-sided orders in one bucket owe four alerts, but one visit carries one alert, so three were lost
       or reported thousands of cycles late.
     - high
     - A visit reports and marks one way and the bucket is revisited until no such way remains. A visit issues only
       with room reserved for its alert.
     - Run ``aging`` (four aged orders in one bucket); Murphi pipeline model (reservation).

Review of the layout changes
----------------------------

The changes made after the first full pass (the retire stages, the top's power grid, the slice views and taps, the
scan enable tree, the scan data lines and the scan-input hold padding) were reviewed against the requirements and
the changed plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 19
     - The specification gave the retire counter's delay for one register stage (two cycles) while the Interface gave
       it for two stages (four cycles), so a testbench written from either disagreed with the other.
     - medium
     - The specification now describes both stages and refers to the Interface for the cycle count.
     - No test reads the counter's latency yet; the latency was seen at four cycles with a pulse forced on a slice's
       ``retired`` output in a scratch copy of the testbench, which was not kept.
   * - 20
     - A retire pulsed just before ``CONTROL.CLEAR_COUNTERS`` acts is still in the stages and is counted after the
       clear.
     - medium
     - Kept, since the Interface already lets events in flight be counted or not. The Interface now says that a
       retire pulsed in the clear's cycle or in the two cycles before it is counted after the clear.
     - No test yet.
   * - 21
     - M7 straps take a fifth of M7's tracks, where the requirements give top signals M7 and power M8 and M9, and the
       plan kept M7 for via landings.
     - medium
     - Kept as a deviation with its reason (Specification, Power): M6 and M8 run in the same direction, the stacked
       vias between them were as long as a slice on M7 and broke M7's width rule, and the top's rows reached the
       mesh through M5 alone. Four fifths of M7 stay with the top's signals.
     - Top route 4: global routing without overflow, detailed routing without violation, and sign-off's drc and ir
       checks.
   * - 22
     - The drop along a slice's M6 pins between two M7 crossings belongs to neither level's share of the 2% limit,
       because the slice's own analysis feeds its pins as ideal supplies, and the crossings fall at a different
       offset in each slice.
     - medium
     - Not fixed. The top's analysis takes each slice as a block drawing its own run's power at its pins.
     - Not covered: no flat analysis of both grids has been run.
   * - 23
     - The plan named the cut pitch of the V6 and V8 arrays but not that of V7, whose rule leaves its cuts 46 nm apart
       against 45, and not the cut shape.
     - low
     - The specification states all three pitches and that every cut is a 32 nm square.
     - Sign-off's drc check on top route 4.
   * - 24
     - A view step whose parasitics reach every net but the clock nets (about 1% of the nets) passed a check that
       allowed a tenth of the nets to lack them, so the insertion delay and the taps would be wrong.
     - medium
     - The step now fails on any loaded driver without parasitics, and on any clock net once the tree is built.
     - ``make abstract-fault`` (the step with its SPEF left unread stops with 31,819 loaded drivers and 480 clock
       nets missing).
   * - 25
     - The taps are balanced at the slow corner, and the tap lines and the slice's tree scale differently to the fast
       corner, where hold has 8 ps of uncertainty.
     - low
     - Kept: flat timing at the fast corner is the check on the residue.
     - ``make own-flat-timing`` on top route 4: hold at the fast corner misses by 5.2 ps at one event input.
   * - 26
     - At the slice's flop density an 8 um bin holds about 41 flops, so a cap of 24 a leaf needs at least 201 leaf
       buffers, and the plan did not say how crowded bins are split.
     - medium
     - Crowded bins and regions are split from west to east into groups under the cap. Slice route 6 has 273 leaf
       and 23 region buffers.
     - Slice route 6: sign-off's slack and electrical checks on the SE pins.
   * - 27
     - A scan-input endpoint with hold slack under the margin but too little setup slack to take a BUFx2 is left as
       it is and can fail hold at sign-off.
     - low
     - The padding step now reports how many endpoints remain below the margin: none in top route 4 and slice route 8,
       and 88 in top route 5, where it covers every data input of the top.
     - Sign-off's hold checks on both levels.

Review of the scan-enable modes and the slice's clock regions
-------------------------------------------------------------

The change that holds ``scan_en`` at 0 in ``func``, leaves it free in ``shift``, builds the slice's clock tree as
three regions and sizes the enable's tree for slew and load was reviewed in the same way, against the requirements
and the changed specification, with OpenSTA on slice route 8 and top route 5 and on the slice's clock-tree
databases. The reviewer found the mode scheme to hold: ``func`` times no SE pin and still times SI, and ``shift``
times the enable's setup and hold.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 28
     - ``scan_in`` keeps its functional budget in ``func`` although no flop samples SI there, and the stated reason
       was wrong: the kit's SI checks have a conditioned pair, which SE at 0 turns off, beside an unconditioned one.
       On top route 5 with the new constraints the only setup miss on a scan path is ``scan_in[13]`` into slice 3
       (-15.8 ps).
     - medium
     - First kept, since cutting the path needed a demonstration that no flop samples it. Now cut for setup in
       ``func`` only: the testbench toggles ``scan_in`` while ``scan_en`` is low, and each level's gate simulation
       passes with it. Hold stays timed.
     - Top route 6: sign-off's setup check met (+18.1 ps at SS) and flat timing missed by 13.1 ps at one
       ``scan_in`` endpoint of slice 3. With the setup cut, flat timing in ``func`` at SS passes on the same
       netlists.
   * - 29
     - The first region tree put a trunk buffer between the ``clk`` pin and the branch buffers, and the mean register
       arrival at the clock-tree stage rose from 229.5 ps (slice route 8) to 265.8 ps, which the top must match by
       holding its own tree back further.
     - low
     - The trunk buffer was removed and the branch buffers hang on the pin's net. The arrival is set by the depth
       of the centre's tree (261.5 ps at the clock-tree stage without the trunk buffer).
     - Slice route 9's views and the top's taps.
   * - 30
     - The balancing loop never checked its result: a region more than eight buffers early, or a buffer that adds
       no delay, would leave the tree unbalanced without an error.
     - low
     - The step fails when a buffer adds no delay or when any region ends more than half a buffer from the centre.
     - Slice route 9's clock-tree log (regions within 7.3 ps of the centre). ``make balance-fault``: the step on
       slice route 9's tree, with its delay buffers taken out and an insertion that adds nothing, stops.
   * - 31
     - The SRAMs' clock buffers were fed from a leaf net whose far end they sat on, and arrived 20 ps after the latest
       register of their channel, which the hold repair on their write data paid for. One SRAM was fed beside another
       SRAM's buffer.
     - low
     - Each SRAM's buffer is fed from the net whose own driver is nearest its pins, leaving out SRAM buffers. At the
       clock-tree stage the SRAMs arrive 12 to 14 ps after their channel's mean.
     - Slice route 9's clock-tree stage, placement estimates.
   * - 32
     - Texts still gave the 850 MHz budget of ``scan_en`` (the enable script's comment, the README), and the scan
       stitching checked clocks with ``scan_en`` free and at 1 instead of the modes' 0 and free.
     - low
     - Texts corrected. The stitching checks every scan flop's clock with ``scan_en`` free and at 0.
     - Top route 6's stitching step. Slice route 9 was stitched before this fix, with the earlier pair of checks.
   * - 33
     - The region script accepts exactly four way SRAMs and three regions, while the requirements allow other way
       counts.
     - low
     - Kept: the frozen design has four ways, and the script stops with a named error on any other count.
     - None.

Review of the cancel-on-disconnect change
-----------------------------------------

The change that adds the drop copy's cancel-on-disconnect event was reviewed from the requirements and the changed
Interface and Specification alone, by working event sequences through the text. Quantities below are for an order
of 100. Findings that changed the text are marked as such; the others are kept, with the reason.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 34
     - The text did not say what the gateway reports for the orders of a dropped session. A correct cancel on
       disconnect with a silent gateway ends in ``AGED`` and retirement, and a late gateway ``CANCEL`` then raises
       ``MISSING``.
     - medium
     - Text: the gateway is expected to report ``CANCEL`` once it learns of the cancel. An order still live on the
       gateway side past the age threshold raising ``AGED`` is the intended surveillance outcome.
     - ``+test=cod``: a gateway that stays live gets ``AGED``, then retirement.
   * - 35
     - A drop of a large session gives many old, disagreeing entries at once, and the revisits stretch the aging
       sweep past 2,048 cycles (the known limit of about 180 revisits a sweep).
     - medium
     - Kept. It is the aging sweep's existing miss, listed in the README, which the change makes easier to reach.
     - None beyond the aging case.
   * - 36
     - The quantity check is made once, when the event is taken. A gateway fill that arrives after the cancel on
       disconnect leaves a ``COD_QTY_MISMATCH`` (100, 70) that is never withdrawn, although the sides later agree.
     - low
     - Text: the check is made once and a later gateway fill does not withdraw the alert. The requirement defines
       the check against the gateway's open quantity at that moment.
     - ``+test=cod``: quantity equal and different.
   * - 37
     - The entry's order quantity comes from the first ``NEW``, which may be the drop copy's. With a drop-copy
       ``NEW`` of 200 and a gateway ``NEW`` of 100, the open quantity is taken from 200.
     - low
     - Text: the open quantity uses the entry's order quantity, and the differing gateway ``NEW`` has already raised
       ``QTY_MISMATCH``.
     - None.
   * - 38
     - The open quantity wraps modulo 2\ :sup:`20`, so "a gateway that saw the order filled has an open quantity of
       0" was wrong for an overfilled or underfilled gateway side.
     - low
     - Text: exactly filled gives 0, an overfill shows the difference modulo 2\ :sup:`20`.
     - ``+test=cod``: gateway side filled.
   * - 39
     - ``COD_QTY_MISMATCH`` ranks ahead of ``STATE_MISMATCH``: a gateway ``FILLED`` with a drop-copy cancel on
       disconnect of 100 is reported as a quantity alert (0, 100).
     - remark
     - Kept. The quantity alert carries both states and both quantities, so the conflict is visible in it.
     - ``+test=cod``: gateway side filled.
   * - 40
     - The alert-code row left out the gateway side in ``NONE``, where no check is made, and a skipped check is
       never made later.
     - low
     - Text: the row names the condition, and the section says the check is not made later.
     - ``+test=cod``: gateway side ``NONE``.
   * - 41
     - Numbering of a session's sequence after a reconnect was not stated; a session that restarts at 1 would have
       every event discarded as ``SEQ_DUPLICATE``.
     - low
     - Text: numbering is expected to continue across a reconnect. A restart of numbering needs the core reset, as
       before the change.
     - None.
   * - 42
     - A gateway fill after a drop-copy cancel on disconnect raises nothing and takes a new time stamp, as for any
       lagging side.
     - remark
     - Kept: the rule for a lagging side is unchanged, and ``AGED`` or ``FILL_MISMATCH`` follows if the sides do
       not meet.
     - None.
   * - 43
     - The cancel on disconnect is not compared with the drop copy's own open quantity.
     - remark
     - Kept: the requirement names the gateway's open quantity only.
     - None.
   * - 44
     - The Specification named no directed test for the change and cited a document that did not exist yet.
     - low
     - Text: the Verification section names ``+test=cod`` and the models; the Engineering change document holds the
       change's record.
     - ``+test=cod``.

Review of the key restore change
--------------------------------

The change that shortens the key restore to three cycles a scanner alert was reviewed from the requirements and
the changed Specification and Interface alone. The rates below are alerts a cycle on one half-strip alert bus, whose
restore carries at most 1/3 of a scanner alert a cycle after the change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 45
     - The 2/7 of the Throughput section assumes one old order a bucket. With two old, disagreeing orders in every
       bucket (2,048 in the table after a session drop), each slice revisits, takes a visit every four cycles, and
       a bus asks for 1/2 an alert a cycle against 1/3. The slices' urgent visits then hold off events for about
       3,000 cycles and the sweep misses 2,048.
     - high
     - Open. A restore whose inverse is pipelined, so that scanner alerts can follow one another every cycle, or a
       scanner that yields its priority while it waits for alert room, would remove it. Neither is made.
     - ``+test=dense_aging`` in ``make sweep`` (print only). Seeds 1 to 4 sweep in 3,997 to 4,034 cycles on the
       frozen restore and 3,000 to 3,033 on the change's (Interface, Aging and retirement).
   * - 46
     - With every slice ageing, one bus cycle in seven is left for event alerts, and on the east bus the ingress
       units' alerts share it. At full load with one event in three raising an alert (1/6 a bus), acceptance falls
       toward 857 events per 1,000 cycles.
     - medium
     - Open. The rate of event alerts for which one event a cycle holds while every slice ages is not stated.
     - None.
   * - 47
     - The throughput and sweep figures assume ``alert_ready`` high every cycle; only a port held low is covered.
     - low
     - Open, to be stated in the Throughput section.
     - None.
   * - 48
     - The number of visits that a scanner may owe has no stated limit, and a debt built during a stall of the
       alert port is repaid slowly, so events can stay blocked for about five cycles for each cycle of stall.
     - medium
     - Open. The frozen scanner saturates its count at 15.
     - None.
   * - 49
     - The uncontended alert latency of 15 cycles does not say whether a scanner alert in the restore counts as
       contention.
     - low
     - Open. The change shortens that case by a cycle.
     - ``+test=latency`` (15 cycles).
   * - 50
     - The restore is a unit of the top, and the change's layout flow brought in only the slice's change; built as
       documented, the top would keep the four-cycle restore.
     - high
     - Open: the top's functional change (98 registers' next state) is not yet made in its layout. The Engineering
       change document and the README say so.
     - None yet.
   * - 51
     - The Units table and the Interface do not give the restore's cycles or the per-bus limit of scanner alerts.
     - low
     - Open.
     - None.
   * - 52
     - Rounds 3 to 0 of the inverse now lie between the restore's register and the bus select without a register.
     - remark
     - To be judged by the top's timing once the change is in its layout. A synthesis estimate put the rounds'
       arrival at 571 ps (frozen 586 ps).
     - None yet.

Review of the scanner's count of owed visits
--------------------------------------------

The change that keeps every visit due while revisits hold the scanner, stops the count at 15 while the alert room
holds the slots back and tops it out at 511 was reviewed from the requirements and the changed Specification and
Interface alone. The reviewer's cases were run on a slice-level bench of its own, outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 53
     - The bench times a sweep from the moment the orders turn old, while the requirement bounds the time between
       two visits of each bucket. With four old orders in each of buckets 0 to 44 and no traffic, bucket 45 waits
       2,197 cycles between visits and buckets 45 to 94 all exceed 2,048; with three in each of buckets 0 to 89,
       bucket 90 waits 2,242. About 26 full buckets in a row (78 revisits) are enough to miss the bound, and a whole
       slice of old, disagreeing orders gives 4,058 cycles.
     - high
     - The scanner now visits ahead of its pace in free slots while its alert queue has room to spare, with two
       visits under way, and the bench's visit monitor holds the time between visits of each bucket (rows 61 to 63).
     - ``make sweep`` (``sweep_load``, ``sweep_runs``, ``sweep_full``), ``make sweep-phase``.
   * - 54
     - A debt built by revisits is repaid ahead of events at one event every four cycles in that slice. A full slice
       of one-sided orders aged at once (``AGE_THRESHOLD`` written from 1,000 to 0) builds a count of 325 and holds
       the slice, and through the merged order both streams, at that rate for about 7,000 cycles, where the count's
       stop at 15 had limited the repayment to about 140 cycles. A burst of one event every two cycles then meets no
       credit.
     - high
     - The count stops at 255, and the Interface states the rate and length of a repayment. A share of two slots in
       three for events was tried and taken back (row 64).
     - ``+test=retune`` in ``make sweep`` (print only).
   * - 55
     - A count held at 511 drops visits due without a sign, and anything above 256 repays visits to buckets seen
       less than 1,100 cycles before.
     - medium
     - The count stops at 255, below one sweep of visits.
     - None.
   * - 56
     - The stop at 15 is taken from the alert room in the cycle a visit falls due. Room is low whenever alerts
       drain more slowly than visits make them, as when the two slices of one alert bus age together, not only when
       the port stalls: with alerts taken one cycle in five, 84 of 857 visits due were dropped while revisits held
       the scanner.
     - medium
     - The stop at 15 now acts only once no alert has left the slice's queue for 63 cycles while one waited. Row 64
       shows what a slow drain still does.
     - ``+test=backpressure``.
   * - 57
     - The rule for ``AGE_THRESHOLD`` against the wrap of the age counts on the 2,048-cycle bound, which rows 53 and
       45 show missed: with the coarse time moving every cycle and ``AGE_THRESHOLD`` at 63,000, an order visited
       4,063 cycles after it turned old reads as 1,527 and is not flagged.
     - medium
     - The rule is stated against the longest time between two visits that the Interface gives for each load.
     - None.
   * - 58
     - CI's sweep runs hold only the placements that pass, and the dense case's 4,063 cycles is reported, not held.
     - low
     - The miss is listed in signoff/pending and in the README.
     - ``make sweep``, ``make sweep-phase``.
   * - 59
     - The README's targets table still gave the earlier limit of about 180 revisits.
     - low
     - Text, corrected.
     - None.
   * - 60
     - When the last revisit of a run ends in the cycle the count reaches 15, the next visit due at 15 is dropped
       until another revisit starts, at most a visit or two a crossing.
     - remark
     - Gone with the rule that kept a tick by the revisits under way.
     - None.

Review of the scanner's visits ahead of its pace
------------------------------------------------

The change that lets the scanner visit ahead of its pace, keeps two visits under way with the owed revisits ahead of
the next bucket, counts owed visits up to 255 and stops the count at 15 only after a stall of the alert port was
reviewed from the requirements and the changed Interface and Specification, with the RTL and the testbench at hand.
At that point the scanner went ahead of its pace only after a visit that had raised no alert. The reviewer's cases
ran on copies of the testbench outside the repository, with probes of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 61
     - With two old orders in every bucket of all four slices at full load, one slice of each alert bus sent no
       alert for about 2,000 cycles, and the block refused both streams for 1,949 cycles in a row. The alert
       station moved its round-robin pointer only on a transfer into its output register, so while the skid was
       full the same source got every ready.
     - high
     - The pointer moves on every accepted transfer. The longest refusal in that case fell to 5 cycles on the
       frozen restore and to none on the change's.
     - ``+test=dense_aging`` in ``make sweep``; the station proofs (``make proofs``).
   * - 62
     - The frozen key restore passes a scanner alert every fourth cycle, so two slices that raise an alert at every
       visit due ask for 8/7 of a bus. The Specification said the buses had room for the scanner's alerts at its
       pace.
     - high
     - The text is corrected. The change's three-cycle restore carries 6/7 of a bus at that pace; the frozen
       design's shortfall stays a known miss of the frozen layout.
     - The change's ``+test=workload`` (every slice ageing at once).
   * - 63
     - With visits ahead of the pace only after a quiet visit, the time between two visits of a bucket was 2,087 to
       2,140 cycles in ``sweep_full``, ``sweep_runs`` and ``sweep_load`` seeds 1 and 4, and the text gave no number
       for "few enough alerts".
     - high
     - The scanner now goes ahead of its pace whenever its alert queue has room to spare, and the Interface gives
       the measured sweeps by load, where every visit raises an alert among them.
     - ``make sweep``, ``make sweep-phase``.
   * - 64
     - An alert port that takes an alert one cycle in five for 4,000 cycles builds a count of 255 that the 63-cycle
       stall rule never sees. The repayment then holds the slice at one event every four cycles, which is its
       whole share at full load, and the block took 920 events in the next 1,024 cycles (on the reviewed RTL with
       the station fix of row 61).
     - medium
     - Open. Events were given two slots in three while the count is repaid, but that stretched the sweep after a
       port stall in ``+test=aging +seed=5`` to 2,091 cycles, and it was taken back.
     - None.
   * - 65
     - The quiet flag lagged two visits, so two ``AGED`` alerts could issue two cycles apart, and the bench's check
       that every scanner alert takes the same way to the port failed (``sweep_load`` seeds 2 and 4).
     - low
     - The quiet rule is gone. The bench takes the lowest way seen as that of an alert that waited for none and
       bounds the spread.
     - ``make sweep``.
   * - 66
     - "Owes four visits" counts the visits due only, not the revisits owed.
     - remark
     - Stated in the Interface.
     - None.
   * - 67
     - The count's stop at 255 was called one sweep, which is 256 visits.
     - remark
     - Text corrected.
     - None.
   * - 68
     - The queue model of the Throughput section takes one departure a slot and leaves out the scanner's share of
       the slots.
     - remark
     - Open.
     - ``+test=workload`` measures 1,000 events per 1,000 cycles.
   * - 69
     - The rule on ``AGE_THRESHOLD`` and the wrap of the age must use the longest time between visits that is
       reached, up to 4,137 cycles in the reviewer's cases.
     - remark
     - Stated against the longest time between visits by load.
     - None.
   * - 70
     - Idle slices read their way memories every second cycle, which changes the activity of the power analysis.
     - remark
     - The sign-off's power figure takes fixed activity, so it is not changed. Stated here.
     - None.
