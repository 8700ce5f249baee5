Beam inputs, hierarchical against flat
======================================

The top's whole sign-off run (``signoff`` 1.6d, the top from the flow of commit 829c60a
with the partition's views of commit 75a988a) gives its worst setup slack, +0.074 ns, on
``beam0_data[16]`` into ``u_beam0`` at the slow corner. Flat timing of the same
databases (``scripts/flat_timing.tcl``, both netlists linked, sign-off's slow extraction
of both levels) gives +1.027 ns on the same path and nothing under +1.015 ns anywhere.
The path was timed both ways in one session each, with the top's functional SDC of that
commit and the slow SPEF of each level's sign-off run. The hierarchical session
reproduces the sign-off report to the picosecond.

The two reports
---------------

Top with the partition's slow Liberty view:

.. code-block:: text

   Startpoint: beam0_data[16] (input port clocked by clk_smp)
   Endpoint: u_beam0 (rising edge-triggered flip-flop clocked by clk_smp)
                     0.0414    0.0126   12.1744 ^ beam0_data[16] (in)
   ...
                     0.0789    0.0019    4.0618 ^ u_clkrst.smp_sync_n_reg/CLK (sg13g2_dfrbpq_1)
                               8.1000   12.1618 ^ input external delay
      2    0.0260    0.1884    0.7724   13.8914 ^ hold6747/X (sg13g2_dlygate4sd3_1)
                     0.1884    0.0006   13.8920 ^ u_beam0/beam_data[16] (brr_beam)
                                        13.8920   data arrival time
                     0.2772    0.1175   13.9766 ^ u_beam0/clk_smp (brr_beam)
                              -0.3750   13.6016   clock uncertainty
                               0.3648   13.9664   library setup time
                                         0.0744   slack (MET)

Flat, with the partition's netlist and SPEF in each instance:

.. code-block:: text

   Startpoint: beam0_data[16] (input port clocked by clk_smp)
   Endpoint: u_beam0/sample_data[16]_reg (rising edge-triggered flip-flop clocked by clk_smp)
                     0.0461    0.0052    3.0392 ^ u_beam2/u_wr.table_end[9]_reg/CLK (sg13g2_sdfrbpq_1)
                               8.1000   11.1392 ^ input external delay
      2    0.0262    0.1891    0.7730   12.8693 ^ hold6747/X (sg13g2_dlygate4sd3_1)
      1    0.0702    0.4469    0.4749   13.3442 ^ u_beam0/input5869/X (sg13g2_buf_1)
                     0.4473    0.0123   13.3565 ^ u_beam0/sample_data[16]_reg/D (sg13g2_sdfrbpq_1)
                     0.0355    0.0026   15.2203 ^ u_beam0/sample_data[16]_reg/CLK (sg13g2_sdfrbpq_1)
                              -0.3750   14.8453   clock uncertainty
                              -0.4619   14.3834   library setup time
                                         1.0269   slack (MET)

Where the difference lies
-------------------------

The top's SDC counts the 8.1 ns input delay from the register nearest the mean
``clk_smp`` arrival (``at_mean_arrival``). In the hierarchical session the partitions are
Liberty cells with no registers, so the mean is taken over the top's own two ``clk_smp``
flops, the reset synchronizer at the end of its balance chain (3.868 ns mean). In the flat
session it is taken over all 2,406 ``clk_smp`` registers, 2,404 of them inside the
partitions (2.894 ns mean), which is where the beam buses' port registers are. The
hierarchical run therefore launches the beam data 1.023 ns later. The top's wires and
cells up to the partition pin are the same in both sessions to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Hierarchical
     - Flat
     - Flat minus hierarchical
   * - reference clock pin, late arrival
     - 4.0618 ns
     - 3.0392 ns
     - +1.0226 ns of slack
   * - port to ``u_beam0/beam_data[16]``
     - 1.7302 ns
     - 1.7301 ns
     - +0.0001 ns
   * - required time at the partition pin
     - 13.9664 ns
     - 13.8962 ns (14.3834 less 0.4872 inside)
     - -0.0702 ns
   * - slack
     - +0.0744 ns
     - +1.0269 ns
     - +0.9525 ns

The Liberty arc itself is not the cause. Its setup constraint (-0.3648 ns, scalar) is the
partition's nominal data delay from the pin (0.3454 ns) plus the flop's setup time
(0.4465 ns) less the nominal clock insertion to the flop (1.1567 ns). The flat path needs
-0.294 ns, so the view is 0.070 ns optimistic here. Slow views written in sessions of
their own, from the same routed partition, show where that comes from:

.. list-table::
   :header-rows: 1

   * - Slow view of ``brr_beam``
     - Setup, rise, ``beam_data[16]``
   * - as built, and written again by ``flow/abstract.tcl``
     - -0.3648 ns
   * - with every derate set to 1.0
     - -0.3648 ns
   * - with the partition's sign-off SPEF at slow (capacitance x 1.12)
     - -0.3371 ns
   * - with a 0.19 ns input transition on the beam inputs
     - -0.2785 ns
   * - flat path, for comparison
     - -0.294 ns

``write_timing_model`` leaves the 5% derates out of the view, and writes its arcs from the
flow's nominal extraction with a zero transition at every input. Each makes the view's
check a little short, while the top's real slew at the partition's clock pin and the
wire behind it delay the capture flop's clock by 0.089 ns in the flat path, which pays
some of it back. The view holds no driving cell, since ``flow/abstract.tcl`` drops the
SDC's ``set_driving_cell``.

Conclusion
----------

The 0.953 ns between the two figures is a pessimism of the hierarchical run that is
understood: its input delay is counted from the top's reset synchronizer, which is 1.0 ns
later than the beam port registers inside the partitions. Flat timing counts it from those
registers, as the specification's port budgets do. The partition's views stay as they
are. Their 0.070 ns of optimism at this pin is covered by flat timing, which passes with
+1.015 ns at slow (record *Flat timing with each corner's extraction*).

The same reference makes the hierarchical hold check of the beam inputs optimistic. The
worst slack over all 148 beam inputs, each way:

.. list-table::
   :header-rows: 1

   * - Check
     - Top's sign-off
     - Flat
   * - setup, slow
     - +0.074 ns (``beam0_data[16]``)
     - +1.016 ns (``beam2_data[15]``)
   * - hold, slow
     - +2.178 ns (``beam3_data[2]``)
     - +1.090 ns (``beam3_data[2]``)
   * - setup, fast
     - +2.608 ns (``beam2_data[15]``)
     - +2.844 ns (``beam2_data[15]``)
   * - hold, fast
     - +0.631 ns (``beam3_data[2]``)
     - +0.304 ns (``beam3_tag[1]``)

Flat hold passes at both corners, so no beam input is short of hold, but the top's
sign-off overstates the fast margin by about 0.33 ns.

Not covered
-----------

- The path was taken apart at the slow corner in functional mode only. The view's
  optimism at other pins follows their input slews and was not measured.
- The top's SDC still counts the beam buses from its own registers in the top's sign-off,
  so that run keeps reading these paths pessimistic for setup and optimistic for hold,
  by 1.0 ns at slow and about 0.3 ns at fast. Only flat timing judges them.
