Release runs
============

``signoff run --release`` (``signoff`` 1.6d) on both levels, each into a folder of its
own, on the databases and GDS of the whole runs named in the README: the partition from
the flow of commit 75a988a, the top from the flow of commit 829c60a. The release bars
allow no open item, and ``signoff/pending`` is empty.

These runs judged the top of commit 829c60a. The top has since been rebuilt with the gated
``clk_cfg`` (record *Top rebuilt with the gated clk_cfg*), and no release run has been
made on the rebuilt top yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Setup
     - Hold
     - Mutants (all, control)
     - DRC, LVS
     - Time
   * - ``brr_beam``
     - SIGNOFF PASS
     - 29 passed, N/A frozen, rebuilt, levels, goals, faults
     - +0.461 ns
     - +0.016 ns
     - 28 of 30, 15 of 20
     - no marker (1,025 s), pass (836 s)
     - about 18 minutes, 6 cores
   * - ``brr_top``
     - SIGNOFF PASS
     - 31 passed, N/A frozen, rebuilt, faults
     - +0.074 ns
     - +0.019 ns
     - 28 of 30, 17 of 20
     - no marker (5,052 s), pass (4,240 s)
     - about 84 minutes, 8 cores

The two runs ran side by side. The top's ``levels`` check read the partition's whole run
in ``build/signoff/brr_beam`` (PASS, same GDS and RTL), and its DRC took the partition as
a black box that passed in the partition's release run. Both figures lines equal the
whole runs' within the ``record`` check's bounds (17 of 17 items at both levels).

Each run printed the same notes about what it left out:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

The GDS of both levels carries filler cells but no metal or active fill, so the kit's
density rules are left to the chip's fill (integration notes, section Hand-off views).

The partition's mutant draw caught 28 of 30 here against 29 of 30 in its earlier whole
run on the same RTL and bench; survivors 10 and 15 both appeared here. Their reasons are
in the record *Testbench, coverage and mutant runs*.
