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
