Flat timing with each corner's extraction
=========================================

``make flat-timing`` and ``make clock-skew`` time the whole design flat in ``sta``: the top's
netlist with each partition instance defined by the partition's own netlist and SPEF.
Until now both read the flow's single extraction (``7_eco.spef`` of each level, the kit's
nominal rules) at every corner. Sign-off extracts each corner itself. Its files for the
top of commit 829c60a and the partition of commit 75a988a hold the same wires as the
flow's extraction and differ only in their unit line, so every capacitance is scaled and
no resistance is:

.. code-block:: text

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

Change
------

Each corner now reads the matching file of both whole sign-off runs,
``build/signoff/brr_top/parasitics`` and ``build/signoff/brr_beam/parasitics`` (variables
``TOP_PARASITICS`` and ``PARTITION_PARASITICS``). The flow's nominal SPEF stays an input,
because it is written with the netlist and so ties a sign-off file to this layout. A
corner's file must name the level's design (``brr_top`` or ``brr_beam``), hold exactly as
many ``*D_NET`` entries as the nominal file, and be no older than the level's netlist. A
missing file or any mismatch stops the check with exit status 2. The Makefile makes each
report depend on its corner's two files, and under ``make signoff`` orders them after the
two whole sign-off runs, as ``ir-levels`` is. The boundary nets are joined from the same
corner files, whose units the joining already converts.

Results
-------

Both levels' final databases as above, the top's SDC of commit 829c60a, four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, nominal
     - Hold WNS, nominal
     - Setup WNS, own corner
     - Hold WNS, own corner
   * - func, slow
     - +1.040 ns
     - +0.123 ns
     - +1.015 ns
     - +0.136 ns
   * - func, fast
     - +2.793 ns
     - +0.055 ns
     - +2.844 ns
     - +0.062 ns
   * - shift, slow
     - +1.040 ns
     - +0.123 ns
     - +1.015 ns
     - +0.136 ns
   * - shift, fast
     - +6.393 ns
     - +0.055 ns
     - +6.402 ns
     - +0.055 ns

.. list-table::
   :header-rows: 1

   * - Clock at slow, partitions
     - Insertion, nominal
     - Skew, nominal
     - Insertion, own corner
     - Skew, own corner
   * - ``clk_core``
     - 3.010 to 3.394 ns
     - 0.384 ns
     - 3.119 to 3.530 ns
     - 0.412 ns
   * - ``clk_smp``
     - 2.661 to 2.935 ns
     - 0.274 ns
     - 2.758 to 3.050 ns
     - 0.292 ns

All five runs pass. The worst setup path at slow is still the memory read of
``u_beam0/u_buf1`` into ``u_beam0/read_data[35]_reg`` (+1.015 ns). The interpolator's worst
``clk_core`` path (``u_beam0/tap_data[33]_reg`` to ``u_interp.low_part[72]_reg``) lost the
most, from +1.721 to +1.413 ns. The worst hold at fast moved within the scheduler and
rose from +0.055 to +0.062 ns in functional mode. In shift mode it stays at +0.055 ns
(``segment_start[7]_reg`` into ``u_sched.g_desc[0].gap_end[7]_reg``). Both clocks gained
about 0.1 ns of insertion and under 0.03 ns of skew, well inside the specification's
5.1 ns and 0.7 ns.

.. code-block:: text

   PASS setup: WNS 1.015 ns, TNS 0.000 ns, 0 failing endpoints
   PASS hold: WNS 0.136 ns, TNS 0.000 ns, 0 failing endpoints
   PASS clk_core skew: 0.412 ns across 4 partitions (3.119 to 3.530), limit 0.7 ns
   PASS clk_smp skew: 0.292 ns across 4 partitions (2.758 to 3.050), limit 0.7 ns

Bad inputs
----------

The flat-timing and clock-skew cases of ``make bad-own-checks`` still fail as expected on
these databases, with unchanged variables. Each new stop was also seen once on a bad input:

.. list-table::
   :header-rows: 1

   * - Input
     - Line
   * - partition folder without ``slow_1p08V_125C.spef``
     - ``FAIL inputs: ... slow_1p08V_125C.spef cannot be read``
   * - the top's folder given as the partition's
     - ``FAIL parasitics: ... is of brr_top, expected brr_beam``
   * - partition file with one net removed
     - ``FAIL parasitics: ... has 19774 nets and ... 19775, so they come from different layouts``
   * - partition netlist written after the sign-off run
     - ``FAIL parasitics: ... is older than ... rebuilt.v, so sign-off has not extracted this layout``

Not covered
-----------

- The typical corner is not run. The script accepts ``CORNER=typ`` and then reads
  ``typ_1p20V_25C.spef``.
- The layout check compares the net count, the design name and the file dates. A layout
  routed again with the same nets, and extracted before the netlist was written, would
  pass it.
- The four bad-input cases above were run by hand and are not in ``make bad-own-checks``.
