Memory pins in the antenna check
================================

The stricter copy of the kit's antenna deck that ``signoff help closing`` gives (the
credit for a driver that only a higher metal joins taken out) flagged two input gates of
the partition's memory ``u_buf0.u_ram`` (record *Balance chains set on the routed top*,
section Antennas, stricter deck). This record traces them to their nets, gives the cause
and the flow's change, and the runs on the rebuilt partition and top.

Trace
-----

A KLayout netlist extraction of the partition's GDS of that record, flattened in a window
of 500 x 450 um around the memory and connected from GatPoly through Cont, Metal1 and Via1
to Metal2 only (what a gate carries when Metal2 is etched), probed at each marked gate:

.. code-block:: text

   gate (342.47, 546.50)  Metal2 48.655 um2, from the gate to y = 769.59 um
   gate (328.70, 533.50)  Metal2 49.015 um2, from the gate to y = 756.14 um

Each Metal2 piece leaves the memory at a B-port pin (x = 339.885 and 326.115 um, the pin
row at y = 585.45 um) and runs upright 170 to 184 um into the central band before the
router's first via up. In the partition's DEF those are ``net3962`` into ``B_ADDR[1]`` and
``net3934`` into ``B_ADDR[8]``. The trial diodes of the earlier record were on
``B_CLK`` and ``B_ADDR[6]``, the pins nearest the markers in x, and not on these nets.

Cause
-----

OpenROAD's ``check_antennas -verbose`` on the same database read both nets within the
rule, with the wire that the router added alone:

.. code-block:: text

   net3934  u_buf0.u_ram/B_ADDR[8]  Metal2  Cumulative area ratio: 171.79  Required ratio: 200.00
   net3962  u_buf0.u_ram/B_ADDR[1]  Metal2  Cumulative area ratio: 186.72  Required ratio: 200.00

The memory's LEF gives each such pin the ratio that its own metal already takes inside
the memory, as ``ANTENNAMAXAREACAR`` (72.81 for ``B_ADDR[8]``, 56.10 for ``B_ADDR[1]``,
from ``ANTENNAPARTIALMETALAREA`` 14.44 and 11.09 um2 on a gate of 0.20085 um2), and
OpenROAD's check leaves it out. The sums, 244.6 and 242.8, are the deck's 244.9 and
243.2. The largest such share in the design's four memory types is 82.4 (two-port) and
70.2 (single-port), so any net into a memory pin could read up to 82 below the layout.

Change
------

``flow/macro_antenna.tcl``, sourced by the global-route stage of both levels before any
antenna repair, sets each memory input pin's gate area in the database to
``gate x (1 - CAR / limit)``, with CAR from the memory's LEF (read as text from the kit)
and the limit the smallest cumulative ratio of the routing layers at and above the pin's
layer (200). A wire that meets the limit on the smaller gate then keeps wire plus memory
metal within the limit on the real gate. The database carries the changed figures into
detailed routing's antenna rounds, the ECO and the top's repair sessions. The script
stops on a LEF line it cannot parse, a pin or layer that the database lacks, a layer
without an antenna rule, or a pin whose own share reaches the limit. On the database of
the earlier record it made ``check_antennas`` report exactly the two nets (270.14 and
271.28 against 200), and nothing else in the partition.

Partition
---------

``make top-gds`` with 8 threads, from the partition's global-route stage (the stages
before it unchanged):

.. list-table::
   :header-rows: 1

   * - Stage
     - Antenna repair
   * - global route
     - 74 diodes, then 7 jumpers on 5 nets, then 1 diode; 1 net over the rule after the
       hold repair
   * - detailed route
     - 11 nets over the rule, 17 diodes; then 1 net, 1 diode; then none
   * - ECO
     - none over the rule
   * - routed partition
     - 93 diodes (91 before)

The stricter deck on the rebuilt partition's GDS (15 minutes, KLayout 0.30.8) reports no
marker, where it had reported the two gates at 244.9 and 243.2. The flow's report after
the ECO, both corners loaded, reads setup +0.493 ns and hold +0.018 ns at slow, +0.037 ns
at fast.

The partition's whole ``signoff run --record`` (4 jobs, 19.4 minutes) on the rebuilt
partition: SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults not
applicable; record wrote its 15 figures).

.. code-block:: text

   setup/func/slow_1p08V_125C  0.46087 ns, u_buf2.u_ram/B_DOUT[0] to read_data[64]_reg/D
   hold/func/fast_1p32V_m40C   0.008427 ns, macro_read_address[8]_reg/Q to u_buf3.u_ram/B_ADDR[8]
   antenna                     1 of 1 items passed
   power                       14.74 mW (workload, func, typ)
   drop/VDD                    0.057 %
   mutants                     29 of 30 (all), 16 of 20 (control)

Hold at fast is 8 ps lower than before (+0.016 ns): the worst path is again a memory
address input, ``B_ADDR[8]`` of ``u_buf3``, which now carries a jumper or diode from the
antenna repair. The ECO repairs hold to a margin of 0.06 ns on the flow's extraction, and
the flow's report after it reads +0.037 ns at fast over all paths (both corners loaded);
sign-off, on its own fast extraction with one corner loaded, reads 0.008 ns.

Top
---

