Partition clock tree, routing and first whole sign-off run
==========================================================

``make beam-cts beam-grt beam-route beam-gds`` on the flow of commit 3b9a397 (with
``ROUTE_SLEW_MARGIN`` at 20; the commit sets 40), 8 threads, then
``signoff run signoff/brr_beam.toml``. This run showed that the partition's first
cut closes setup and hold at both corners once routed, and left three checks open.

Stages
------

Slack in ns per clock, setup / hold. Stages 1 and 2 use estimated parasitics, stage 3
the flow's own extraction with the kit's nominal rules.

.. list-table::
   :header-rows: 1

   * - Stage
     - slow clk_core
     - slow clk_smp
     - fast clk_core
     - fast clk_smp
     - Other
   * - clock tree
     - +0.452 / +0.251
     - +0.651 / +0.219
     - +2.230 / +0.102
     - +2.334 / +0.108
     - TNS 0, 53% utilization
   * - global route
     - +0.489 / +0.214
     - +0.530 / +0.284
     - +2.263 / +0.101
     - +2.381 / +0.108
     - overflow 0
   * - detailed route
     - +0.490 / +0.146
     - +0.710 / +0.192
     - +2.488 / +0.079
     - +2.489 / +0.096
     - 0 router violations, 0 antennas

Causes and fixes on the way:

- Synthesis left one tie cell of each kind driving every unused macro pin and register
  reset, with slews up to 9.6 ns. They were split into 1,288 tie cells.
- With branch points kept off the macros, the tree put registers of the north and
  central bands on 900 um branches and clk_core skew was 0.54 ns. Allowing branch
  points over the macros gave 0.35 ns.
- 562 delay cells on the launching side meet the macros' input hold times. A hold
  margin of 0.03 ns left one macro data input 0.12 ns short at slow in sign-off; 0.1 ns
  closed it.
- Antenna repair put 80 diodes in at global route and 22 after detailed routing.

Insertion delay at slow, from sign-off over the registers: clk_core 1.420 to 1.780 ns
(skew 0.360 ns), clk_smp 1.398 to 1.570 ns (skew 0.172 ns). The macro clock pins lie
within about 0.03 ns of the registers' mean in the flow's own report.

Sign-off
--------

Passed: lock, design, size, structure, equiv, rtl, bench, coverage, mutants,
placement, macros, grid, routing, antenna, power, ir (0.06% drop), lvs, corners,
parasitics, slack (setup +0.476 ns at slow, hold +0.050 ns at fast, shift setup
+6.87 ns), clocks, sdc, constrained, exceptions. crossings passed in a rerun of that
check alone after two register names in the configuration were corrected.

Open, each in ``signoff/pending``::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst st_pend[6]_reg/D 2.763 ns (at most 2.507)
    fail synth/test=workload: fails from seed1, seed2, seed3, ones: ... beam1_ovf 100 clk_smp
         cycles after the last sof (0)

The slew misses come from a size-1 gate in the central band driving north-band port
registers 580 um away; a 40% slew margin at global route sizes them up, but that has
not been routed. The gate-level failures were the bench's: its checkers sampled flops
at time 0 before their reset acted, and resets that never fell left registers behind
stopped clocks unreset. The bench now pulses its power-on reset and passes on both
netlists in its own runs; no whole sign-off run has judged it since. The DRC deck's
main rules and extra rule sets 1, 2 and 5 gave no marker; sets 0, 3 and 4 had not
finished.

Runtimes with 8 threads: clock tree 1 min, global route 3 min, detailed route 26 min
with the antenna rounds and extraction, GDS 12 s, sign-off without DRC about 15 min.
