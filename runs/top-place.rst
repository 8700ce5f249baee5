Top placement and global route
==============================

``make top-route-estimate`` on commit 426199f, 6 threads, slow corner with 5% OCV
derates and 3% setup uncertainty, ideal clocks. The four partitions are timed by views
written from the placed, unrouted partition (LEF and one Liberty view per corner, each
in its own session), so every figure here is an estimate. This run showed that the
plan's top floorplan places and routes globally without overflow, and named the first
path to fix.

Floorplan and size
------------------

The top is 5,970 x 2,714 um with the partitions at x = 20, 1,510, 3,000 and 4,490 um
along the south edge, 30 um apart. The strip above holds 19,761 cells of the top's own
(3,065 flops), 52% over the 13,000 estimate, most of it the merge's eight 16 x 16
weight products. Synthesis keeps each partition's own retiming registers (132 per
partition); flat synthesis had first merged the four copies of the coefficient
registers into one. The retiming registers are placed by script in rows above each
partition's north pins, because placement regions made the global placer diverge.
The scan chains are stitched by domain: 2,903 flops on clk_core with the clk_cfg flops,
and 110 on clk_fmt.

Timing
------

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS, placement
     - WNS, global route
   * - clk_core
     - -0.513 ns (2 endpoints, TNS -0.547 ns)
     - +0.043 ns
   * - clk_smp
     - +0.036 ns
     - +1.157 ns
   * - clk_fmt
     - +2.959 ns
     - +2.843 ns
   * - clk_cfg
     - +3.408 ns
     - +3.610 ns

The worst path is the scheduler's descriptor arithmetic into a partition's retiming
register, 19 cells and a long net across the strip::

    0.647    0.647 ^ u_sched.entry_gap_lo[0]_reg/Q (sg13g2_sdfrbpq_1)
    ...
    0.711    4.379 ^ _28307_/X (sg13g2_xor2_1)
    ...
    0.386    7.943 v wire15/X (sg13g2_buf_8)
    0.278    8.220 v wire14/X (sg13g2_buf_8)
    0.193    8.777 ^ _28369_/Y (sg13g2_nor2_1)
    0.000    8.777 ^ command_desc_off1[4]_reg/D (sg13g2_sdfrbpq_1)
                     0.043   slack (MET)

Descriptors are sent one event ahead, so a register stage between the arithmetic and
the broadcast costs nothing at the ports. Commit 4fcac13 added it, and the scan outputs
of the partitions, brought to scan_out[9:2] by commit dea2d83, were then cut from
functional-mode setup (commit 7534319: they cross the strip from the partitions' north
ports to the west pins and carry meaning only while shifting). A second run, on commit
7534319 in a fresh build folder, gave:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS at global route, run 1
     - WNS at global route, run 2
   * - clk_core
     - +0.043 ns
     - -0.087 ns (24 endpoints, TNS -1.416 ns)
   * - clk_smp
     - +1.157 ns
     - +1.186 ns
   * - clk_fmt
     - +2.843 ns
     - +2.860 ns
   * - clk_cfg
     - +3.610 ns
     - +3.435 ns

The descriptor path left the worst paths. The new worst endpoints are recovery checks
of the merge's product registers, fed by the core reset synchronizer at the strip's
west end through a chain of small buffers::

    0.262    0.262 ^ u_clkrst.core_sync_n_reg/Q (sg13g2_dfrbpq_1)
    0.439    0.701 ^ _33324_/X (sg13g2_mux2_2)
    2.095    3.922 ^ fanout1426/X (sg13g2_buf_1)
    1.464    5.386 ^ fanout1425/X (sg13g2_buf_1)
    ...
    0.008    8.973 ^ u_merge.product_high[70]_reg/RESET_B (sg13g2_sdfrbpq_1)
                    -0.087   slack (VIOLATED)

The reset net of the core domain was buffered by repair_design as an ordinary net, with
size-1 buffers of 1.5 ns slew across the strip, because the library's slew limit is
2.5 ns. A third run, with the flow of commit 3b9a397, gave repair a slew bound of 0.6 ns (``FLOW_MAX_SLEW``,
not in the sign-off SDC), which buffers such nets with strong cells:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS, placement
     - WNS, global route
   * - clk_core
     - +1.394 ns
     - +0.914 ns
   * - clk_smp
     - +3.115 ns
     - +3.114 ns
   * - clk_fmt
     - +2.982 ns
     - +2.949 ns
   * - clk_cfg
     - +3.855 ns
     - +3.882 ns

The worst clk_core path is now inside the merge, from its input register to the
weight products (+0.914 ns); overflow stayed 0. Top cells in runs 2 and 3: 20,161 at
synthesis.

Global route used 6% of the resources, at most 14% on Metal3, with no overflow.

Not run
-------

Clock trunks and tree, hold repair, detailed routing, IR drop. Placement ran without
the timing- and routability-driven modes: the first stopped in trial buffering of the
reset tree (RSZ-2008) and the second fell back to an unspread snapshot in the thin
strip. brr_regs is not held at the strip's west end.
