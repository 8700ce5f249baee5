Top routing, first attempts
===========================

``make top-gds`` on commits 75a988a and cbce14d, 8 and 10 threads, after the partition
was routed and repaired by its hold ECO (``make beam-eco``). These runs showed that the
top closes timing at global route with the scripted clock trunks, and that the memories
at the north edge blocked the pins above them.

Partition ECO
-------------

The partition's whole sign-off run on its routed database found one hold miss at the
fast corner, ``macro_read_address[6]_reg/Q`` to ``u_buf2.u_ram/B_ADDR[6]``, by 5.7 ps in
both modes, where the flow's own extraction had read +0.015 ns. ``flow/eco.tcl`` repairs
hold on the routed database to a 0.06 ns margin, with the unchanged cells locked, the
fillers taken out and the changed nets' wires destroyed and routed again. It put in two
buffers and changed six nets, and detailed routing ended with no markers and no antenna.
Sign-off on the result: setup +0.461 ns at slow, hold +0.016 ns at fast, and slack,
electrical and gatesim pass, so their pending rows are gone.

First detailed route
--------------------

With the memories 8 um below the die's north edge, the router went from 10,994 markers
to 58 in 17 iterations and then stalled. The report showed shorts between ``out_data``,
``out_ready`` and ``VDD``/``VSS`` on Metal4 at x = 2,945 to 2,990 um, y = 2,618 to
2,691 um, over the FIFO memory:

.. code-block:: text

   violation type: Short
       srcs: net:VDD net:out_data[7]
       bbox = (2968.2150, 2618.1350) - (2968.4250, 2618.4250) on Layer Metal4

The ``out_*`` and ``tx_*`` pins stand on the north edge directly above the memories,
whose supply pins run upright on Metal4 and whose grid covers them on Metal5 and
TopMetal1, so the pins could only be reached across them. The run was stopped and the
memories were moved 40 um down (``flow/top_macros.tcl``), leaving a channel above them.

Second detailed route
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - slow clk_core
     - slow clk_smp
     - slow clk_fmt
     - slow clk_cfg
     - Other
   * - global route, setup / hold
     - +0.974 / +0.108
     - +0.373 / +0.127
     - +2.331 / +0.204
     - +3.190 / +0.016
     - overflow 0, 792 partition diodes, 0 antenna nets
   * - detailed route
     - not reported
     - not reported
     - not reported
     - not reported
     - 11,435 markers after the first pass, 0 after 8 iterations

After detailed routing 12 nets broke the antenna rule. The flow's repair round
(``repair_antennas``, then detailed placement, filler and detailed route) had written
nothing for 45 minutes when this record was made, with OpenROAD on one thread. Its
cause is not known; the partition's same rounds took minutes. The run was stopped, and
the route stage now takes its number of antenna rounds from ``ANTENNA_ROUNDS``, which the
top sets to 0, so the nets left over stay in ``reports/route_antennas.rpt`` and under
the pending row for antennas. The top's global-route database was kept for the new
route stage, since only the route stage's part of ``flow/route.tcl`` changed.

At global route the flow reads the partitions' clk_smp pins at 1.497 to 1.643 ns and the
top's clk_core registers at 3.897 ns on average (slow, flow extraction of the global
routes). The flat insertion delay and skew across partitions were not measured.

Second route, completed
-----------------------

With no antenna rounds the route stage finished: 0 router markers, 12 nets over the
antenna rule. The flow's report, with both corners loaded, reads slow setup +1.451 ns on
clk_core and +0.216 on clk_smp, and hold misses at slow on clk_core (-0.419 ns, 144
endpoints) that the ECO's slow session repairs. Its fast clk_cfg figures mix the corners.

The project's own checks ran on this database (``build/top/6_final.*``) with the
partition's ECO netlist and SPEF, before the top's ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/clock_skew.tcl`` (flat, slow)
     - PASS. clk_core 3.036 to 3.414 ns over 5,504 partition pins (skew 0.378 ns),
       clk_smp 2.706 to 2.993 ns over 2,404 (skew 0.287 ns); each partition spreads
       0.333 and 0.183 ns inside
   * - ``scripts/check_channels.tcl``
     - PASS. Channels 30.0 um, partition utilization 53.13%
   * - ``scripts/check_scan_shift.sh top``
     - PASS. Ten chains: 3,166 and 110 flops in the top, 1,348 and 573 in each partition
   * - ``scripts/flat_timing.tcl``, func
     - FAIL. Setup -2.631 ns at slow (80 endpoints), -1.251 at fast; hold -0.424 ns at
       slow (46), -0.282 at fast
   * - ``scripts/flat_timing.tcl``, shift
     - FAIL. Setup met (+7.624 ns at slow); hold -0.499 ns at slow (50), -0.282 at fast

The worst flat paths are crossings inside the partitions, such as
``u_beam0/slot_good[2]_reg`` (clk_smp) to ``u_beam0/st_good[2]_reg`` (clk_core), timed
as one synchronous period of 15 ps, and ``u_xclr.smp_acknowledge_reg`` into its
synchronizer. The partition's own SDC bounds these crossings without a hold check, but
the flat script reads the top's SDC alone, so the figures include them. The other
failing endpoints were not read. The ECO, GDS and sign-off of the top followed after
this record.
