Balance chains set on the routed top
====================================

``make top-gds`` with 8 threads from the routed top of record *Top rebuilt with the gated
clk_cfg* (``6_final.odb``, unchanged), with the partition of commit 75a988a as a hardened
block. One change: a first session on the routed database sets the balance chains ahead
of the top's clock taps on the extracted wires, and the ECO and repair sessions follow
it as before (64 minutes for the seven sessions and the GDS).

Cause
-----

After the tree, the clock script lengthens a chain of ``sg13g2_buf_2`` cells ahead of each
of the top's clock taps until the top's registers arrive with the partitions' registers:
at the mean arrival on the partitions' clock pins plus the insertion delay of the
partition's slow view. It measures both on the placement's wire estimates, which take
every clock wire as Metal5. The post-gate trunks to the partitions run mostly on
TopMetal1, so the estimate put the partitions' clock pins about 1.1 ns late, and the top's
own tree about 0.45 ns late. The chains were set against that:

.. code-block:: text

   balance clk_core_balance round 1: 4.443 ns against 4.499 ns
   balance clk_smp_balance round 2: 4.180 ns against 4.184 ns

Timed on the routed top of that record with sign-off's slow extraction, the partitions'
``clk_core`` pins arrive at 1.873 ns (mean of four) and the view adds 1.483 ns, so the
partitions' registers stand at 3.356 ns, while the top's ``clk_core`` registers arrived at
3.990 ns, 0.63 ns later. For ``clk_smp`` the partitions' registers stand at 2.899 ns
(1.620 + 1.279) and the top's two flops at 4.049 ns, 1.15 ns later. Flat timing (record
*Top rebuilt with the gated clk_cfg*) showed the same: the shift constraints count port
inputs from the mean ``clk_core`` arrival over all registers, which the partitions
dominate, so hold missed at port inputs into the top's registers (-0.124 ns at slow).

Change
------

``flow/top_repair.tcl`` has a session ``STAGE=balance`` at the slow corner, the first of
the ``7_eco`` recipe, on ``6_final.odb`` and its extraction. It takes the target from the
partitions' clock pins and the slow view as above, then takes cells off the end of each
chain (the cell that drives the balance buffer) while the top's mean arrival lies more
than half a cell after the target, and adds ``sg13g2_buf_2`` cells while it lies more than
half a cell before. A cell taken off hands its loads to its input net; the nets whose pins
changed are routed again, and the session writes ``7_eco.odb`` and its extraction for the
ECO sessions. ``clk_cfg`` is brought to the new ``clk_core`` mean. OpenSTA keeps a
generated clock's source latency from before the netlist edits (a first try took all
seven ``clk_cfg`` chain cells off with no change read), so the ``clk_cfg`` registers are
measured once and then followed through ``clk_core`` at the gate's clock pin.

.. code-block:: text

   balance clk_core_balance: 3.892 ns against 3.273 ns
   balance clk_core_balance: 5 chain cells taken off, 0 added, 3.279 ns against 3.273 ns
   balance clk_cfg_balance: 1.738 ns against 1.338 ns
   balance clk_cfg_balance: 3 chain cells taken off, 0 added, 1.352 ns against 1.338 ns
   balance clk_smp_balance: 3.918 ns against 2.832 ns
   balance clk_smp_balance: 9 chain cells taken off, 0 added, 2.780 ns against 2.832 ns

