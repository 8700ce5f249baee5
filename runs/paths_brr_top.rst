.. written by scripts/path_excerpts.py (make path-excerpts) from build/signoff/brr_top

Worst paths of ``brr_top`` in the whole sign-off run ``build/signoff/brr_top`` (signoff 1.6d, SIGNOFF PASS, 30 checks passed). Setup is read at slow_1p08V_125C and hold at fast_1p32V_m40C, the smallest slack over every path group. A clock arrival is the report's Time column at the clock pin, also counted from the clock edge where that edge is not at zero.

.. list-table:: brr_top, func, setup at slow_1p08V_125C
   :widths: 25 75

   * - Path group and check
     - clk_smp, setup
   * - Startpoint
     - ``beam2_data[25]``, input port clocked by clk_smp
   * - Endpoint
     - ``u_beam2``, rising edge-triggered flip-flop clocked by clk_smp
   * - Slack
     - 1.1215 ns (report.json 1.121494 ns)
   * - Launch
     - input port, external delay 8.1000 ns, from ``u_clkrst.smp_sync_n_reg/CLK`` at 3.5441 ns
   * - Capture
     - ``u_beam2/clk_smp`` (brr_beam) at 13.9601 ns, 1.4601 ns after the edge at 12.5000

.. code-block:: text

   brr_top func setup: data path 1.0454 ns over 4 stages, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   hold6590/X                                   sg13g2_dlygate4sd3_1                 0.6335   0.6335   0.0000
   input5640/X                                  sg13g2_buf_1                         0.2115   0.2099   0.0016
   port_buffer7771/X                            sg13g2_buf_4                         0.1684   0.1684   0.0000

.. list-table:: brr_top, func, hold at fast_1p32V_m40C
   :widths: 25 75

   * - Path group and check
     - clk_core, hold
   * - Startpoint
     - ``u_sched.good[24]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Endpoint
     - ``u_merge.input_sample[74]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Slack
     - 0.0611 ns (report.json 0.061088 ns)
   * - Launch
     - ``u_sched.good[24]_reg/CLK`` (sg13g2_sdfrbpq_2) at 1.4823 ns
   * - Capture
     - ``u_merge.input_sample[74]_reg/CLK`` (sg13g2_sdfrbpq_1) at 1.7519 ns

.. code-block:: text

   brr_top func hold: data path 0.1920 ns over 1 stage, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   u_sched.good[24]_reg/Q                       sg13g2_sdfrbpq_2                     0.1919   0.1880   0.0039

.. list-table:: brr_top, shift, setup at slow_1p08V_125C
   :widths: 25 75

   * - Path group and check
     - path delay, setup, bounded by set_max_delay
   * - Startpoint
     - ``u_port1.sch_enable_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Endpoint
     - ``u_beam1``, rising edge-triggered flip-flop clocked by clk_smp
   * - Slack
     - 8.6956 ns (report.json 8.695591 ns)
   * - Launch
     - ``u_port1.sch_enable_reg/CLK`` (sg13g2_sdfrbpq_1) at 0.0000 ns, clock latency not counted
   * - Capture
     - not reported, the bound is max_delay 9.5230 ns

.. code-block:: text

   brr_top shift setup: data path 0.6817 ns over 2 stages, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   u_port1.sch_enable_reg/Q                     sg13g2_sdfrbpq_1                     0.4736   0.4736   0.0000
   load_slew7561/X                              sg13g2_buf_1                         0.2081   0.2077   0.0004

.. list-table:: brr_top, shift, hold at fast_1p32V_m40C
   :widths: 25 75

   * - Path group and check
     - clk_core, hold
   * - Startpoint
     - ``u_sched.good[24]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Endpoint
     - ``u_merge.input_sample[74]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Slack
     - 0.0611 ns (report.json 0.061081 ns)
   * - Launch
     - ``u_sched.good[24]_reg/CLK`` (sg13g2_sdfrbpq_2) at 1.4823 ns
   * - Capture
     - ``u_merge.input_sample[74]_reg/CLK`` (sg13g2_sdfrbpq_1) at 1.7519 ns

.. code-block:: text

   brr_top shift hold: data path 0.1920 ns over 1 stage, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   u_sched.good[24]_reg/Q                       sg13g2_sdfrbpq_2                     0.1919   0.1880   0.0039
