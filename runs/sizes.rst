Cell counts by unit
===================

The netlists that the signed-off layouts were built from, counted by unit: the partition's
synthesis of commit 75a988a and the top's of commit 829c60a. Both were synthesized again
with ``flow/synth.tcl`` and the Makefile's settings, and the copies matched the sign-off
runs' inputs byte for byte (SHA-256 ``75aa6ae6...`` and ``6a3ea126...``). The top on the
RTL of commit a21a30b was synthesized the same way. The routed databases of the
signed-off runs were counted in OpenROAD. These counts decided the unit plan in the
specification, section Sizing.

Method
------

The flow synthesizes flat, and its log has no statistics per module. The flat netlist's
registers keep their names, so a register belongs to the unit named in its instance path,
or to the unit that drives the top-level net that it is named after. A combinational
cell belongs to the unit whose registers, memory pins or partition inputs its output
reaches, and a clock gate to the unit whose registers it clocks. Cells that reach the
registers of several units, or only resets, clocks and top outputs, are counted as
shared. Every count here is of standard cells, macros and partitions aside, and the unit
counts add up to the netlists' totals.

A hierarchical synthesis (``read_slang --keep-hierarchy``, one mapping per module) was
also run as a check. It gives larger units, most of all the merge, because abc maps
each module on its own:

.. list-table::
   :header-rows: 1

   * - Level
     - Flat (flow)
     - One mapping per module
     - Flat netlist, ``brr_merge``
     - Per module, ``brr_merge``
   * - ``brr_top``, commit a21a30b
     - 20,168
     - 23,893
     - 12,804
     - 16,311
   * - ``brr_beam``
     - 15,328
     - 15,875
     - ``beam_interp`` 12,251
     - ``beam_interp`` 12,302

A second check split the flat top into units after word-level optimisation (yosys
``submod``) and gave 24,253 cells, and 20,324 when flattened again just before abc, close
to the flow's count. The layouts were built from the flat netlists, so the
specification carries the flat figures. Why abc maps the merge larger on its own was not
examined.

Synthesis, by unit
------------------

Standard cells, macros and partitions aside.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``beam_interp``
     - 12,251
     - 562
   * - ``beam_rd``
     - 1,674
     - 675
   * - ``beam_wr``
     - 834
     - 381
   * - ``beam_buf`` (17 cells at the macro pins included)
     - 317
     - 300
   * - ``beam_in``
     - 38
     - 38
   * - ``beam_xclr``
     - 18
     - 13
   * - partition, shared
     - 196
     -
   * - ``brr_beam``
     - 15,328
     - 1,969
   * - ``brr_merge``
     - 12,722
     - 793
   * - ``brr_sched``
     - 5,097
     - 1,505
   * - ``brr_port``, four
     - 561
     - 552
   * - ``brr_regs``
     - 826
     - 280
   * - ``brr_ofifo``
     - 564
     - 183
   * - ``brr_clkrst``
     - 25
     - 15
   * - top, shared
     - 274
     -
   * - ``brr_top``
     - 20,069
     - 3,328

The top on commit a21a30b, where ``clk_cfg`` is gated, gives 20,168 cells: merge 12,804,
scheduler 5,106, register block 827, FIFO 565, ports 560, ``brr_clkrst`` 26, shared 280.
Only ``brr_clkrst`` changed between the two commits, yet the merge moved by 82 cells, so
unit figures carry a mapping noise of about that size.

The scheduler's largest register groups, from the flat netlist's names:

.. code-block:: text

   192 u_sched.line_coef          88 u_sched.table_gap_lo     56 u_sched.table_gap_len
    52 u_sched.g_desc.gap_end     48 u_sched.g_desc.gap_start 44 u_sched.line_segment_start
    40 u_sched.table_phase        33 u_sched.held_gap_lo      33 u_sched.line_gap_lo

Routed layouts
--------------

Cells of ``7_eco.odb`` of the signed-off runs, filler and decoupling cells aside. The
totals equal the sign-off ``placed_cells`` figures.

.. list-table::
   :header-rows: 1

   * - Kind
     - Partition
     - Top
   * - logic
     - 11,604
     - 14,877
   * - registers and clock gates
     - 1,994
     - 3,395
   * - buffers
     - 2,310
     - 6,783
   * - inverters
     - 1,835
     - 1,958
   * - hold delay cells
     - 608
     - 1,318
   * - tie cells
     - 1,288
     - 485
   * - antenna diodes
     - 91
     - 822
   * - total
     - 19,730
     - 29,638

The whole design holds 4 x 19,730 + 29,638 = 108,558 cells.

Floorplan space in the routed partition: core 2.565 mm2, macros 1.057 mm2, cells
0.306 mm2, rows 1.381 mm2. The rows of the south and north bands cover 0.269 and
0.263 mm2 and hold 0.016 mm2 of cells. The central band's rows cover 0.850 mm2 and hold
0.290 mm2. In the routed top the strip's rows cover 5.087 mm2, the rows of the margin
below the partitions 0.045 mm2, and the cells 0.533 mm2. The top has no placement
blockage. The partition's eight soft blockages (two in the column channel, three in
each band) are as ``flow/beam_macros.tcl`` and ``flow/beam_pins.tcl`` make them.

Not checked
-----------

The attribution and the layout counts ran as scripts of their own, outside the flow, and
are not kept in the repository. Where a cell reaches registers of two units the choice
is a convention, so the unit figures move by the shared rows (under 2% of each level).
The partition's netlist was not attributed on a later commit, since its RTL has not
changed since commit 75a988a.
