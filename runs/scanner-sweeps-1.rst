Scanner sweeps 1
================

The scanner of commit 2731f64 kept every visit due, but never visited ahead of its pace and issued one visit at a
time, and the review of it (Design review, rows 53 to 60) found the time between two visits of a bucket well over
2,048 cycles. Five RTL variants were compared on copies of the testbench under ``/var/cache``, built with a small
monitor bound into ``dcr_scanner`` that recorded the longest time between two visits of each bucket, on the frozen
RTL and on the change's patched RTL and testbench (whose workload ages all four slices at once). The monitor later
became ``tb/dcr_visit_monitor.sv`` in the sweep build.

Variants, in the order tried:

- A: one visit at a time, visits ahead of the pace in free slots while the alert queue holds at most three.
- B: two visits under way, owed revisits ahead of the next bucket, visits ahead of the pace as in A.
- C: B with visits ahead of the pace only while the alert queue holds nothing (``V_e``).
- D: B with visits ahead of the pace only after a visit that raised no alert (``quiet``, commit ff8c819).
- E: B with the alert stations' pointer moved on every accepted transfer (commit 52754af, which also gave events
  two slots in three while owed visits are repaid; that part was taken back in b089004).

.. list-table:: Frozen RTL (time between visits / port measure, cycles)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Variant
     - ``sweep_load`` 1 to 4
     - ``sweep_runs`` 1
     - ``dense_aging`` 1, events
     - ``workload`` 1
   * - A
     - 2,030 to 2,162 / 1,656 to 1,746
     - 2,020 / 1,742
     - 510
     - 1,620 port
   * - B
     - 1,946 to 1,996 / 1,560 to 1,578
     - 2,002 / 1,708
     - 736
     - 1,224 / 1,167
   * - D
     - 2,026 to 2,098 / 1,771 to 1,780
     - 2,140 / 1,846
     - 730
     -
   * - E
     - 1,946 to 1,998 / 1,560 to 1,582
     - 2,002 / 1,708
     - 952, longest refusal 5
     -

.. list-table:: The change's RTL and testbench, all four slices ageing at once
   :header-rows: 1
   :widths: 16 42 42

   * - Variant
     - ``workload`` seeds 1 to 8, events per 1,000 cycles
     - ``dense_aging`` 1
   * - A
     - 999 to 1,000
     - 760, longest refusal 1,924
   * - B
     - 960 to 966
     - 798
   * - C
     - 953 to 971
     - 792
   * - D
     - 1,000 on every seed, sweeps 1,785 to 1,802
     - 794, longest refusal 74
   * - E
     - 1,000 on every seed, sweeps 1,555 to 1,597
     - 1,000, longest refusal 0, sweeps 3,010 to 3,027

B's loss came from the stations. With both slices of a bus sending scanner alerts, a station whose skid was full
never moved its round-robin pointer, so one slice got every ready and the other's alert queue filled, which stopped
its events and, through the merged order, both streams. D kept the throughput by keeping scanner alerts to the pace,
but then the crowded sweeps missed the bound between visits. E mends the station and keeps B's sweeps. Its share of
two slots in three for events was taken back because the aging run's sweep after an alert stall rose to 2,091
cycles and the bench's priority check failed.

Not run: the variants' ``sweep_full``, ``hot_slice`` and ``retune`` cases, and any variant at gate level. The final
RTL's figures come from ``make sweep`` and are given in the Interface.
