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