(``clk_cfg`` in the second pair is ``clk_core`` at the gate's clock pin.) Five nets changed
and routed with no marker.

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - balance, slow
     - 17 chain cells taken off (5 ``clk_core``, 3 ``clk_cfg``, 9 ``clk_smp``); router
       markers 0
   * - ECO, slow and fast
     - 35 hold buffers (fast); router markers 0
   * - repair, slow
     - 9 registers moved off clock branch nets, 18 memory outputs buffered, 1 hold
       buffer in each pass (the second with 110 shift-mode port delays); router markers 0
   * - repair, fast
     - 36 hold buffers (13, then 23 in the shift-mode pass), 37 diodes for 23 pins over
       the antenna ratio, 6 more for 6 pins, then none; router markers 0
   * - repair, typical
     - 3 register clock pins over 135 ps given a buffer; router markers 0

After the repair, at slow with the flow's extraction, the top's registers arrive at
3.243 ns (``clk_core``, 2,928 pins, 2.992 to 3.834), 3.363 ns (``clk_cfg``, 264) and
2.747 ns (``clk_smp``, 2) (``repair_slow_summary.txt``).

Sign-off
--------

The whole ``signoff run --record`` on the GDS after the last session (``signoff`` 1.6d,
10 threads, 5,120 s; DRC 5,098 s and LVS 4,302 s of it), with the partition's whole run
of record *Top rebuilt with the gated clk_cfg* beside it, ended ``SIGNOFF PASS brr_top: 30
passed; not applicable: frozen, rebuilt, faults, record``. ``record`` wrote the run's 15
figures to ``runs/signoff.csv`` in place of comparing them; ``signoff/pending`` held no row.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
     - Worst output hold (ns)
     - Worst removal (ns)
   * - func, slow
     - +1.446 (``beam2_data[23]`` into ``u_beam2``)
     - +0.197
     - +0.449
     - +0.635
   * - func, typical
     - +2.554
     - +0.123
     - +0.265
     - +0.372
   * - func, fast
     - +3.142
     - +0.060 (``mem_rdata[22]_reg`` into ``s_axi_rdata[22]_reg``)
     - +0.163
     - +0.204
   * - shift, slow
     - +8.711
     - +0.180
     - +0.449
     - +0.434
   * - shift, typical
     - +9.040
     - +0.106
     - +0.265
     - +0.215
   * - shift, fast
     - +9.213
     - +0.060
     - +0.163
     - +0.111

The worst setup path is still the beam input into ``u_beam2``, now 1.27 ns better: the
top's ``clk_smp`` flops, from whose mean arrival the beam inputs are counted, arrive
1.2 ns earlier. The worst removal at slow (``u_sched.desc_end[5]_reg`` from the core
reset) is +0.635 ns. Clocks: the top's registers' mean arrivals at slow are 3.357 ns
(``clk_core``, 3.089 to 4.120), 3.475 ns (``clk_cfg``), 2.838 ns (``clk_smp``) and 1.563 ns
(``clk_fmt``); the worst clock slew 125.1 ps at typical (limit 150); port skew at most
0.272 ns (``clk_fmt``, limit 0.5). Other figures: power 81.13 mW (typical, workload),
static IR drop 0.136% (VDD), cell area 522,868 um2 (532,802 before), 162 excepted
endpoints, mutants 29 of 30 and 17 of 20.

Own checks
----------

``make -k signoff`` with both whole runs taken as made (21.8 minutes, 4 threads) passed
every own check: scan shift through the partition's 2 chains and the top's 10, channels
(30.00 um) and utilization (53.13%), static IR drop across the levels (0.1355%, VDD),
the bad-input runs of the own checks, four-state, reset release, the floorplan and flow
checks of the partition, and read-to-FIFO latency (12 core cycles in every run). Flat
timing and clock skew read this run's corner extractions:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold WNS
     - Hold WNS before
   * - func, slow
     - +1.015 ns
     - +0.197 ns
     - +0.136 ns
   * - func, fast
     - +2.925 ns
     - +0.060 ns
     - +0.064 ns
   * - shift, slow
     - +1.015 ns
     - +0.168 ns
     - -0.124 ns (24 endpoints)
   * - shift, fast
     - +6.402 ns
     - +0.060 ns
     - -0.012 ns (3 endpoints)

.. code-block:: text

   clock      level        pins       min       max      skew
   clk_cfg    top           264     3.369     3.622     0.253
   clk_core   partitions    5504     3.138     3.546     0.408
   clk_core   top          2931     2.705     4.120     1.415
   clk_smp    partitions    2404     2.796     3.091     0.295
   clk_smp    top             2     2.838     2.838     0.000
   PASS clk_core skew: 0.408 ns across 4 partitions (3.138 to 3.546), limit 0.7 ns
   PASS clk_smp skew: 0.295 ns across 4 partitions (2.796 to 3.091), limit 0.7 ns

The top's ``clk_core`` registers were 3.336 to 4.762 ns before. Their spread inside the
top (1.4 ns flat, the divider's registers at the split the earliest) is not a limit of
the specification, and is listed as a weakness.

Antennas, stricter deck
-----------------------

``signoff help closing`` notes that sign-off does not see antennas on nets across a
hardened block's edge, and that the kit's ``antenna.drc`` passes most of them, since it
credits a driver that only a higher metal joins. It gives a stricter copy of the deck
(the credit taken out). That copy was run once with KLayout 0.30.8 on four GDS files; the
deck reports a cell's markers once, in the cell's own coordinates:

.. list-table::
   :header-rows: 1

   * - GDS
     - Time
     - Markers
   * - top of record *Top rebuilt with the gated clk_cfg*
     - 77 min
     - ``brr_beam``: two gates, ratio 244 and 246
   * - partition (``build/beam/7_eco.gds``)
     - 18 min
     - the same two gates, ratio 244 and 246
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` of the kit, alone
     - 2 min
     - none
   * - top of this record
     - 79 min
     - ``brr_beam``: the same two gates; ``brr_top``: one gate, ratio 203

The limit is 200; ``signoff help closing`` lets a ratio up to 220 stand. The partition's
two gates (four gate shapes, each an input pair) lie inside the memory ``u_buf0.u_ram``,
39 and 52 um behind its B-port pin row, at x = 342.4 and 328.6 um of the partition. The
markers were not traced to their nets. The count is cumulative metal over gate area,
from Metal2 up. A trial in a scratch copy of the partition (not kept) put a diode beside
``B_CLK`` and beside ``B_ADDR[6]``, the pins that enter nearest, routed both nets again and
ran the stricter deck on its GDS (17 minutes): both markers stayed at 244.9 on Metal2, and a
third gate (249 on Metal3) came up, so the two gates are on other nets. The pins beside
them without a diode are ``B_MEN`` and ``B_REN`` (one net, from a buffer 100 um away) and
``B_ADDR[9]`` (from a buffer 115 um away); the memory's tied BIST pins there are joined
to tie cells 12 to 16 um away. The memory alone gives none, so the metal
comes from the partition's wires to those pins. They are in all four partitions of the
top. Sign-off's antenna check and the kit's deck pass them, and they are not repaired
here: the nets must first be traced, and a repair in the partition changes its views,
from which the top is built again. The top's gate is
``hold7362`` on ``s_axi_wdata[10]`` (203, within the 220 that may stand). Both stand in the
README's open items.

Hand-off
--------

``make handoff`` on these databases (4 threads, 12.1 minutes, alongside other runs) first
failed one item of 57:

.. code-block:: text

   FAIL timing: brr_top shift typ hold +0.122716 ns, sign-off +0.105733 ns

The stand-alone SDC of each mode was written at the slow corner, so its port budgets
counted from the ``clk_core`` register nearest the mean arrival at slow
(``u_merge.input_weight[54]_reg``). Sign-off picks that register at each corner, and at
typical it is ``u_merge.input_sample[51]_reg`` (at fast ``command_rd_cell[11]_reg``). With
the top's ``clk_core`` registers spread over 1 ns, the two differ by 17 ps at typical, 16%
of the worst hold. The hand-off now holds one SDC for each mode and corner, each written
in a session of its corner; the files of one mode differ only in their reference pins.
The run then passed 65 of 65 items (the 24 slacks equal sign-off's to the picosecond),
and ``make handoff-bad`` failed as expected on both bad inputs (first lines):

.. code-block:: text

   FAIL ports: brr_beam netlist and LEF: beam_tag netlist input [1:0], LEF input [2:0]
   FAIL timing: brr_beam func slow setup -0.006482 ns, sign-off +0.460989 ns
   FAIL timing: brr_beam func slow hold +0.004762 ns, sign-off +0.091080 ns

The headers name commit f126e89 with uncommitted changes (the per-corner SDC scripts,
committed next as 7906028).

CI
--

``env -u HOME CI=true CI_JOBS=3 bash .ci/run`` from a fresh clone of commit f126e89, with
the lock beside it, passed 38 of 38 steps in 2,102 s (beside the top's release run). The
last CI run before it had failed its ``top-function`` step: ``signoff/pending`` held a row
for the flat shift-mode hold miss, which names no check of the configuration
(``SIGNOFF ERROR``); the row is gone, since flat timing now passes.

Release runs
------------

``signoff run --release`` then passed at both levels on these databases (record *Release
runs*, last section). Not run: ``make -k signoff`` and ``make handoff`` from a clean
checkout with an empty build folder, which release 1.0 needs.

Not covered
-----------

- The balance session measures with the flow's nominal extraction at the slow corner
  alone, and balances the means; the spread inside the top's ``clk_core`` tree (1.03 ns in
  sign-off at slow) is left as the tree builder made it.
- The session was run once, on this routed top; it has not been run on a top built from
  a clean checkout.
- The stricter antenna markers in the partition are not traced to their nets nor
  repaired here; record *Memory pins in the antenna check* traces and repairs them.
