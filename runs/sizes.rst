Cell counts by unit
===================

The netlists and routed databases of release 1.0, counted at commit 399a1c3 with the
commands of ``make unit-cells``. ``scripts/unit_cells.py`` counts the synthesized
netlists by unit and ``scripts/layout_cells.tcl`` the routed databases (``7_eco.odb``) by
kind. The
partition's netlist is the synthesis of commit 75a988a (SHA-256 ``75aa6ae6...``) and the
top's is the synthesis of commit a21a30b (``be69a107...``), where ``clk_cfg`` is gated.
Neither level's RTL, synthesis script nor synthesis settings has changed since those
commits, and the release sign-off reports list both netlists as their inputs. The top's
unit plans in the specification, section Sizing, were set from the top of commit 829c60a
(``6a3ea126...``), which was counted again with the same script for comparison.

Method
------

The flow synthesizes flat, and its log has no statistics per module. The script reads the
netlist, the kit's Liberty files and the RTL, and puts every standard cell in one unit (the
module of an instance in the level's RTL) or in the shared row:

- A register belongs to the unit named in its instance path. Yosys names a register after
  the net that it drives, so a register named after a net of the level belongs to the unit
  whose output drives that net. One named after an input port of an instance
  (``u_port0.desc_two``, or ``u_clkrst.u_cg0.enable`` further down) belongs to the unit
  that drives the port.
- A combinational cell belongs to the unit whose registers, memory pins or partition inputs
  its output reaches. A memory pin counts for the unit that drives it through the memory's
  wrapper, and a partition input for the unit that drives it in ``brr_top``.
- A clock gate and its enable logic belong to the unit whose registers it clocks.
- A cell that reaches several units, or only clocks, resets, outputs and tied-off memory
  pins, is shared.

The script fails on a cell that reaches none of these, and on any cell type whose count
differs from the synthesis statistics (``synth_stat.txt``), so the rows add up to the
netlist. ``make bad-unit-cells`` shows both failures on altered copies of the partition's
netlist (``FAIL unattributed: 1 cell`` and ``FAIL totals: 1705 sg13g2_inv_1 in the
netlist, 1706 in the synthesis statistics``), and the layout count failing on a cut-off
database.

Synthesis, by unit
------------------

Standard cells, macros and partitions aside. The last two columns are the attribution of
this record's first version, made by a script that was not kept, on the same netlists.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Earlier cells
     - Earlier registers
   * - ``beam_interp``
     - 12,251
     - 562
     - 12,251
     - 562
   * - ``beam_rd``
     - 1,685
     - 675
     - 1,674
     - 675
   * - ``beam_wr``
     - 837
     - 381
     - 834
     - 381
   * - ``beam_buf``
     - 308
     - 300
     - 317
     - 300
   * - ``beam_in``
     - 38
     - 38
     - 38
     - 38
   * - ``beam_xclr``
     - 18
     - 13
     - 18
     - 13
   * - partition, shared
     - 191
     -
     - 196
     -
   * - ``brr_beam``
     - 15,328
     - 1,969
     - 15,328
     - 1,969
   * - ``brr_merge``
     - 12,806
     - 793
     - 12,804
     - 793
   * - ``brr_sched``
     - 5,437
     - 1,549
     - 5,106
     - 1,505
   * - ``brr_regs``
     - 792
     - 264
     - 827
     - 280
   * - ``brr_ofifo``
     - 567
     - 183
     - 565
     - 183
   * - ``brr_port``, four
     - 528
     - 528
     - 560
     - 552
   * - ``brr_clkrst``
     - 18
     - 11
     - 26
     - 15
   * - top, shared
     - 20
     -
     - 280
     -
   * - ``brr_top``
     - 20,168
     - 3,328
     - 20,168
     - 3,328

The top of commit 829c60a gives merge 12,724, scheduler 5,422, register block 791, FIFO
566, port sets 528, ``brr_clkrst`` 17 and shared 21 (20,069 in all), where the earlier
attribution gave 12,722, 5,097, 826, 564, 561, 25 and 274. Between the two commits only
``brr_clkrst`` changed, yet the merge moves by 82 cells, so unit figures carry a mapping
noise of about that size.

The earlier figures differ for four reasons. That script read a bus connection such as
``{a, b}`` as one net, so pins wired to a bus were not endpoints. The 51 cells that only
reach the scheduler memories' address and data pins, and four cells on the partition
memories' read address, were counted as shared. It also took register names at face
value. Forty-four registers of the scheduler are named after the port that they feed: the
16-bit ``zero_count`` as ``u_regs.zero_count``, six command bits per partition as
``u_port<n>.enable``, ``desc_valid``, ``desc_two`` and ``desc_restart``, and the four
applied partition clock enables as ``u_clkrst.u_cg<n>.enable``. With the 48 cells in front
of them they move from the register block (52 cells), the port sets (32) and
``brr_clkrst`` (8) to the scheduler, and 125 cells that reached the scheduler and one of
those units become the scheduler's alone. In the same way the seven cells that drive the
partition memories' read enables carry the wrappers' names (``u_buf0.b_read``) and were
counted in ``beam_buf``. They are ``beam_rd``'s, as are the four address cells. The enable
logic of clock gates had counted as shared because it reaches only clocks, and it now goes
with its gate: 84 cells at the top (63 to the scheduler, 17 to the register block, two each
to the merge and the FIFO) and three in ``beam_wr``. The two tie cells of the memories'
tied-off pins move from ``beam_buf`` to the shared row.

