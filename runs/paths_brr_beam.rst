.. written by scripts/path_excerpts.py (make path-excerpts) from build/signoff/brr_beam

Worst paths of ``brr_beam`` in the whole sign-off run ``build/signoff/brr_beam`` (signoff 1.6d, SIGNOFF PASS, 29 checks passed). Setup is read at slow_1p08V_125C and hold at fast_1p32V_m40C, the smallest slack over every path group. A clock arrival is the report's Time column at the clock pin, also counted from the clock edge where that edge is not at zero.

.. list-table:: brr_beam, func, setup at slow_1p08V_125C
   :widths: 25 75

   * - Path group and check
     - asynchronous, recovery
   * - Startpoint
     - ``rst_core_n``, input port clocked by clk_core
   * - Endpoint
     - ``u_rd.descriptor_offset0[8]_reg``, recovery check against rising-edge clock clk_core
   * - Slack
     - 0.0785 ns (report.json 0.078478 ns)
   * - Launch
     - input port, external delay 5.7140 ns, from ``u_rd.read_coef[3]_reg/CLK`` at 1.9343 ns
   * - Capture
     - ``u_rd.descriptor_offset0[8]_reg/CLK`` (sg13g2_sdfrbpq_1) at 11.2109 ns, 1.6879 ns after the edge at 9.5230

.. code-block:: text

   brr_beam func setup: data path 2.8721 ns over 6 stages, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   fanout1722/X                                 sg13g2_buf_1                         0.8343   0.8343   0.0000
   fanout1721/X                                 sg13g2_buf_1                         0.6044   0.6020   0.0024
   fanout1741/X                                 sg13g2_buf_2                         0.5428   0.5428   0.0000

.. list-table:: brr_beam, func, hold at fast_1p32V_m40C
   :widths: 25 75

   * - Path group and check
     - clk_smp, hold
   * - Startpoint
     - ``macro_write_data[97]_reg``, rising edge-triggered flip-flop clocked by clk_smp
   * - Endpoint
     - ``u_buf3.u_ram``, rising edge-triggered flip-flop clocked by clk_smp
   * - Slack
     - 0.0626 ns (report.json 0.062631 ns)
   * - Launch
     - ``macro_write_data[97]_reg/CLK`` (sg13g2_sdfrbpq_1) at 0.6605 ns
   * - Capture
     - ``u_buf3.u_ram/A_CLK`` (RM_IHPSG13_2P_1024x32_c2_bm_bist) at 0.8372 ns

.. code-block:: text

   brr_beam func hold: data path 0.6278 ns over 3 stages, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   hold5231/X                                   sg13g2_dlygate4sd3_1                 0.2547   0.2540   0.0007
   hold5479/X                                   sg13g2_dlygate4sd3_1                 0.2463   0.2463   0.0000
   macro_write_data[97]_reg/Q                   sg13g2_sdfrbpq_1                     0.1268   0.1268   0.0000

.. list-table:: brr_beam, shift, setup at slow_1p08V_125C
   :widths: 25 75

   * - Path group and check
     - path delay, setup, bounded by set_max_delay
   * - Startpoint
     - ``slot_good[3]_reg``, rising edge-triggered flip-flop clocked by clk_smp
   * - Endpoint
     - ``st_good[3]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Slack
     - 6.9476 ns (report.json 6.947604 ns)
   * - Launch
     - ``slot_good[3]_reg/CLK`` (sg13g2_sdfrbpq_1) at 0.0000 ns, clock latency not counted
   * - Capture
     - not reported, the bound is max_delay 9.5230 ns

.. code-block:: text

   brr_beam shift setup: data path 1.9680 ns over 4 stages, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   place2710/X                                  sg13g2_buf_1                         1.1286   1.0574   0.0712
   slot_good[3]_reg/Q                           sg13g2_sdfrbpq_1                     0.3559   0.3559   0.0000
   _26548_/Y                                    sg13g2_nor3_1                        0.2685   0.2685   0.0000

.. list-table:: brr_beam, shift, hold at fast_1p32V_m40C
   :widths: 25 75

   * - Path group and check
     - clk_smp, hold
   * - Startpoint
     - ``macro_write_data[97]_reg``, rising edge-triggered flip-flop clocked by clk_smp
   * - Endpoint
     - ``u_buf3.u_ram``, rising edge-triggered flip-flop clocked by clk_smp
   * - Slack
     - 0.0627 ns (report.json 0.062654 ns)
   * - Launch
     - ``macro_write_data[97]_reg/CLK`` (sg13g2_sdfrbpq_1) at 0.6605 ns
   * - Capture
     - ``u_buf3.u_ram/A_CLK`` (RM_IHPSG13_2P_1024x32_c2_bm_bist) at 0.8372 ns

.. code-block:: text

   brr_beam shift hold: data path 0.6278 ns over 3 stages, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   hold5231/X                                   sg13g2_dlygate4sd3_1                 0.2547   0.2540   0.0007
   hold5479/X                                   sg13g2_dlygate4sd3_1                 0.2463   0.2463   0.0000
   macro_write_data[97]_reg/Q                   sg13g2_sdfrbpq_1                     0.1268   0.1268   0.0000
