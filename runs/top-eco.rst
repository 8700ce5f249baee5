Top ECO, repairs and first sign-off runs
========================================

``make top-gds`` on commits 9aaa5df and 0ddc022, 8 threads, from the routed top of the
record *Top routing, first attempts* and the partition of commit 75a988a. The sign-off
runs are ``signoff`` 1.6d. These runs took the top from its routed database to a GDS and
showed which of its misses come from the layout and which from the configuration.

Mixed clocks at the clk_cfg mux
-------------------------------

The first ECO stopped with a segmentation fault inside ``repair_timing -setup``
(``UnbufferMove``), on nine endpoints that the route report did not show:

.. code-block:: text

   Startpoint: s_axi_bready (input port clocked by clk_cfg)
   Endpoint: s_axi_bvalid_reg (rising edge-triggered flip-flop clocked by clk_core)
     ...  1.245 ^ clk_cfg_balance5864/X (sg13g2_buf_2)
     ... 10.922 ^ u_clkrst.u_cfg_mux/X (sg13g2_mux2_2)
     ...                                      -0.574   slack (VIOLATED)

The flow leaves ``test_mode`` free so that shift paths get hold repair, and on the select
of ``u_clkrst.u_cfg_mux`` that lets clk_core reach every clk_cfg register next to
clk_cfg itself. Repair then works on paths that launch on one and capture on the other at
the same register, which no mode has. The 0.419 ns of slow hold on 144 endpoints in the
route report were the same artefact. The ECO sessions now read ``flow/top_eco.sdc``, the
functional SDC with the mux select held low; with it, the routed top met setup at the
slow corner and missed hold by 0.01 ns (slow) and 0.043 ns (fast, AXI address inputs).

.. list-table::
   :header-rows: 1

   * - Session
     - Corner
     - Repair
     - Nets routed again
     - Router markers at the end
   * - ECO, setup and hold
     - slow
     - no setup miss, 3 hold buffers
     - 12
     - 0
   * - ECO, hold
     - fast
     - 52 hold buffers
     - 102
     - 0
   * - repair
     - slow
     - 8 reset delay cells, 9 clock pin buffers, 11 memory output buffers, 4 resized, 1 hold buffer
     - 52
     - 0
   * - repair
     - fast
     - 13 hold buffers, 15 diodes
     - 42
     - 0

First whole sign-off run
------------------------

The first whole run read the database after the ECO sessions and an earlier antenna step
(commit 9aaa5df, the repair sessions not yet written). Everything but the checks below
passed, or failed only because a pending row written before the run had nothing left
under it. Its figures are the ``brr_top`` rows of ``runs/signoff.csv``. Its DRC run (main rules, about 25 GB) was still running when this was written.

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause and action
   * - structure
     - 4 constant outputs, 4 unread inputs
     - ``s_axi_bresp``/``s_axi_rresp`` are always OKAY and address bits 1:0 select nothing;
       listed under ``[[allow]]``
   * - crossings
     - 23 crossings unlisted
     - the write pointer's Gray register keeps its synchronizer's input name after
       synthesis, and the partition enable and scan inputs into the partitions had no
       entry; all listed
   * - electrical
     - memory outputs up to 93.4 fF against 64 fF
     - buffers beside the outputs within 12 fF of the limit
   * - slack
     - shift-mode removal at the core reset synchronizer, -0.162 ns; shift hold -0.002 ns
       at fast
     - delay cells ahead of every reset synchronizer; hold repaired with the clk_cfg
       registers on clk_core as in shift mode
   * - clocks
     - one clock pin at 163 ps (typical); the clk_cfg divider 2.67 ns from the mean among
       shift-mode port registers
     - buffers for registers on clock branch nets; the divider listed under
       ``[[timing.offset]]``, since it is clocked ahead of the tree by design
   * - lvs
     - ``brr_beam`` not shown to be clean
     - the partition's whole run now passes in ``build/signoff/brr_beam``
   * - gatesim
     - ``axi`` and ``reset_each`` fail on both netlists from every start
     - see below; open

Sign-off on the repaired top
----------------------------

The second run read the repaired database of commit 0ddc022 with every check but DRC,
bench, coverage and mutants (``signoff run --only``). Structure, crossings, electrical,
slack, clocks, power and IR now pass; gatesim and antenna stay open.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
     - Worst removal (ns)
   * - func, slow
     - +0.116 (``beam2_data[16]`` into ``u_beam2``)
     - +0.109
     - +0.864
   * - func, typical
     - +1.738
     - +0.120
     - +0.471
   * - func, fast
     - +2.609
     - +0.065
     - +0.262
   * - shift, slow
     - +8.512
     - +0.109
     - +0.694
   * - shift, typical
     - +9.053
     - +0.102
     - +0.367
   * - shift, fast
     - +9.221
     - +0.046
     - +0.195

The worst minimum slack of any kind is +0.013 ns (shift, fast). One net stays over the
antenna rule, ``net3402`` on Metal2 at ``u_sched.line_coef[117]_reg/D`` (ratio 206.89
against 200), though the repair put a diode on it. Why the diode does not cover that
segment was not examined.

Gate-level simulation
---------------------

Memory-window reads return the previous register read's word (``read 720: 000001e0,
expected 11223344``). Synthesis puts a clock gate on the 32 ``s_axi_rdata`` registers
(clk_cfg) whose enable contains ``mem_done``, a clk_core register. At the edge that
clk_core and clk_cfg share, zero-delay simulation updates ``mem_done`` before the
divided clock rises, so the ungated ``s_axi_rvalid`` sees the new value while the gate's
latch keeps the old one, and the data never loads:

.. code-block:: text

   6079412 clk_cfg rise seen: done=1 busy=1 rvalid=0 rdata_en=1
   6084174 ... mem_rdata=11223344 ... rvalid=1 rdata=000001e0   (no pulse on the gate)

With a balanced tree both capture the old value and load one clk_cfg cycle later, so the
hardware reads correctly as long as the clk_core to clk_cfg hold checks are met, which
the timing above covers. With 0.1 ns of clock-to-output delay added to the clk_core
registers in a copy of the netlist the same bench passes. The change that removes the
race is in the register block: load ``s_axi_rdata`` at every clk_cfg edge of a memory
read and let only ``s_axi_rvalid`` wait for ``mem_done``. On a copy of the
netlist edited to that gate enable, all 44 runs pass; the RTL change, a new top synthesis and
layout, and a sign-off run on them are still to come.

Flat timing with the partitions' exceptions
-------------------------------------------

``scripts/flat_timing.tcl`` now gives each exception of the partition's SDC again for
every partition instance. On the routed top before its ECO, func mode at slow went from
-2.631 ns of setup (80 endpoints) to +1.040 ns, and hold from -0.424 ns to -0.011 ns.
On the repaired top all four runs pass:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, slow
     - +1.040
     - +0.066
   * - func, fast
     - +2.793
     - +0.060
   * - shift, slow
     - +1.040
     - +0.066
   * - shift, fast
     - +6.393
     - +0.060

Clock insertion and skew across partitions (flat, slow): clk_core 3.036 to 3.410 ns
(skew 0.374), clk_smp 2.706 to 2.996 ns (skew 0.291). Channels 30.0 um, partition
utilization 53.13%. Scan shift passes through all ten chains of the top and both of the
partition.