The same ``make top-gds`` then built the top again from its floorplan, since the
partition's views changed, with the memory pins of the top's three memory types counted
the same way (70.2 and 82.4 used inside at most). Every stage ran as in record *Balance
chains set on the routed top*, 2 h 20 min in all from the partition's global route to the
top's GDS (8 threads):

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - global route
     - 62 jumpers on 47 nets and 1 diode, then no net over the rule
   * - detailed route
     - router markers 0; 11 nets over the rule, left to the repair sessions (the top
       runs no antenna rounds in the route stage)
   * - balance, slow
     - 18 chain cells taken off (5 ``clk_core``, 4 ``clk_cfg``, 9 ``clk_smp``):
       ``clk_core`` 3.898 to 3.283 ns against 3.239 ns, ``clk_smp`` 3.930 to 2.777 ns
       against 2.822 ns
   * - ECO, slow and fast
     - 19 hold buffers (fast); router markers 0
   * - repair, slow
     - 9 registers moved off clock branch nets, 18 memory outputs buffered, 1 hold
       buffer in each pass; router markers 0
   * - repair, fast
     - 41 hold buffers (18, then 23 in the shift-mode pass), 42 diodes for 22 pins over
       the antenna ratio, 8 more for 7 pins, then none; router markers 0
   * - repair, typical
     - 3 register clock pins over 135 ps given a buffer; router markers 0

The stricter antenna deck on the top's GDS (70 minutes, one thread) reports no marker,
in the partition cells or the top's own; the top's ``hold7362`` of the earlier layout (203)
is gone with the new routing.

The top's whole ``signoff run --record`` (10 jobs, 75.5 minutes): SIGNOFF PASS, 30 checks
passed (frozen, rebuilt, faults not applicable; record wrote its figures; ``levels`` read
the partition's run above).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
     - Worst output hold (ns)
     - Worst removal (ns)
   * - func, slow
     - +1.455 (``beam2_data[23]`` into ``u_beam2``)
     - +0.215
     - +0.451
     - +0.644
   * - func, typical
     - +2.567
     - +0.124
     - +0.267
     - +0.376
   * - func, fast
     - +3.155
     - +0.063 (``mem_rdata[31]_reg`` into ``s_axi_rdata[31]_reg``)
     - +0.164
     - +0.226
   * - shift, slow
     - +8.709
     - +0.151
     - +0.451
     - +0.425
   * - shift, typical
     - +9.039
     - +0.095
     - +0.267
     - +0.208
   * - shift, fast
     - +9.214
     - +0.062 (``s_axi_wdata[29]`` into ``u_regs.w_data[29]_reg``)
     - +0.164
     - +0.105

Clocks, from sign-off's slow timing over the top's own register clock pins (memories
left out): ``clk_core`` 3.386 ns mean (3.116 to 4.156, 2,928 pins), ``clk_cfg`` 3.484 ns,
``clk_smp`` 2.851 ns, ``clk_fmt`` 1.553 ns; worst clock slew 126.4 ps at typical (limit
150); port skew at most 0.266 ns (``clk_fmt``, limit 0.5). Other figures: power 81.08 mW
(typical, workload), static IR drop 0.135% (VDD), cell area 522,642 um2, 152 excepted
endpoints, mutants 29 of 30 and 17 of 20, antenna 0 nets.

Own checks and hand-off
-----------------------

The own checks of ``make -k signoff``, with both whole runs above taken as made, ran as
three ``make -k`` calls with 4 threads: scan shift, channels, four-state, reset release,
the partition's floorplan checks, latency and the bad inputs beside the top's run (7.6
minutes; the bad inputs then stopped on the IR-drop one, since the top's run had emptied
its folder), flat timing and clock skew after the top's extraction (13.1 minutes), and
IR drop across the levels with the bad inputs after the top's run (10.5 minutes). Every
check passed and every bad input failed as expected:

.. code-block:: text

   flat func slow    setup +1.015 ns  hold +0.215 ns
   flat func fast    setup +2.948 ns  hold +0.063 ns
   flat shift slow   setup +1.015 ns  hold +0.098 ns
   flat shift fast   setup +6.402 ns  hold +0.063 ns
   clk_core skew: 0.453 ns across 4 partitions (3.066 to 3.519), limit 0.7 ns
   clk_smp skew: 0.231 ns across 4 partitions (2.823 to 3.054), limit 0.7 ns
   ir levels: worst 0.1353% on VDD (top cells), at most 3.0%
   channels: 30.00 um between each pair of partitions; utilization 53.13% in brr_beam
   scan shift: partition 2 of 2 chains, top 10 of 10 chains

Flat shift-mode hold at slow is +0.098 ns (+0.168 ns on the earlier layout); the top's
``clk_core`` registers, set to the partitions' mean, spread 1.42 ns flat (2.732 to
4.156 ns), the divider's registers at the split the earliest.

``make handoff`` (4 threads, 8.5 minutes) passed 65 of 65 items; each of the 24 slacks
equals sign-off's to the picosecond. The partitions' clock pins arrive at 1.785 to 1.869 ns
(``clk_core``) and 1.586 to 1.633 ns (``clk_smp``) at slow, 0.896 to 0.947 ns and 0.824 to
0.842 ns at fast (mean of early and late, logs ``brr_top_func_slow.log`` and
``brr_top_func_fast.log``).

CI
--

``env -u HOME CI=true CI_JOBS=3 bash .ci/run`` from a fresh clone of commit 2b85988 (the
flow change and the partition's record), with the lock beside it, passed 38 of 38 steps
in 1,524 s, beside the top's build.

Not covered
-----------

- The change lowers the gate area in the database only; the views of both levels carry
  no antenna figures, as before (integration notes, section on what is not checked).
- Cut layers: the memory's LEF gives ``ANTENNAMAXCUTCAR`` on Via2 for two pins of each
  two-port memory and one of each single-port one. The script carries those figures
  over but does not lower anything for them; the stricter deck passes both GDS.
- The stricter deck is the kit's antenna deck edited as ``signoff help closing`` gives
  it; it is not part of the project's checks or of CI, and was run by hand on the two GDS
  files of this record.
- Release 1.0 from a clean checkout is not built on this layout.
