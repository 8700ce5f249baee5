.. written by scripts/path_excerpts.py (make path-excerpts) from build/signoff/brr_beam

Worst paths of ``brr_beam`` in the whole sign-off run ``build/signoff/brr_beam`` (signoff 1.6d, SIGNOFF PASS, 30 checks passed). Setup is read at slow_1p08V_125C and hold at fast_1p32V_m40C, the smallest slack over every path group. A clock arrival is the report's Time column at the clock pin, also counted from the clock edge where that edge is not at zero.

.. list-table:: brr_beam, func, setup at slow_1p08V_125C
   :widths: 25 75

   * - Path group and check
     - clk_core, setup
   * - Startpoint
     - ``u_buf2.u_ram``, rising edge-triggered flip-flop clocked by clk_core
   * - Endpoint
     - ``read_data[64]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Slack
     - 0.4665 ns (report.json 0.466470 ns)
   * - Launch
     - ``u_buf2.u_ram/B_CLK`` (RM_IHPSG13_2P_1024x32_c2_bm_bist) at 1.7898 ns
   * - Capture
     - ``read_data[64]_reg/CLK`` (sg13g2_sdfrbpq_1) at 10.8904 ns, 1.3674 ns after the edge at 9.5230

.. code-block:: text

   brr_beam func setup: data path 8.0220 ns over 2 stages, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   u_buf2.u_ram/B_DOUT[0]                       RM_IHPSG13_2P_1024x32_c2_bm_bist     7.8351   7.8351   0.0000
   wire4543/X                                   sg13g2_buf_4                         0.1869   0.1813   0.0056

.. list-table:: brr_beam, func, hold at fast_1p32V_m40C
   :widths: 25 75

   * - Path group and check
     - clk_core, hold
   * - Startpoint
     - ``macro_read_address[3]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Endpoint
     - ``u_buf3.u_ram``, rising edge-triggered flip-flop clocked by clk_core
   * - Slack
     - 0.0766 ns (report.json 0.076645 ns)
   * - Launch
     - ``macro_read_address[3]_reg/CLK`` (sg13g2_sdfrbpq_2) at 0.7380 ns
   * - Capture
     - ``u_buf3.u_ram/B_CLK`` (RM_IHPSG13_2P_1024x32_c2_bm_bist) at 0.7661 ns

.. code-block:: text

   brr_beam func hold: data path 0.4227 ns over 2 stages, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   macro_read_address[3]_reg/Q                  sg13g2_sdfrbpq_2                     0.2498   0.2498   0.0000
   place3957/X                                  sg13g2_buf_2                         0.1729   0.1646   0.0083

.. list-table:: brr_beam, shift, setup at slow_1p08V_125C
   :widths: 25 75

   * - Path group and check
     - path delay, setup, bounded by set_max_delay
   * - Startpoint
     - ``slot_good[2]_reg``, rising edge-triggered flip-flop clocked by clk_smp
   * - Endpoint
     - ``st_good[2]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Slack
     - 6.8456 ns (report.json 6.845644 ns)
   * - Launch
     - ``slot_good[2]_reg/CLK`` (sg13g2_sdfrbpq_1) at 0.0000 ns, clock latency not counted
   * - Capture
     - not reported, the bound is max_delay 9.5230 ns

.. code-block:: text

   brr_beam shift setup: data path 2.0674 ns over 4 stages, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   place3184/X                                  sg13g2_buf_1                         1.1768   1.0773   0.0995
   _26444_/Y                                    sg13g2_nor3_1                        0.3600   0.3600   0.0000
   slot_good[2]_reg/Q                           sg13g2_sdfrbpq_1                     0.3353   0.3353   0.0000

.. list-table:: brr_beam, shift, hold at fast_1p32V_m40C
   :widths: 25 75

   * - Path group and check
     - clk_core, hold
   * - Startpoint
     - ``macro_read_address[3]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Endpoint
     - ``u_buf3.u_ram``, rising edge-triggered flip-flop clocked by clk_core
   * - Slack
     - 0.0767 ns (report.json 0.076728 ns)
   * - Launch
     - ``macro_read_address[3]_reg/CLK`` (sg13g2_sdfrbpq_2) at 0.7380 ns
   * - Capture
     - ``u_buf3.u_ram/B_CLK`` (RM_IHPSG13_2P_1024x32_c2_bm_bist) at 0.7661 ns

.. code-block:: text

   brr_beam shift hold: data path 0.4228 ns over 2 stages, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   macro_read_address[3]_reg/Q                  sg13g2_sdfrbpq_2                     0.2498   0.2498   0.0000
   place3957/X                                  sg13g2_buf_2                         0.1729   0.1646   0.0083
