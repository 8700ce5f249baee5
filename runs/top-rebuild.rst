Top rebuilt with the register-block change
==========================================

``make top-gds`` with 8 threads, from a new synthesis of the top after the register-block
change of commit 5649ed0, with the partition of commit 75a988a as a hardened block. The
sign-off runs are ``signoff`` 1.6d. These runs took the top's gate-level simulation,
antenna, DRC, capacitance and shift-mode output hold misses to their causes and fixes.

Register block and gate-level simulation
----------------------------------------

The register block now loads ``s_axi_rdata`` at every clk_cfg edge of a memory read and
lets only ``s_axi_rvalid`` wait for ``mem_done`` (record *Top ECO, repairs and first
sign-off runs* gives the race that this removes). The RTL bench passes with it. On the
rebuilt top the sign-off's gate-level simulation passes every run on both netlists
(``gatesim``, 23 of 23 items but the stale pending row, run 3 below).

DRC on the previous repaired top
--------------------------------

A DRC run of its own (``signoff run --only drc``) on the repaired GDS of commit 0ddc022
took 4,560 s, about 50 minutes of it holding the GDS to the database. It left one marker
of the main rules:

.. code-block:: text

   rule/TM2.b: 1 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 um.' at (2666.68, 2684.00)
   edge pair (2667.6, 2682.74 to 2684.5) | (2665.75, 2685.26 to 2683.5)

The core grid's TopMetal2 pattern (pitch 60 um, offset 10 um) ends below the top
memories' upper edge, and the PDN's channel repair fills the 40 um band above them with
short straps: one VSS strap at y 2,683.5 to 2,688.5 over the left channel and another at
2,679.5 to 2,684.5 over the right one, 1.85 um apart at x 2,666 um.

Moving the pattern to an offset of 40 um put a full pair into that band and left no
partial strap on the die at the PDN stage, but the top's global route then ended with an
overflow of 6 (Metal5 5, Metal3 1, around (3,704, 18) um): without a pattern strap in the
20 um band below the partitions, the channel repair put one there at y 7.5 to 12.5 um,
and its via stacks took the tracks that the partitions' south inputs use. That change was
taken back, and the slow repair session now joins two TopMetal2 straps of one net that
lie less than 2.0 um apart with a box over the gap (``bridge_topmetal2`` in
``flow/top_repair.tcl``; on the repaired top of commit 3747972 it finds that one gap, and
none when run a second time).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - What it read
     - Result
   * - 1
     - commit 0ddc022
     - ``--only drc``, repaired GDS of the previous record
     - one marker, TM2.b, as above
   * - 2
     - commit 3747972
     - top from synthesis through the repair sessions
     - global route overflow 0; router markers 0 after every session; 20 antenna pins
       before the fast repair session, 27 diodes, 0 after its first round
   * - 3
     - commit 3747972
     - every check but DRC on run 2's GDS
     - gatesim, antenna, structure, crossings, equiv, rtl, LVS, IR, power, clocks and
       mutants pass; electrical and slack miss (below); levels misses because the
       partition's whole run predates the RTL change
   * - 4
     - commit 829c60a
     - run 2's routed top, ECO and repair sessions again
     - one TopMetal2 gap joined; 14 memory outputs buffered; 4 hold buffers in the pass
       with the shift bound; 19 antenna pins, 25 diodes, 0 after; router markers 0
   * - 5
     - commit 829c60a
     - whole sign-off run on run 4's GDS
     - SIGNOFF PASS, 30 checks

Run 3 misses and their fixes:

- ``u_sched.u_coef.u_ram/A_DOUT[51]`` at 65.37 fF against 64 fF (slow). The slow repair
  session buffered memory outputs within 12 fF of the limit by the flow's extraction, and
  sign-off's extraction read this one more than 12 fF higher. The margin is now 20 fF.
- Output hold in shift mode at ``s_axi_awready`` from ``u_regs.accepting_reg``: -0.302 ns
  (slow), -0.194 ns (typical), -0.139 ns (fast). Shift mode times the register
  interface's outputs against the mean clk_core arrival (3.81 ns at slow), and through
  the clk_cfg mux the register is clocked at 2.83 ns. The functional constraints time
  these outputs against clk_cfg, so no repair session saw the bound. The repair sessions
  now add it for their pass with the mux on clk_core and take it away after; a session on
  run 2's database read the same path at -0.29 ns with it.

Run 3's setup slack was +0.074 ns (func, slow, ``beam0_data[16]`` into ``u_beam0``) and
its worst functional hold +0.019 ns (output hold at ``beam0_ovf``, slow).

Final sign-off
--------------

Run 5 is the whole ``signoff run`` on the GDS of run 4, with ``--record`` (the
``brr_top`` row of ``runs/signoff.csv``), after the partition's whole run had been
repeated on the changed RTL (SIGNOFF PASS, same figures as before).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
     - Worst output hold (ns)
     - Worst removal (ns)
   * - func, slow
     - +0.074 (``beam0_data[16]`` into ``u_beam0``)
     - +0.136
     - +0.019 (``beam0_ovf``)
     - +0.830
   * - func, typical
     - +1.723
     - +0.133
     - +0.120
     - +0.459
   * - func, fast
     - +2.608
     - +0.062
     - +0.161
     - +0.255
   * - shift, slow
     - +8.526
     - +0.136
     - +0.019
     - +0.914
   * - shift, typical
     - +9.031
     - +0.084
     - +0.100
     - +0.469
   * - shift, fast
     - +9.212
     - +0.055
     - +0.057
     - +0.244

The run ends in SIGNOFF PASS with 30 checks passed (frozen, rebuilt, faults and record
not applicable; the record check writes the figures instead of comparing them). DRC ran
the kit's 590 main rules in 4,889 s with no marker, the extra rule sets left out as for
every design of over 10,000 cells in this project; LVS compared 1,300,903 instances and
29,432 nets with no fault in 4,234 s. Gatesim passes all 22 items, antenna has no net over
the rule, and the worst capacitance and output hold now lie within their limits. The
power figure, 81.16 mW at the typical corner on the workload run, includes the
partitions' power from their own run (61.28 mW as macros), which the first whole top run
of the record *Top ECO, repairs and first sign-off runs* (22.17 mW) did not.

The project's own checks on the same database (``make -k flat-timing clock-skew
check-channels check-scan-shift bad-own-checks``) all pass: flat timing setup +1.040 ns
(func and shift, slow) and hold +0.055 ns (fast); clk_core 3.010 to 3.394 ns (skew 0.384
ns) and clk_smp 2.661 to 2.935 ns (skew 0.274 ns) across the partitions, flat, slow;
channels 30.0 um and partition utilization 53.13%; scan shift through all ten chains of
the top and both of the partition; each bad input fails as expected.
