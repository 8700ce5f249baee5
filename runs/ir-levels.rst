Static IR drop across the levels
================================

``make ir-levels`` (``scripts/ir_levels.py``) on the whole sign-off runs of both levels
named in the README (partition GDS of commit 75a988a, top GDS of commit 829c60a,
``signoff`` 1.6d). The script adds the top's drop where its grid feeds each partition to
the partition's own worst drop, per rail, against the specification's 3%.

How the top's analysis loads a partition
----------------------------------------

The top's static analysis takes each partition as one instance with the power of the
partition's own run (14.78 mW). Its current file shows where that current leaves the
grid: on each of the partition's TopMetal1 supply pins, at the line through the
partition's centre (y = 908.3 um), and nowhere else inside the partition's outline.
Along one VDD pin of ``u_beam0`` the current grows towards that line from both ends:

.. code-block:: text

   TopMetal1,35.3050,803.7800,TopMetal1,35.3050,863.7800,1.225e-04
   TopMetal1,35.3050,863.7800,TopMetal1,35.3050,908.3000,2.209e-04
   TopMetal1,35.3050,908.3000,TopMetal1,35.3050,923.7800,2.921e-04
   TopMetal1,35.3050,923.7800,TopMetal1,35.3050,983.7800,1.620e-04

The segments that meet that line carry 12.312 mA on VDD and 12.313 mA on VSS in each
partition, which is 14.78 mW at 1.2 V. So the partitions' whole current reaches them
through the TopVia2 cuts where the TopMetal2 grid crosses their pins, and the voltage
that the analysis gives the partition instance is the one on that line, the lowest on
its VDD pins and the highest on its VSS pins.

The partition's own analysis holds its TopMetal1 pins at the ideal supply. Its grid is
linear and its loads are fixed currents, so with its pins at the top's voltage on that
line or better, no cell inside sees more than the sum of the two drops. The script
reports that sum.

Result
------

.. code-block:: text

   rail  level      worst instance                              top %  inside %  total %
   VDD   top cells  clkbuf_5_6_0_clk_core_top_net5799_regs     0.1463    0.0000   0.1463
   VDD   u_beam0    FILLER_206_1328                            0.0144    0.0575   0.0719
   VSS   top cells  FILLER_10_4666                             0.1108    0.0000   0.1108
   VSS   u_beam0    FILLER_206_1288                            0.0133    0.0501   0.0634
   PASS ir levels: worst 0.1463% on VDD (top cells), at most 3.0%

The other three partitions read the same as ``u_beam0`` to the fourth decimal. The
worst drop in the design is in the top's strip, 0.146% against the top's share of 1.0%;
inside the partitions the two levels together drop 0.072% (VDD) and 0.063% (VSS).

The bad-input run of ``make bad-own-checks`` sets one partition cell to 1.14 V in a
copy of the partition's voltage file; the script then fails with
``FAIL VDD: u_beam0 drops 5.0144% (at most 3.0)``. It also stops, with exit status 2,
when a run was made on another GDS than the current one, or when a file or line cannot
be read.

Not covered
-----------

- The two levels are added, not solved together. The sum is an upper bound; it would
  be exact only if every partition pin sat at the voltage of the line through the
  partition's centre.
- The top's analysis takes its TopMetal2 supply pins as ideal, so the drop outside the
  block, in the chip's grid and package, is not counted (integration notes, section What the
  integrator provides).
- Both levels' currents come from the bench's workload without cell delays, so glitch
  power is left out, as the sign-off power check notes.
