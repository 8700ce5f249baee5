Top clock trunks and tree
=========================

``make top-cts`` and trials of ``flow/top_clock.tcl`` and ``flow/cts.tcl`` on the top's
placed database, 4 to 8 threads, slow corner unless marked. The partitions are timed by
views written from the routed partition. These runs decided how the top's clocks are
built: scripted trunks to a split point, small taps for the tree builder, buffer chains
that balance the top's registers with the partitions', and repair in sessions of one
corner.

Trials
------

Figures at the clock tree stage, on the placement's wire estimates. Latency is the clock
arrival at the pins named, in ns.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Trial
     - What changed
     - Result
   * - 1
     - Trunks and gates placed, taps driven by ``sg13g2_buf_16``
     - The tree builder skipped both taps (``CTS-0105 Net ... already has clock buffer``),
       and ``-repair_clock_nets`` drove up to 127 registers from one buffer. clk_core
       registers 1.92 to 4.81 (skew 2.89), clk_cfg registers near 9.7, setup -4.004,
       hold -1.835.
   * - 2
     - Taps on ``sg13g2_buf_2``, which the tree builder doesn't use; 300 um between its
       buffers
     - Trees built, with chains of about 20 buffers on the long branches. The inner
       partitions' last leg ran 1,490 um unbuffered: clk_smp partition pins 3.01 to 3.68
       (0.67 apart).
   * - 3
     - Legs fixed at half a pitch each; divider moved to the split; 600 um between tree
       buffers; balance chains after the tree
     - clk_smp partition pins 2.893 to 2.910. The tree builder moved the divider's mux
       to the middle of clk_cfg's registers, 1.9 mm away: clk_cfg registers 5.6 to 6.1
       against clk_core's 4.6.
   * - 4
     - Divider group held FIRM through the tree, its other loads behind a buffer, a
       balance chain of its own; both corners in one session
     - clk_cfg registers 4.32 to 4.66, clk_core mean 4.73. After repair: clk_core setup
       -1.150, clk_cfg -1.403, fast clk_cfg hold -1.782, all on clk_cfg paths.
   * - 5
     - Repair in sessions of one corner; gated roots split to fanout 8; the tie cells of
       the moved synchronizers moved with them
     - All setup and hold met at both corners (below).

In trial 4 the worst clk_cfg path at the slow corner had a capture clock with fast-corner
delays (0.013 ns at the ``clk_core`` pin against 0.030 ns on the launch side). With both
corners loaded, the generated clock's latency mixes them, so the repair chased misses that
a session of one corner does not see, and the hold buffers that it put on the cfg reset
made a real recovery miss. From trial 5 on, the top's clock tree stage repairs setup and
slow hold with the slow corner alone, and a second session repairs fast hold
(``flow/hold.tcl``).

Clock tree stage
----------------

``make top-cts``, 8 threads, 20,161 cells before the tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - clk_core
     - +0.638
     - +0.101
     - +4.081
     - +0.101
   * - clk_smp
     - +1.354
     - +0.246
     - +3.057
     - +0.109
   * - clk_fmt
     - +2.505
     - +0.103
     - +4.049
     - +0.119
   * - clk_cfg
     - +2.207
     - +0.004
     - +5.696
     - +0.140

The balance chains took 12 buffers on clk_core (the top's registers from 3.437 to
4.490 ns against the partitions' 4.499), 2 on clk_cfg and 24 on clk_smp. The tree has 771
buffers and 12 more that split gated roots, and hold repair put in 1,081 delay cells. The
repair's own slew bound of 0.6 ns is missed by the four partition clk_smp pins (0.642 to
0.651 ns, estimated), which the library's limit does not bind.

Global route
------------

The same database at global route (``make top-grt``, slow corner alone): setup +0.525 ns
on clk_core, +0.420 on clk_smp, +2.437 on clk_fmt and +2.418 on clk_cfg, hold at least
+0.103 ns, no overflow. On routed wires the trunks are faster than the placement's
estimate said: the partitions' clk_smp pins arrive at 1.517 to 1.661 ns (3.0 ns
estimated), while the top's clk_core registers average 3.971 ns. The top's registers
therefore run about 0.9 ns after the partitions' (pin plus the view's 1.48 ns), which
costs the top-to-partition setup paths that margin and needs no hold repair. The chains
are not measured again after global route; that is left open.

Flat insertion delay and skew
-----------------------------

``scripts/clock_skew.tcl`` on the routed top before its ECO, with the partition's ECO
netlist and SPEF read for each instance, slow corner: clk_core reaches the partitions'
register and macro clock pins at 3.036 to 3.414 ns (skew 0.378 ns, of which 0.333 ns lies
inside each partition) and clk_smp at 2.706 to 2.993 ns (0.287 ns). Both meet 5.1 ns and
0.7 ns, with the plan's 3.4 ns of insertion.