The scheduler's largest register groups (``--groups brr_sched``):

.. code-block:: text

   192 u_sched.line_coef          88 u_sched.table_gap_lo         64 line_weight
    56 u_sched.table_gap_len      52 u_sched.g_desc.gap_end       48 command_coef
    48 u_sched.g_desc.gap_start   44 u_sched.line_segment_start   40 u_sched.table_phase

Routed layouts
--------------

Cells of the release-1.0 ``7_eco.odb``, filler and decoupling cells aside, beside the
layouts that this record's first version counted. The totals equal the ``placed_cells``
figures of the release sign-off runs.

.. list-table::
   :header-rows: 1

   * - Kind
     - Partition
     - Top
     - Earlier partition
     - Earlier top
   * - logic
     - 11,604
     - 14,943
     - 11,604
     - 14,877
   * - registers and clock gates
     - 1,994
     - 3,396
     - 1,994
     - 3,395
   * - buffers
     - 2,310
     - 6,721
     - 2,310
     - 6,783
   * - inverters
     - 1,835
     - 1,997
     - 1,835
     - 1,958
   * - hold delay cells
     - 608
     - 917
     - 608
     - 1,318
   * - tie cells
     - 1,288
     - 485
     - 1,288
     - 485
   * - antenna diodes
     - 93
     - 843
     - 91
     - 822
   * - total
     - 19,732
     - 29,302
     - 19,730
     - 29,638

The whole design holds 4 x 19,732 + 29,302 = 108,230 cells (108,558 before). The
partition gained two diodes when the memory input pins entered the antenna repair (record
*Memory pins in the antenna check*). The top was rebuilt with the gated ``clk_cfg`` and its
balance chains were set afterwards (records *Top rebuilt with the gated clk_cfg* and
*Balance chains set on the routed top*), which left 401 fewer hold delay cells.

On the layouts of record *Repairs on sign-off's extraction*, ``make unit-cells`` counts
19,738 cells in the partition (its ECO placed three hold buffers, one more than before,
and five diodes) and 29,290 in the top, 4 x 19,738 + 29,290 = 108,242 in all.

Floorplan space in the routed partition: core 2.565 mm2, macros 1.057 mm2, cells
0.306 mm2, rows 1.381 mm2. The rows of the south and north bands cover 0.269 and
0.263 mm2 and hold 0.016 mm2 of cells. The central band's rows cover 0.850 mm2 and hold
0.290 mm2. In the routed top the strip's rows cover 5.087 mm2, the rows of the margin
below the partitions 0.045 mm2, and the cells 0.523 mm2. The top has no placement
blockage. The partition's eight soft blockages (two in the column channel, three in
each band) are as ``flow/beam_macros.tcl`` and ``flow/beam_pins.tcl`` make them.

A hierarchical synthesis (``read_slang --keep-hierarchy``, one mapping per module) was run
once as a check on the top of commit a21a30b and on the partition. It gives larger units,
most of all the merge, because abc maps each module on its own:

.. list-table::
   :header-rows: 1

   * - Level
     - Flat (flow)
     - One mapping per module
     - Flat netlist, largest unit
     - Per module, largest unit
   * - ``brr_top``, commit a21a30b
     - 20,168
     - 23,893
     - ``brr_merge`` 12,804
     - ``brr_merge`` 16,311
   * - ``brr_beam``
     - 15,328
     - 15,875
     - ``beam_interp`` 12,251
     - ``beam_interp`` 12,302

A second check split the flat top into units after word-level optimisation (yosys
``submod``) and gave 24,253 cells, and 20,324 when flattened again just before abc, close
to the flow's count. The layouts were built from the flat netlists, so the specification
carries the flat figures. Why abc maps the merge larger on its own was not examined.

Not checked
-----------

The hierarchical and ``submod`` syntheses ran once with scripts that are not kept, and
their flat-netlist unit figures are the earlier attribution's. The blockage counts above
come from the same one-off run and were not measured again. A cell that reaches registers
of two units is shared by convention, so the unit figures can move by the shared rows
(1.2% of the partition, 0.1% of the top). A register named through a generate block
(``u_sched.g_desc[0].gap_end``) is not traced further and counts for the instance at the
start of its name. Partition pins are taken as clock, reset or scan pins by their
names (``clk_*``, ``rst_*``, ``scan_*``, ``test_mode``).
