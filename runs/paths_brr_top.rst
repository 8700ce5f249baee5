.. written by scripts/path_excerpts.py (make path-excerpts) from build/signoff/brr_top

Worst paths of ``brr_top`` in the whole sign-off run ``build/signoff/brr_top`` (signoff 1.6d, verdict FAIL). Setup is read at slow_1p08V_125C and hold at fast_1p32V_m40C, the smallest slack over every path group. A clock arrival is the report's Time column at the clock pin, also counted from the clock edge where that edge is not at zero.

.. list-table:: brr_top, func, setup at slow_1p08V_125C
   :widths: 25 75

   * - Path group and check
     - clk_smp, setup
   * - Startpoint
     - ``beam2_valid``, input port clocked by clk_smp
   * - Endpoint
     - ``u_beam2``, rising edge-triggered flip-flop clocked by clk_smp
   * - Slack
     - 1.2140 ns (report.json 1.214009 ns)
   * - Launch
     - input port, external delay 8.1000 ns, from ``u_clkrst.smp_sync_n_reg/CLK`` at 3.1866 ns
   * - Capture
     - ``u_beam2/clk_smp`` (brr_beam) at 14.0348 ns, 1.5348 ns after the edge at 12.5000

.. code-block:: text

   brr_top func setup: data path 0.8187 ns over 3 stages, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   hold6613/X                                   sg13g2_dlygate4sd3_1                 0.6217   0.6217   0.0000
   input5550/X                                  sg13g2_buf_1                         0.1909   0.1895   0.0014
   beam2_valid                                  input port                           0.0061   0.0061   0.0000

.. list-table:: brr_top, func, hold at fast_1p32V_m40C
   :widths: 25 75

   * - Path group and check
     - clk_core, hold
   * - Startpoint
     - ``u_sched.fetch_phase[4]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Endpoint
     - ``u_sched.span_phase[4]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Slack
     - 0.0533 ns (report.json 0.053295 ns)
   * - Launch
     - ``u_sched.fetch_phase[4]_reg/CLK`` (sg13g2_sdfrbpq_1) at 1.3885 ns
   * - Capture
     - ``u_sched.span_phase[4]_reg/CLK`` (sg13g2_sdfrbpq_1) at 1.6628 ns

.. code-block:: text

   brr_top func hold: data path 0.1602 ns over 1 stage, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   u_sched.fetch_phase[4]_reg/Q                 sg13g2_sdfrbpq_1                     0.1602   0.1569   0.0033

.. list-table:: brr_top, shift, setup at slow_1p08V_125C
   :widths: 25 75

   * - Path group and check
     - path delay, setup, bounded by set_max_delay
   * - Startpoint
     - ``u_ofifo.read_gray[8]_reg``, rising edge-triggered flip-flop clocked by clk_fmt
   * - Endpoint
     - ``u_ofifo.u_read_sync.stage1[8]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Slack
     - 8.7056 ns (report.json 8.705583 ns)
   * - Launch
     - ``u_ofifo.read_gray[8]_reg/CLK`` (sg13g2_sdfrbpq_1) at 0.0000 ns, clock latency not counted
   * - Capture
     - not reported, the bound is max_delay 9.5230 ns

.. code-block:: text

   brr_top shift setup: data path 0.5177 ns over 1 stage, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   u_ofifo.read_gray[8]_reg/Q                   sg13g2_sdfrbpq_1                     0.5177   0.5137   0.0040

.. list-table:: brr_top, shift, hold at fast_1p32V_m40C
   :widths: 25 75

   * - Path group and check
     - clk_core, hold
   * - Startpoint
     - ``u_sched.fetch_phase[4]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Endpoint
     - ``u_sched.span_phase[4]_reg``, rising edge-triggered flip-flop clocked by clk_core
   * - Slack
     - 0.0533 ns (report.json 0.053271 ns)
   * - Launch
     - ``u_sched.fetch_phase[4]_reg/CLK`` (sg13g2_sdfrbpq_1) at 1.3885 ns
   * - Capture
     - ``u_sched.span_phase[4]_reg/CLK`` (sg13g2_sdfrbpq_1) at 1.6628 ns

.. code-block:: text

   brr_top shift hold: data path 0.1602 ns over 1 stage, largest first, in ns
   pin                                          cell                                  stage      arc     wire
   u_sched.fetch_phase[4]_reg/Q                 sg13g2_sdfrbpq_1                     0.1602   0.1569   0.0033
