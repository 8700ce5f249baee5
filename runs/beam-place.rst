Partition placement and global route, TAPS = 3
===============================================

``make beam-route-estimate`` on commit 426199f, 6 threads, slow corner
(1.08 V, 125 C) with 5% OCV derates, 3% setup uncertainty, ideal clocks, scan flops
swapped and stitched, clock gates in. This run set TAPS and showed that the
partition's first cut closes at placement with margin.

TAPS and size
-------------

The flow's first synthesis of the partition gave 19,005 cells at TAPS = 4 and
14,692 at TAPS = 3, so TAPS = 3 came nearer the 16,000-cell estimate. The descriptor
queue that the bench later called for (descriptors kept by tag while the crossing is
closed) brought the count to 15,332 cells, 0.219 mm2 before scan.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core WNS
     - clk_smp WNS
     - TNS
     - Hold (not repaired)
     - Overflow
   * - placement
     - +0.461 ns
     - +0.997 ns
     - 0
     - -0.667 ns
     -
   * - global route
     - +0.604 ns
     - +0.705 ns
     - 0
     - -0.667 ns
     - 0

The worst clk_core endpoints are recovery checks from ``rst_core_n``, whose port
budget leaves 40% of the period inside the partition::

    5.714    5.714 ^ input external delay
    0.009    5.723 ^ rst_core_n (in)
    ...
    0.004    7.897 ^ u_rd.command_coef[24]_reg/RESET_B (sg13g2_sdfrbpq_1)

The buffer read path (edge 0 to 1) has no logic between the macro and the read data
register; the macro's slow clock-to-output, derated, is most of it::

    7.887    7.887 ^ u_buf1.u_ram/B_DOUT[3] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
    0.273    8.160 ^ wire4544/X (sg13g2_buf_4)
    0.018    8.178 ^ read_data[35]_reg/D (sg13g2_sdfrbpq_1)
                     0.701   slack (MET)

The beam input path, from the south pin to the input register with 8.6 ns of the
12.5 ns clk_smp period outside the partition::

    8.600    8.600 ^ input external delay
    0.444    9.044 ^ beam_valid (in)
    0.000    9.044 ^ sample_valid_reg/D (sg13g2_sdfrbpq_1)
                     2.566   slack (MET)

Floorplan
---------

The project's floorplan check on the placed database::

    PASS utilization: 51.29% (cells 0.259 mm2, macros 1.057 mm2, core 2.565 mm2), limit 54%
    PASS macro orientation: u_buf0 MX, u_buf1 R180, u_buf2 R0, u_buf3 MY
    PASS macro pins: 1520 signal pins of 4 macros face the central band (608.77 um high)
    PASS column channel: 2 channels (60.43, 60.43 um wide) hold no cell
    PASS scan chains: chain 0: 1348 flops on clk_core, chain 1: 573 flops on clk_smp

Global route used 9.1% of the Metal2 to Metal5 resources with no overflow. The
picture (``beam_place.png``) shows the read and write registers along the four pin
edges of the central band and the interpolator in its centre.

Not run
-------

Clock tree, hold repair, detailed routing and extraction. The hold figure is before
the tree and before any repair; the macros' input hold times are to be met after the
tree, as the specification plans.
