Scanner sweeps 2
================

The sweep figures of the Interface (Aging and retirement) and of the change's text were measured again on the RTL of
commit b089004, on both builds: the frozen RTL and testbench, and the sources with the change's patches
(``make eco-src``), whose key restore passes a scanner alert every third cycle instead of every fourth. Both benches
were the sweep build with the visit monitor (``+define+VISIT_MONITOR``), compiled by Verilator 5.046 with two and one
threads. Every run took under five seconds. The frozen ``make sweep`` passed its 12 runs with the figures of the
Interface's table as before, and ``make sweep-phase`` passed 19 of 19 on each build (frozen at most 2,002 between
visits and 1,708 from turning old, changed 1,952 and 1,424).

Three testbench options were added for these runs, each defaulting to the former behaviour: ``+crowded=N`` (buckets
holding several old orders), ``+phase_bucket=N`` (the orders turn old only after the scanner has visited bucket
``N``, so that the crowded buckets come first or last in the sweep) and ``+age_stagger=N`` (the frozen workload's
gap between the slices of a bus; 0 ages all four at once, as the change's workload does). ``eco/tb.patch`` was
written again for the new context. The slice sees the new coarse time about three visits after the release, so
``+phase_bucket=86`` puts 90 crowded buckets last and ``252`` puts them first. ``+phase=512`` adds one idle round
before the release, because without it the measure between visits also counts a gap from while the orders were being
placed (bucket 90 of ``sweep_full`` with the crowded buckets first: 2,432 to 2,446 cycles frozen, 2,084 to 2,094
changed, from a visit made before the orders existed).

Ninety buckets of four
----------------------

Four one-sided orders in each of buckets 0 to 89 of one slice and one in each other bucket (526 visits, 270 of them
revisits), seeds 1 to 4, crowded buckets first and last, ``+phase=512``.

.. list-table:: Between visits / from turning old, cycles
   :header-rows: 1
   :widths: 30 35 35

   * - Load
     - Frozen
     - Changed
   * - full load (``sweep_load``), 1,000 events per 1,000 cycles
     - 2,052 to 2,080 / 2,077 to 2,101, every run fails
     - 1,580 to 1,746 / 1,581 to 1,738, every run passes
   * - no traffic (``sweep_full``)
     - 2,050 to 2,074 / 2,045 to 2,069, every run fails
     - 1,564 to 1,570 / 1,531 to 1,567, every run passes

.. code-block:: text

   frozen  sweep_load +seed=1 +crowded=90 +phase_bucket=86 +phase=512
   BENCH ERROR [5234] a sweep took 2099 cycles, more than 2048
   BENCH ERROR [5304] slice 0: bucket 89 went 2078 cycles between two visits, more than 2048
   changed sweep_load +seed=1 +crowded=90 +phase_bucket=86 +phase=512
   FIGURE longest_sweep_cycles 1736
   FIGURE visit_interval_marked 1746

The frozen build is held by its key restore: 526 scanner alerts at one every fourth cycle take at least 2,104 cycles,
so the load hardly matters. The changed restore carries them in 1,578. At full load the changed build needs fewer
than four cycles a visit, although random keys give the slice about one event every four cycles against one
operation every second cycle; where the scanner finds the extra slots was not traced.

Hot slice, all slices ageing, dense case
----------------------------------------

``hot_slice`` seed 1 at 16 positions of the scanner (``+phase_bucket`` 12 to 252 in steps of 16, ``+phase=512``)
gave the same figures on both builds, 1,808 to 2,214 between visits and 1,797 to 2,209 from turning old, the longest
with the crowded buckets last (``+phase_bucket=44``); positions 28 to 92 exceed 2,048. Here the slots bind, not the
restore. The slice took 329 to 330 events per 1,000 cycles.

.. list-table:: Seeds 1 to 4
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Frozen
     - Changed
   * - ``workload``, all four slices ageing at once (frozen ``+age_stagger=0``)
     - 938 to 947 events per 1,000 cycles, 1,984 to 2,032 / 1,965 to 2,016
     - 1,000 events, 1,473 to 1,613 / 1,464 to 1,590
   * - ``dense_aging``
     - 702 to 728 events, 4,014 to 4,034 / 3,997 to 4,027, longest refusal 8 cycles
     - 836 to 856 events, 3,011 to 3,033 / 3,000 to 3,030, longest refusal 5 cycles

The remaining cases of the table were run on the changed build with default options (``workload``, ``aging`` seed 5,
``sweep_load`` seeds 1 to 4, ``sweep_runs``, ``sweep_full``, ``hot_slice``, ``dense_aging`` and ``retune`` seed 1)
and all pass; their figures are in the change's text. In the retune case the last ``AGED`` left 3,078 cycles after
the write (frozen 4,102).

Not run
-------

``hot_slice`` ran on seed 1 only. The placement by ``+phase_bucket`` was confirmed by the bucket of the longest gap
in ``sweep_full``, not by tracing the scanner. The runs were started by a script outside the repository with the
plusargs of the ``make`` targets, except the frozen ``make sweep``. No gate-level run, coverage or mutant run was
made on these options.
