Clock power profile
===================

The clock networks draw 8.32 of the partition's 14.74 mW and 10.53 mW of the top's own
cells, so the profile below splits that power by tree stage, by clock and by unit, and sets
it against how often each register group loads new data on the workload. Every figure
comes from the whole sign-off runs of release 1.1, commit 00f851f (signoff 1.6d, bench run
``test=workload``, mode func, corner ``typ_1p20V_25C``): the per-instance power and the
clock and sequential groups of the partition's whole run and of the top's second whole run,
both SIGNOFF PASS (the top's first run on the same databases, which failed only its record
check, gives the same power to the last digit). The tree of each level was read from the
release's ``7_eco.odb`` by ``scripts/clock_tree.tcl``, and the register duty by
``scripts/register_duty.sh`` on the same RTL.

``scripts/clock_power.py`` wrote the tables. It fails when an input is missing or has an
unparsed line, when a clock-group instance is not in the tree, a register is not a tree
sink, or the clock network and register power do not add up to ``clock_power_mw`` and
``sequential_power_mw`` within 0.5%. Both levels add up exactly (8.322 and 5.148 mW, 10.531
and 7.833 mW). Fed an ``instances.tsv`` cut in the middle of a line it stops with
``FAIL inputs: ...truncated_instances.tsv:82350: unparsed line, 2 fields of 6`` (exit 2),
and one cut after 1,000 lines with ``FAIL 2663 grouped instances have no power row``.

