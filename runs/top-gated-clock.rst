Top rebuilt with the gated clk_cfg
==================================

``make top-gds`` with 8 threads, from a new synthesis of the top at commit a21a30b and
the generated clock's named master of commit 87f7d8d, with the partition of commit
75a988a as a hardened block. Three changes came in together: ``clk_cfg`` is ``clk_core``
through a clock gate opened on alternate cycles, the top's grid has a TopMetal2 pair of
its own in the band above the top memories, and the repair's shift-mode hold pass reads
its port delays from the shift constraints. The partition's layout and views are
unchanged, and its whole sign-off run was repeated on the new RTL and bench.

Clock
-----

With the source of ``clk_cfg`` on the gate's own clock pin, OpenSTA searched for the
master clock at every timing update and placement's ``repair_design`` ran for 30 minutes
of CPU on one thread without ending (the stack stood in ``Genclks::ensureMaster``). Naming
``-master_clock clk_core`` ends the search, and the same session took 9 s. The source
stays on the gate's clock pin, so the latency of ``clk_cfg`` follows the clock path and
not the enable's register.

The clock script places the gate at the split with its own tap and balance chain, where
the divider's register and mux stood before. After the tree the chains brought the
top's registers to the partitions' mean arrival:

.. code-block:: text

   balance clk_core_balance round 1: 4.443 ns against 4.499 ns
   balance clk_cfg_balance round 1: 4.389 ns against 4.443 ns
   balance clk_smp_balance round 2: 4.180 ns against 4.184 ns

After routing and repair, at slow with the flow's extraction, the top's ``clk_core``
registers have a mean arrival of 3.858 ns and the ``clk_cfg`` registers 3.690 ns, 0.17 ns
apart (``repair_slow_summary.txt``).

Power grid
----------

The core grid's TopMetal2 pattern ends 40 um below the core's north edge. A pair of its
own (``VSS`` at y = 2,681.28 um, ``VDD`` at 2,691.28 um, 5 um wide, across the whole
width) now fills the band above the top memories, half a pitch on from the pattern. The
PDN stage then places no short channel strap there, and gives the same 32 via warnings
as before. ``bridge_topmetal2`` is gone from the repair, and the repair joins nothing.

Repair
------

The slow repair session failed once: it took the added shift-mode input delays away
after its pass, and OpenSTA can't unset an input delay with a reference pin. The delays
now stay for the rest of that session. Both sessions then ran to the end.

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - ECO, slow and fast
     - 24 hold buffers (fast); router markers 0
   * - repair, slow
     - 9 registers moved off clock branch nets, 18 memory outputs buffered, 1 hold
       buffer in the functional pass, 110 shift-mode port delays added and no hold miss
       in that pass; router markers 0
   * - repair, fast
     - 36 diodes for 22 pins over the antenna ratio, 2 more for 2 pins, then none; router
       markers 0

The first whole sign-off run on this layout (run 1) failed one check, clocks, at the
typical corner in both modes, and was stopped before DRC and LVS ended:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 167.83 ps (at most 150), command_desc_tag[0]_reg/CLK; 3 of 3328 pins over

The three registers (``command_desc_tag[0]_reg`` at 167.8 ps, ``u_port3.desc_restart_reg``
at 161.7 ps and ``command_desc_end[10]_reg`` at 160.0 ps) sit at the far ends of leaf nets
that the slow session's branch-net buffers do not touch. A third repair session, at the
typical corner, now gives every register clock pin over 135 ps a buffer of its own beside
it. Every other check of run 1 that had ended passed, with a setup slack of +0.174 ns (func,
slow, ``beam2_data[23]`` into ``u_beam2``) and a hold slack of +0.064 ns (fast).

Global route ended with no overflow. Setup at global route was +0.633 ns (``clk_smp``,
slow) and after the repair +0.277 ns by the flow's extraction.

Final sign-off
--------------

Run 2 is the whole ``signoff run`` (``make -k signoff``) on the GDS after the typical
repair session, with the partition's whole run of the same RTL and bench beside it.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
     - Worst output hold (ns)
     - Worst removal (ns)
   * - func, slow
     - +0.174 (``beam2_data[23]`` into ``u_beam2``)
     - +0.126
     - +0.449
     - +0.627
   * - func, typical
     - +1.786
     - +0.132
     - +0.265
     - +0.366
   * - func, fast
     - +2.646
     - +0.064
     - +0.163
     - +0.204
   * - shift, slow
     - +8.261
     - +0.126
     - +0.449
     - +0.324
   * - shift, typical
     - +9.040
     - +0.132
     - +0.264
     - +0.148
   * - shift, fast
     - +9.213
     - +0.064
     - +0.154
     - +0.067

The worst setup path is a beam input, whose hierarchical check is about 1 ns pessimistic
(record *Beam inputs, hierarchical against flat*). Output hold at ``beam0_ovf``, +0.019 ns
on the previous top, no longer comes near the limit. The register interface's outputs in
shift mode (worst ``s_axi_arready``, +0.154 ns at fast) are clocked through the same gate
as in functional mode.

Run 2 passed 30 checks, DRC (5,008 s, no marker of the main rules) and LVS (4,263 s)
among them, and failed ``record``: ``excepted_endpoints`` read 160 against the 154 of
``runs/signoff.csv``. The figure was renewed with ``--record`` on the exceptions check
alone; the whole run was not repeated, so the top stays in ``signoff/pending``.

Own checks
----------

``make -k signoff``'s own checks ran after run 2 on the same files. Scan shift, four-state,
reset release, channels and utilization, read-to-FIFO latency, clock skew (``clk_core``
3.138 to 3.546 ns, ``clk_smp`` 2.796 to 3.091 ns), IR drop across the levels (0.136%) and
the bad-input runs pass. Flat timing passes in functional mode (setup +1.015 ns at slow,
hold +0.064 ns at fast) and misses hold in shift mode:

.. code-block:: text

   shift, slow: FAIL hold: WNS -0.124 ns, TNS -1.782 ns, 24 failing endpoints
   shift, fast: FAIL hold: WNS -0.012 ns, TNS -0.022 ns, 3 failing endpoints

The worst are port inputs into the top's registers: ``s_axi_wdata[5]`` into
``u_regs.w_data[5]_reg`` (clock at 4.145 ns) and the removal of ``rst_core_n`` at
``u_sched.desc_end[5]_reg`` (4.734 ns), both counted from a flat mean ``clk_core`` arrival
of 3.369 ns. The top's sign-off averages only the top's registers (3.990 ns) and passes
them. The partitions' registers arrive 0.6 to 1.4 ns ahead of the top's, because the
balance chains were set on placement estimates, which put the trunks slower than routing
does. Balancing on the routed database is the fix, and it has not been made yet.
