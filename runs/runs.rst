Runs
====

One row per flow run that decided something, slow corner with OCV and uncertainty,
ideal clocks (no clock tree yet). Hold is before any repair. Area is the synthesized
standard-cell area before scan. The records beside this table give the paths and the
causes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk_core
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - partition, TAPS = 4, run 1 (*Partition global-route congestion*)
     - global route
     - not kept
     - not kept
     - not kept
     - 1,190
     - not run
     - 0.255 mm2
   * - partition, TAPS = 4, run 2
     - global route
     - not kept
     - not kept
     - not kept
     - 2,226
     - not run
     - 0.255 mm2
   * - partition, TAPS = 4, run 3
     - global route
     - not kept
     - not kept
     - not kept
     - 1,635
     - not run
     - 0.255 mm2
   * - partition, TAPS = 4, run 4
     - global route
     - +0.240 ns
     - 0
     - -0.67 ns
     - 0
     - not run
     - 0.255 mm2
   * - partition, TAPS = 3, commit 426199f (*Partition placement and global route*)
     - global route
     - +0.604 ns
     - 0
     - -0.667 ns
     - 0
     - not run
     - 0.219 mm2
   * - top, commit 426199f (*Top placement and global route*), estimate
     - global route
     - +0.043 ns
     - 0
     - -0.664 ns
     - 0
     - not run
     - 0.319 mm2
   * - top, commit 7534319, estimate
     - global route
     - -0.087 ns
     - -1.416 ns
     - not kept
     - 0
     - not run
     - 0.334 mm2
   * - top, third run with a 0.6 ns repair slew bound, estimate
     - global route
     - +0.914 ns
     - 0
     - not kept
     - 0
     - not run
     - 0.334 mm2
   * - partition, routed (*Partition clock tree, routing and first whole sign-off run*)
     - GDS, whole sign-off run
     - +0.476 ns (sign-off)
     - 0
     - +0.050 ns (fast)
     - 0
     - 0 router markers; KLayout deck incomplete
     - 0.219 mm2

   * - partition, routed with hold ECO, commit 75a988a (*Top routing, first attempts*)
     - ECO, GDS, whole sign-off run
     - +0.461 ns (sign-off)
     - 0
     - +0.016 ns (fast, sign-off)
     - 0
     - 0 router markers; KLayout deck not finished
     - 0.219 mm2
   * - top, scripted trunks, memories at the north edge (*Top clock trunks and tree*)
     - detailed route, stopped
     - +0.525 ns at global route, slow corner alone
     - 0
     - +0.103 ns (slow), after repair
     - 0
     - 58 router markers after 17 iterations, shorts at the out_* pins
     - 0.334 mm2
   * - top, memories 48 um below the edge (*Top routing, first attempts*)
     - detailed route, antenna repair did not finish
     - +0.974 ns at global route, slow corner alone
     - 0
     - +0.016 ns (slow), after repair
     - 0
     - 0 router markers; 12 antenna nets
     - 0.334 mm2
   * - top, ECO and repair sessions, commit 0ddc022 (*Top ECO, repairs and first sign-off runs*)
     - GDS, sign-off run without DRC
     - +0.116 ns (sign-off)
     - 0
     - +0.013 ns (shift, fast, sign-off)
     - 0
     - 0 router markers, 1 antenna net; main rules stopped for memory on the earlier GDS
     - 0.334 mm2
   * - top, rebuilt with the register-block change, commit 829c60a (*Top rebuilt with the register-block change*)
     - GDS, whole sign-off run
     - +0.074 ns (sign-off)
     - 0
     - +0.019 ns (output hold, slow, sign-off)
     - 0
     - 0 router markers, 0 antenna nets; DRC main rules no marker
     - 0.333 mm2
   * - both levels, release runs on the databases above (*Release runs*)
     - release sign-off run
     - +0.074 ns top, +0.461 ns partition (sign-off)
     - 0
     - +0.019 ns top, +0.016 ns partition (sign-off)
     - 0
     - DRC main rules no marker at either level
     - 0.333 mm2 top
   * - top, rebuilt with the gated clk_cfg, commits a21a30b to 2ce48b0 (*Top rebuilt with the gated clk_cfg*)
     - GDS, whole sign-off run
     - +0.174 ns (sign-off)
     - 0
     - +0.064 ns (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets; DRC main rules no marker; ``record`` stale
     - 0.333 mm2
   * - top, balance chains set on the routed top, commit f126e89 (*Balance chains set on the routed top*)
     - GDS, whole sign-off run
     - +1.446 ns (sign-off)
     - 0
     - +0.060 ns (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets; DRC main rules no marker
     - 0.333 mm2
   * - both levels, memory pins counted in the antenna check, commit 01c03ec (*Memory pins in the antenna check*)
     - GDS, whole sign-off runs
     - +1.455 ns top, +0.461 ns partition (sign-off)
     - 0
     - +0.062 ns top, +0.008 ns partition (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets; DRC main rules no marker; stricter antenna deck no marker
     - 0.333 mm2
   * - release 1.0, commit 811fd74, from a clean checkout (*Release 1.0*)
     - GDS, whole and release sign-off runs
     - +1.455 ns top, +0.461 ns partition (sign-off)
     - 0
     - +0.062 ns top, +0.008 ns partition (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets; DRC main rules no marker
     - 0.333 mm2
   * - both levels, views and repairs on sign-off's extraction, flow of commit 9e07a15 (*Repairs on sign-off's extraction*)
     - GDS, whole sign-off runs
     - +1.214 ns top, +0.466 ns partition (sign-off)
     - 0
     - +0.051 ns top (slow), +0.077 ns partition (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets; DRC main rules no marker; stricter antenna deck: none in the partition, three top nets within 220
     - 0.333 mm2
   * - release 1.1, commit 00f851f, from a clean checkout (*Release 1.1*)
     - GDS, whole and release sign-off runs
     - +1.214 ns top, +0.466 ns partition (sign-off)
     - 0
     - +0.051 ns top (slow), +0.077 ns partition (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets; DRC main rules no marker; stricter antenna deck: none in the partition, three top nets within 220
     - 0.333 mm2
   * - partition with gated read side and power trees, commit 5bc7c94 (*Clock power profile*, After)
     - GDS, whole sign-off run
     - +0.078 ns (sign-off, ``rst_core_n`` recovery)
     - 0
     - +0.063 ns (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets after six antenna rounds; DRC main rules no marker
     - 0.305 mm2 placed cells
   * - top on the rebuilt partition, copy after its ECO sessions (*Clock power profile*, After)
     - ECO sessions; sign-off parasitics, power and goals only
     - +1.744 ns (slow, first ECO session on sign-off's extraction)
     - 0
     - +0.053 ns (fast, second ECO session), before the final hold rounds
     - 0
     - not run
     - not measured
   * - top on the rebuilt partition, with port buffers and final hold rounds, commit 0ccde99 (*Clock power profile*, After)
     - GDS, whole sign-off run
     - +1.121 ns top (sign-off, ``beam2_data[25]`` into ``u_beam2``); +0.892 ns flat
     - 0
     - +0.061 ns top (fast, sign-off), +0.216 ns (slow); flat the same
     - 0
     - 0 router markers, 0 antenna nets; DRC main rules no marker; stricter antenna deck: no marker at either level
     - 0.534 mm2 top cells
   * - release 1.2, commit 146ccb4, from a clean checkout (*Release 1.2*)
     - GDS, whole and release sign-off runs
     - +1.121 ns top, +0.078 ns partition (sign-off); +0.892 ns flat
     - 0
     - +0.061 ns top (fast), +0.063 ns partition (fast, sign-off); flat +0.061 ns (fast), +0.216 ns (slow)
     - 0
     - 0 router markers, 0 antenna nets; DRC main rules no marker; stricter antenna deck: no marker at either level
     - 0.534 mm2 top cells
   * - trial views bounded on both sides, with early views, on release 1.2's layouts (*Timing views against their netlists*)
     - partition views and port groups only, ``make trial-bound-views``
     - no port group better hierarchically than flat
     - not applicable
     - every port group no better hierarchically than flat with the early and late views, by 11 to 109 ps; outputs up to 29 ps better with the late views alone
     - not applicable
     - not run
     - not applicable
   * - partition on the repaired RTL, commit c897599 (*Repairs of release 1.2*, Layout)
     - GDS, whole sign-off run
     - +0.090 ns (sign-off, ``rst_core_n`` recovery)
     - 0
     - +0.063 ns (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets; DRC main rules no marker; stricter antenna deck: 2 nets at 200.14 and 200.66 over 200
     - 0.306 mm2 placed cells
   * - top on the repaired RTL and partition (*Repairs of release 1.2*, Layout)
     - GDS, whole sign-off run (``record`` against release 1.2's figures failed)
     - +1.081 ns top (sign-off, ``beam2_tag[0]`` into ``u_beam2``); +0.912 ns flat
     - 0
     - +0.060 ns top (fast, sign-off), +0.166 ns (slow); flat +0.053 ns (fast), +0.166 ns (slow)
     - 0 at global route; the finish stage's incremental route ended with congestion, cleared by detailed routing
     - 0 router markers, 0 antenna nets; DRC main rules no marker
     - 0.568 mm2 top cells
   * - partition on the repaired RTL, clean build of commit 2bd5167 with the stricter antenna pass (*Repairs of release 1.2*, Layout)
     - GDS, whole sign-off run and release run, SIGNOFF PASS
     - +0.090 ns (sign-off, ``rst_core_n`` recovery)
     - 0
     - +0.063 ns (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets; DRC main rules no marker; stricter antenna deck: no marker (10 diodes at the 2 nets of its first round)
     - 0.306 mm2 placed cells
   * - top on the repaired RTL, clean build of commit 2bd5167 (*Repairs of release 1.2*, Layout)
     - GDS, whole sign-off run, SIGNOFF PASS; release run ended without a verdict
     - +1.086 ns top (sign-off, ``u_merge.input_sample[65]_reg`` into ``u_merge.product_low[123]_reg``); +0.912 ns flat
     - 0
     - +0.060 ns top (fast, sign-off), +0.166 ns (slow); flat +0.053 ns (fast), +0.166 ns (slow)
     - 0 at global route; the finish stage's incremental route ended with congestion, cleared by detailed routing
     - 0 router markers, 0 antenna nets; DRC main rules no marker; stricter antenna deck: 1 net at 200.12 within 220
     - 0.568 mm2 top cells
   * - partition on the mended RTL, first whole run (*Releases by pulse*, Layout)
     - GDS, whole sign-off run, SIGNOFF FAIL (slack, crossings, record)
     - -0.121 ns (sign-off, ``rst_core_n`` recovery into ``tap_data[78]_reg``)
     - not kept
     - not kept
     - 0
     - 0 router markers, 0 antenna nets; stricter antenna deck: no marker in its first round
     - 0.318 mm2 placed cells
   * - partition on the mended RTL, ECO with setup repair, commit 25b6587 (*Releases by pulse*, Layout)
     - GDS, whole sign-off run SIGNOFF PASS (``--record``)
     - +0.111 ns (sign-off, ``rst_core_n`` recovery into ``u_rd.queue_offset1[39]_reg``)
     - 0
     - +0.055 ns (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets; DRC main rules no marker; stricter antenna deck: no marker in its first round
     - 0.318 mm2 placed cells
   * - partition of the RTL with the waiting writer, commit 7052ba8, flow of commit 72b7542 (*Windows before their descriptor*, Layout)
     - GDS, whole sign-off run SIGNOFF PASS (``--record``), after two runs that failed ``electrical`` at a memory address pin (0.603 ns over 0.5952)
     - +0.216 ns (sign-off, ``u_buf3.u_ram/B_DOUT[15]`` into ``read_data[111]_reg``)
     - 0
     - +0.047 ns (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets; DRC main rules no marker; stricter antenna deck: no marker in its first round
     - 0.322 mm2 placed cells
   * - top of the RTL with the waiting writer, clean build of commit 935c2c1, ECO of commit b0cb117 (*Windows before their descriptor*, Top)
     - GDS, whole sign-off run SIGNOFF FAIL (``rtl`` alone; 29 checks passed, ``--record``); release run SIGNOFF FAIL (``rtl`` alone; 30 passed)
     - +0.643 ns top (sign-off, func, slow); flat +0.643 ns
     - 0
     - +0.060 ns top (fast, sign-off), +0.209 ns (slow); flat +0.052 ns (fast), +0.143 ns (slow)
     - 0 at global route; the ECO sessions' incremental routes ended with congestion, cleared by detailed routing
     - 0 router markers, 0 antenna nets; DRC main rules no marker; stricter antenna deck: 1 net at 201.93 within 220
     - 0.580 mm2 top cells