Stages are taken in this order, first match: dummy loads (``clkload*``), the partition and
``clk_cfg`` gates (``u_clkrst.*u_gate``), other ``sg13g2_slgcp_1`` as synthesis gates,
balance chains (``balance`` in the name), the designed trunk (``trunk``, ``leg``, ``split``,
``_start``, ``clk_*_top`` in a name that is not the tree builder's ``clkbuf_*``), port
buffers (the cells on the clock port's own net), leaf buffers (driving at least one
register, memory or partition clock pin), branch buffers (two or more clock cells and no
sink) and single-child chains (the rest, including the tree builder's delay buffers and the
top's ``wire*`` repeaters after the ``clk_cfg`` gate). ``clk_cfg`` is ``clk_core`` below
``u_clkrst.u_cfg_gate``. Units follow the rules of ``scripts/unit_cells.py`` on the RTL of
00f851f, and the partition's duty is the mean over its four instances.

Estimates
---------

Every saving below is an estimate, not a measured result. For gating, a flop's clock-pin
power is taken as the median total power of ungated flops of the same cell whose register
never changed on the workload (``sdfrbpq_1`` 3.42 uW from 7 flops in the partition, 4.54 uW
from 26 at the top; ``sdfrbpq_2`` 4.54 uW from 6 at the top; ``dfrbpq_1`` 5.47 and 6.53 uW).
A leaf buffer's power is shared equally over the sinks it drives. The saving of an ungated
flop is (1 - duty) x (its leaf share + its clock-pin power). In the unit table the duty is
the register's own share of edges with a change, and in the measures it is the valid bit's
share of edges high, which is what a gate on that valid bit would leave running. The
estimate leaves out the added gates' own power, the tree above the leaves, and data power,
and it counts no saving for the 38 partition flops and 445 top flops that the duty list
does not name (0.195 and 0.854 mW, mostly synchronizer outputs and the scheduler's
flattened ``command_*`` and ``g_desc`` registers) nor for the partition's 9 ungated
``sdfrbpq_2``, which have no held flop to price them.

For smaller buffers, each ``buf_16`` loses the share of its internal power given by the
Liberty internal energy ratio at 0.1 ns input slew and 50 fF load (typical corner file
``sg13g2_stdcell_typ_1p20V_25C.lib``: 0.26 for ``buf_4``, 0.51 for ``buf_8``), and its
parent saves the input capacitance it no longer drives (13.35 fF for ``buf_4``, 8.48 fF for
``buf_8``) at 1.2 V and the clock's frequency. A ``buf_4`` leaf with eight registers and its
wire has not been checked against the 150 ps clock-pin slew limit, so the rebuilt tree
decides what can be used. The gating and buffer savings overlap in the leaf buffers and must
not be added.

.. list-table:: Estimated saving of each measure (mW)
   :header-rows: 1

   * - Measure
     - Level
     - Estimate per copy
     - Whole block
   * - Leaf buffers to ``buf_4``, branch buffers to ``buf_8``
     - partition
     - 3.047 + 0.845 = 3.892
     - 15.57 (4 copies)
   * - Leaf buffers to ``buf_4``, branch buffers to ``buf_8``
     - top
     - 4.043 + 0.711 = 4.754
     - 4.75
   * - Gate the read pipeline, read data and interpolator on the read valid (0.1446)
     - partition
     - 5.713 (956 ungated flops of 988)
     - 22.85 (4 copies)
   * - Gate the retiming registers at each partition (``brr_port``) on their valid (0.1419)
     - top
     - 3.309 (528 flops)
     - 3.31
   * - Gate the merge's data registers on the merge valid (0.5676)
     - top
     - 1.973 (594 flops)
     - 1.97

Against the block's 81.15 mW these are upper bounds, since each assumes that the clock-pin
and leaf power scale with the gated share of edges.

Partition
---------

.. tables written by scripts/clock_power.py

.. list-table:: brr_beam clock network by stage and clock (mW)
   :header-rows: 1

   * - Stage
     - Clock
     - Cells
     - Cells by kind
     - Internal
     - Switching
     - Total
     - Share
   * - synthesis clock gates
     - clk_core
     - 10
     - 10 x slgcp_1
     - 0.016
     - 0.000
     - 0.016
     - 0.2%
   * - synthesis clock gates
     - clk_smp
     - 15
     - 15 x slgcp_1
     - 0.018
     - 0.001
     - 0.019
     - 0.2%
   * - port buffers
     - clk_core
     - 2
     - 2 x buf_16
     - 0.030
     - 0.016
     - 0.046
     - 0.5%
   * - port buffers
     - clk_smp
     - 2
     - 2 x buf_16
     - 0.023
     - 0.013
     - 0.036
     - 0.4%
   * - branch buffers
     - clk_core
     - 72
     - 72 x buf_16
     - 0.945
     - 0.896
     - 1.841
     - 22.1%
   * - branch buffers
     - clk_smp
     - 62
     - 62 x buf_16
     - 0.460
     - 0.273
     - 0.734
     - 8.8%
   * - single-child chains
     - clk_core
     - 26
     - 26 x buf_16
     - 0.389
     - 0.141
     - 0.529
     - 6.4%
   * - single-child chains
     - clk_smp
     - 20
     - 20 x buf_16
     - 0.229
     - 0.068
     - 0.297
     - 3.6%
   * - leaf buffers
     - clk_core
     - 236
     - 236 x buf_16
     - 2.815
     - 1.085
     - 3.901
     - 46.9%
   * - leaf buffers
     - clk_smp
     - 110
     - 110 x buf_16
     - 0.417
     - 0.173
     - 0.590
     - 7.1%
   * - dummy loads
     - clk_core
     - 96
     - 32 x inv_4, 19 x inv_1, 19 x inv_2, 13 x buf_8, 10 x buf_16, 3 x inv_8
     - 0.298
     - 0.000
     - 0.298
     - 3.6%
   * - dummy loads
     - clk_smp
     - 39
     - 37 x inv_1, 1 x buf_16, 1 x inv_2
     - 0.014
     - 0.000
     - 0.014
     - 0.2%
   * - total
     - 
     - 690
     - 
     - 5.654
     - 2.667
     - 8.322
     - 100.0%

.. list-table:: brr_beam registers by unit and clock (mW)
   :header-rows: 1

   * - Unit
     - Clock
     - Flops
     - Register power
     - Leaf power
     - Duty
     - Gated already
     - Estimated saving
   * - beam_interp
     - clk_core
     - 562
     - 2.228
     - 1.839
     - 0.1429
     - 6%
     - 3.111
   * - beam_rd
     - clk_core
     - 675
     - 1.696
     - 1.264
     - 0.0219
     - 38%
     - 2.481
   * - beam_buf
     - clk_core
     - 128
     - 0.552
     - 0.706
     - 0.1446
     - 0%
     - 0.978
   * - beam_wr
     - clk_smp
     - 381
     - 0.361
     - 0.342
     - 0.0065
     - 72%
     - 0.650
   * - beam_in
     - clk_smp
     - 38
     - 0.148
     - 0.134
     - 0.1994
     - 0%
     - 0.165
   * - beam_buf
     - clk_smp
     - 172
     - 0.104
     - 0.045
     - 0.2318
     - 98%
     - 0.000
   * - beam_xclr
     - clk_core
     - 7
     - 0.035
     - 0.024
     - 0.0001
     - 0%
     - 0.037
   * - beam_xclr
     - clk_smp
     - 6
     - 0.024
     - 0.021
     - 0.0002
     - 0%
     - 0.031
   * - memories
     - clk_core
     - none
     - 0.000
     - 0.069
     - 
     - 
     - 
   * - memories
     - clk_smp
     - none
     - 0.000
     - 0.048
     - 
     - 
     - 
   * - total
     - 
     - 1969
     - 5.148
     - 4.491
     - 
     - 37%
     - 7.452

.. list-table:: brr_beam largest register groups (mW)
   :header-rows: 1

   * - Register
     - Unit
     - Flops
     - Power
     - Duty
     - Under a gate
   * - ``u_interp.product``
     - beam_interp
     - 192
     - 0.797
     - 0.1440
     - no
   * - ``u_interp.low_part``
     - beam_interp
     - 150
     - 0.619
     - 0.1440
     - no
   * - ``u_interp.high_part``
     - beam_interp
     - 144
     - 0.597
     - 0.1440
     - no
   * - ``read_data``
     - beam_buf
     - 128
     - 0.552
     - 0.1446
     - no
   * - ``tap_data``
     - beam_rd
     - 96
     - 0.393
     - 0.1448
     - no
   * - ``tap_coef``
     - beam_rd
     - 48
     - 0.181
     - 0.0019
     - no
   * - ``u_rd.data_coef``
     - beam_rd
     - 48
     - 0.181
     - 0.0019
     - no
   * - ``u_rd.read_coef``
     - beam_rd
     - 48
     - 0.180
     - 0.0019
     - no
   * - ``u_rd.command_coef``
     - beam_rd
     - 48
     - 0.180
     - 0.0019
     - no
   * - ``u_interp.sum``
     - beam_interp
     - 40
     - 0.163
     - 0.1440
     - no
   * - ``sample_data``
     - beam_in
     - 32
     - 0.130
     - 0.2367
     - no
   * - ``macro_write_data``
     - beam_buf
     - 128
     - 0.078
     - 0.2319
     - yes
   * - ``macro_read_address``
     - beam_rd
     - 10
     - 0.056
     - not measured
     - no
   * - ``u_rd.u_done.stage1``
     - beam_rd
     - 8
     - 0.049
     - 0.0004
     - no
   * - ``u_rd.done_synced``
     - beam_rd
     - 8
     - 0.049
     - not measured
     - no

.. list-table:: brr_beam estimated saving of smaller tree buffers (mW)
   :header-rows: 1

   * - Change
     - Cells
     - Internal now
     - Energy ratio
     - Input cap less (fF)
     - Internal saved
     - Input switching saved
     - Estimated saving
   * - leaf buffers, buf_16 to buf_4
     - 346
     - 3.232
     - 0.26
     - 13.35
     - 2.402
     - 0.645
     - 3.047
   * - branch buffers, buf_16 to buf_8
     - 134
     - 1.405
     - 0.51
     - 8.48
     - 0.692
     - 0.153
     - 0.845

.. list-table:: brr_beam estimated saving of gating on valid bits (mW)
   :header-rows: 1

   * - Registers
     - Flops
     - Ungated
     - Valid duty
     - Estimated saving
   * - read pipeline, read data and interpolator
     - 988
     - 956
     - 0.1446
     - 5.713

Top
---

.. tables written by scripts/clock_power.py

.. list-table:: brr_top clock network by stage and clock (mW)
   :header-rows: 1

   * - Stage
     - Clock
     - Cells
     - Cells by kind
     - Internal
     - Switching
     - Total
     - Share
   * - designed trunk and repeaters
     - clk_core
     - 29
     - 16 x buf_16, 12 x buf_8, 1 x buf_2
     - 0.258
     - 0.517
     - 0.775
     - 7.4%
   * - designed trunk and repeaters
     - clk_smp
     - 20
     - 20 x buf_16
     - 0.235
     - 0.338
     - 0.573
     - 5.4%
   * - designed trunk and repeaters
     - clk_fmt
     - 3
     - 2 x buf_16, 1 x buf_2
     - 0.031
     - 0.045
     - 0.077
     - 0.7%
   * - balance chains
     - clk_core
     - 13
     - 13 x buf_2
     - 0.027
     - 0.019
     - 0.045
     - 0.4%
   * - balance chains
     - clk_smp
     - 17
     - 17 x buf_2
     - 0.026
     - 0.020
     - 0.046
     - 0.4%
   * - partition and clk_cfg gates
     - clk_core
     - 5
     - 5 x slgcp_1
     - 0.018
     - 0.017
     - 0.036
     - 0.3%
   * - synthesis clock gates
     - clk_core
     - 44
     - 44 x slgcp_1
     - 0.076
     - 0.011
     - 0.086
     - 0.8%
   * - synthesis clock gates
     - clk_cfg
     - 16
     - 16 x slgcp_1
     - 0.013
     - 0.000
     - 0.013
     - 0.1%
   * - synthesis clock gates
     - clk_fmt
     - 3
     - 3 x slgcp_1
     - 0.008
     - 0.007
     - 0.015
     - 0.1%
   * - branch buffers
     - clk_core
     - 124
     - 124 x buf_16
     - 0.930
     - 1.373
     - 2.303
     - 21.9%
   * - branch buffers
     - clk_cfg
     - 25
     - 24 x buf_16, 1 x buf_8
     - 0.066
     - 0.060
     - 0.126
     - 1.2%
   * - branch buffers
     - clk_fmt
     - 6
     - 6 x buf_16
     - 0.083
     - 0.098
     - 0.181
     - 1.7%
   * - single-child chains
     - clk_core
     - 3
     - 3 x buf_16
     - 0.046
     - 0.029
     - 0.075
     - 0.7%
   * - single-child chains
     - clk_cfg
     - 9
     - 8 x buf_8, 1 x buf_16
     - 0.039
     - 0.026
     - 0.064
     - 0.6%
   * - single-child chains
     - clk_fmt
     - 1
     - 1 x buf_16
     - 0.015
     - 0.003
     - 0.017
     - 0.2%
   * - leaf buffers
     - clk_core
     - 524
     - 511 x buf_16, 13 x buf_4
     - 3.475
     - 1.647
     - 5.123
     - 48.7%
   * - leaf buffers
     - clk_cfg
     - 60
     - 60 x buf_16
     - 0.016
     - 0.018
     - 0.034
     - 0.3%
   * - leaf buffers
     - clk_fmt
     - 33
     - 33 x buf_16
     - 0.428
     - 0.121
     - 0.549
     - 5.2%
   * - dummy loads
     - clk_core
     - 177
     - 129 x inv_1, 20 x buf_16, 10 x inv_4, 7 x inv_2, 7 x buf_8, 2 x inv_8, 2 x inv_16
     - 0.387
     - 0.000
     - 0.387
     - 3.7%
   * - dummy loads
     - clk_cfg
     - 17
     - 17 x inv_1
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - dummy loads
     - clk_fmt
     - 11
     - 11 x inv_1
     - 0.003
     - 0.000
     - 0.003
     - 0.0%
   * - total
     - 
     - 1140
     - 
     - 6.179
     - 4.350
     - 10.531
     - 100.0%

.. list-table:: brr_top registers by unit and clock (mW)
   :header-rows: 1

   * - Unit
     - Clock
     - Flops
     - Register power
     - Leaf power
     - Duty
     - Gated already
     - Estimated saving
   * - brr_merge
     - clk_core
     - 793
     - 3.365
     - 2.290
     - 0.4091
     - 8%
     - 2.886
   * - brr_port
     - clk_core
     - 528
     - 2.192
     - 1.460
     - 0.0734
     - 0%
     - 3.576
   * - brr_sched
     - clk_core
     - 1549
     - 1.295
     - 1.098
     - 0.0268
     - 87%
     - 1.450
   * - brr_ofifo
     - clk_fmt
     - 132
     - 0.640
     - 0.523
     - 0.5288
     - 70%
     - 0.162
   * - brr_ofifo
     - clk_core
     - 51
     - 0.239
     - 0.151
     - 0.3649
     - 33%
     - 0.086
   * - brr_clkrst
     - clk_core
     - 7
     - 0.057
     - 0.039
     - 0.4000
     - 0%
     - 0.035
   * - brr_regs
     - clk_cfg
     - 264
     - 0.022
     - 0.034
     - 0.0011
     - 97%
     - 0.070
   * - brr_clkrst
     - clk_fmt
     - 2
     - 0.013
     - 0.007
     - 0.0000
     - 0%
     - 0.010
   * - brr_clkrst
     - clk_smp
     - 2
     - 0.010
     - 0.000
     - 0.0000
     - 0%
     - 0.007
   * - memories
     - clk_core
     - none
     - 0.000
     - 0.085
     - 
     - 
     - 
   * - memories
     - clk_fmt
     - none
     - 0.000
     - 0.019
     - 
     - 
     - 
   * - partitions
     - clk_core
     - none
     - 0.000
     - 0.000
     - 
     - 
     - 
   * - partitions
     - clk_smp
     - none
     - 0.000
     - 0.000
     - 
     - 
     - 
   * - total
     - 
     - 3328
     - 7.833
     - 5.707
     - 
     - 53%
     - 8.280

.. list-table:: brr_top largest register groups (mW)
   :header-rows: 1

   * - Register
     - Unit
     - Flops
     - Power
     - Duty
     - Under a gate
   * - ``u_merge.product_low``
     - brr_merge
     - 200
     - 0.930
     - 0.5521
     - no
   * - ``u_merge.product_high``
     - brr_merge
     - 192
     - 0.899
     - 0.5520
     - no
   * - ``sch_coef``
     - brr_port
     - 192
     - 0.731
     - 0.0019
     - no
   * - ``sample_data``
     - brr_port
     - 128
     - 0.565
     - 0.1400
     - no
   * - ``u_merge.input_sample``
     - brr_merge
     - 128
     - 0.540
     - 0.5512
     - no
   * - ``u_merge.input_weight``
     - brr_merge
     - 64
     - 0.290
     - 0.0022
     - no
   * - ``u_merge.g_round.shifted``
     - brr_merge
     - 40
     - 0.231
     - not measured
     - no
   * - ``u_merge.write_data``
     - brr_merge
     - 32
     - 0.184
     - 0.5521
     - no
   * - ``out_data``
     - brr_ofifo
     - 32
     - 0.181
     - 0.5794
     - yes
   * - ``u_ofifo.skid_data``
     - brr_ofifo
     - 32
     - 0.175
     - 0.5794
     - yes
   * - ``sch_desc_off0``
     - brr_port
     - 36
     - 0.160
     - 0.0001
     - no
   * - ``sch_rd_cell``
     - brr_port
     - 36
     - 0.160
     - 0.5676
     - no
   * - ``sch_desc_end``
     - brr_port
     - 36
     - 0.158
     - 0.0001
     - no
   * - ``sch_desc_off1``
     - brr_port
     - 36
     - 0.154
     - 0.0002
     - no
   * - ``u_merge.delay_mask``
     - brr_merge
     - 36
     - 0.141
     - 0.0188
     - no

.. list-table:: brr_top estimated saving of smaller tree buffers (mW)
   :header-rows: 1

   * - Change
     - Cells
     - Internal now
     - Energy ratio
     - Input cap less (fF)
     - Internal saved
     - Input switching saved
     - Estimated saving
   * - leaf buffers, buf_16 to buf_4
     - 604
     - 3.885
     - 0.26
     - 13.35
     - 2.887
     - 1.155
     - 4.043
   * - branch buffers, buf_16 to buf_8
     - 154
     - 1.075
     - 0.51
     - 8.48
     - 0.530
     - 0.182
     - 0.711

.. list-table:: brr_top estimated saving of gating on valid bits (mW)
   :header-rows: 1

   * - Registers
     - Flops
     - Ungated
     - Valid duty
     - Estimated saving
   * - retiming registers at the partitions (brr_port)
     - 528
     - 528
     - 0.1419
     - 3.309
   * - merge data registers
     - 594
     - 594
     - 0.5676
     - 1.973

After
-----

The partition was rebuilt with the gated RTL and the trees of the specification's *Clock
power* (commit 5bc7c94, 8 threads) and passed its whole sign-off run, ``signoff run
signoff/brr_beam.toml --record``, with SIGNOFF PASS (29 checks, 15 min at 6 jobs). The
goals check passed. The power figures come from that run, the tree from
``scripts/clock_tree.tcl`` on its ``7_eco.odb`` (``make clock-trees``), and the tables
from ``scripts/clock_power.py`` on the new duty (``make register-duty``).

.. list-table:: Partition power, typical corner, workload (mW)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Rebuilt
     - Goal
   * - Power
     - 14.741
     - 7.708
     - 11.0
   * - Clock network
     - 8.322
     - 4.099
     - 5.8
   * - Registers (with the memories' own power)
     - 5.493
     - 2.711
     -
   * - Combinational
     - 0.926
     - 0.898
     -

The clock network now holds 1,118 cells against 690: 156 clock gates (31 from
synthesis and 125 copies), 797 ``sg13g2_buf_8``, 41 ``sg13g2_buf_4`` and the tree
builder's dummy loads. The tree builder was offered ``sg13g2_buf_4`` for the leaves but
sized every leaf at ``sg13g2_buf_8``. Branch buffers now take 1.82 mW, leaf buffers
1.21 mW, single-child chains 0.70 mW and the gates 0.27 mW. Of the 1,376 ``clk_core``
flops 83% sit under a gate, and the read pipeline, read data registers and interpolator
run at the valid duty of 14.5%.

.. list-table:: Partition timing and clocks, whole sign-off run
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Rebuilt
   * - Setup, slow
     - +0.466 ns (memory read)
     - +0.078 ns (``rst_core_n`` recovery at ``u_rd.descriptor_offset0[8]_reg``)
   * - Hold, fast
     - +0.077 ns
     - +0.063 ns
   * - ``clk_core`` from the pin, slow, sign-off extraction
     - 1.439 to 1.801 ns (0.361)
     - 1.736 to 1.999 ns (0.263)
   * - ``clk_smp`` from the pin, slow, sign-off extraction
     - 1.426 to 1.616 ns (0.191)
     - 1.552 to 2.024 ns (0.472)
   * - Mutants, control mutants
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - Static IR drop
     - 0.057%
     - 0.044%

The insertion-delay rows come from ``make partition-insertion``. ``clk_smp`` spreads
wider than before because its 15 synthesis gates of the write side now have copies, each
a leaf of the tree apart from the free registers.

The first ECO of this build left one net 1.8 times over the antenna ratio after its third
round, which the partition's first whole run failed on. The ECO now allows six rounds,
and the sixth found no net over the ratio.

The top
~~~~~~~

The top was rebuilt on these views with the same flow (8 threads): synthesis gave it 75
clock gates, and the tree stage 295 copies of them. Its ECO then ran the balance session,
the two ECO sessions and the three repair sessions, a last session at slow and the final
hold rounds (``make top-eco``, commit 0ccde99). The last session put a ``sg13g2_buf_4`` at
the clock pin of the one register that arrived more than 0.65 ns ahead of the latest
(``command_desc_end[18]_reg``, 3.244 to 3.367 ns) and a buffer beside each of the 231
data input ports (record *Timing views against their netlists*, section *Port wires of the
rebuilt top*). The final hold rounds read +0.061 ns at fast and +0.216 ns at slow in both
modes and added no cell. The whole run on the final layout, ``signoff run
signoff/brr_top.toml --record``, gave SIGNOFF PASS (30 checks, 3,425 s at 8 jobs), and the
goals check passed. The power figures come from that run, the split by kind from ``make
power-split`` on it, and the clock arrivals from the skew script on its slow extraction
(``make clock-skew``).

.. list-table:: Whole block, typical corner, workload (mW)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Rebuilt
     - Goal
   * - Whole block (each partition at its own run's power)
     - 81.153
     - 48.448
     - 64.0
   * - Top's own clock network
     - 10.531
     - 8.414
     - 9.0
   * - Top's own registers
     - 7.833
     - 5.302
     -
   * - Four partitions
     - 58.965
     - 30.831
     -

.. list-table:: Clock arrival, slow corner, flat, sign-off's extraction (ns)
   :header-rows: 1

   * - Sinks
     - Release 1.1
     - Rebuilt
     - Limit
   * - ``clk_core``, every partition pin
     - 3.163 to 3.568 (0.405)
     - 3.405 to 3.756 (0.351)
     - 5.1, 0.7
   * - ``clk_smp``, every partition pin
     - 2.847 to 3.115 (0.268)
     - 2.880 to 3.453 (0.573)
     - 5.1, 0.7
   * - The top's own ``clk_core`` registers
     - 3.249 to 4.261 (1.012)
     - 3.308 to 3.914 (0.606)
     - 0.7
   * - The top's own ``clk_cfg`` registers
     - 3.485 to 3.735 (0.250)
     - 3.601 to 3.830 (0.229)
     - 0.7
   * - The top's own ``clk_fmt`` registers
     - 1.290 to 1.673 (0.383)
     - 1.302 to 1.849 (0.547)
     - 0.7

Both power goals of the top are met, by 15.6 mW and 0.59 mW. Of the four power goals
the top's own clock network has the least to spare. The top's own ``clk_core`` registers
spread over 0.606 ns against the specification's 0.7 ns. Before the last session they
spread over 0.670 ns, and on a copy taken after the two ECO sessions over 0.735 ns: the
three repair sessions' clock-pin buffers moved the three earliest lone registers
(``u_port1.rd_valid``, ``u_sched.capture_set[0]``, ``u_sched.stagger_capture``, about
3.18 ns there) later, and the last session the one that was still early. The latest
registers are the scheduler's descriptor registers behind their gate copies
(``command_desc_end``, 3.914 ns). The partitions' wider ``clk_smp`` spread (0.472 ns inside
each) carries through to 0.573 ns across them, within the 0.7 ns cap.

.. image:: beam_clock_tree.png

The partition's clock trees (``make clock-tree-images``): ``clk_core`` in blue and
``clk_smp`` in green, from the north pins down the column channel to the bit slices
along the four macro pin edges and the interpolator in the central band.

.. image:: top_clock_tree.png

The top's clock trees on the final database: the scripted trunks from the west pins to
the split, the partition gates and legs along the strip above the partitions, and the
top's own ``clk_core`` tree over the scheduler and merge at the centre, with ``clk_fmt``
to the FIFO at the north edge.

.. image:: top_units.png

The final top by unit (``make top-unit-image``).
