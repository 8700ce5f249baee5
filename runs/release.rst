Release runs
============

``signoff run --release`` (``signoff`` 1.6d) on both levels, each into a folder of its
own, on the databases and GDS of the whole runs named in the README: the partition from
the flow of commit 75a988a, the top from the flow of commit 829c60a. The release bars
allow no open item, and ``signoff/pending`` is empty.

These runs judged the top of commit 829c60a. The section *Release runs on the top with
its chains set on the routed top* below judges the present top.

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

Release runs on the top with its chains set on the routed top
-------------------------------------------------------------

``signoff run --release`` on both levels at commit f126e89, on the databases of the
record *Balance chains set on the routed top* (the top) and of the README's partition
run, each into a folder of its own (``build/signoff/brr_top_release``,
``build/signoff/brr_beam_release``), with ``signoff/pending`` empty. The databases were
built with ``-o`` in a build folder that earlier commits filled, not from a clean
checkout; release 1.0 still needs ``make -k signoff`` and ``make handoff`` from a clean
checkout and these runs again on its commit.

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
     - 30 passed, N/A frozen, rebuilt, levels, faults
     - +0.461 ns
     - +0.016 ns
     - 28 of 30, 16 of 20
     - no marker (1,287 s), pass (1,322 s)
     - 25.0 minutes, 4 threads
   * - ``brr_top``
     - SIGNOFF PASS
     - 31 passed, N/A frozen, rebuilt, faults
     - +1.446 ns
     - +0.060 ns
     - 29 of 30, 17 of 20
     - no marker (5,024 s), pass (4,253 s)
     - 84.1 minutes, 10 threads

The top's run ran beside the own checks, the hand-off, CI and the stricter antenna deck;
the partition's beside the top's. ``record`` passed 17 of 17 items at both levels: the
top's figures equal those that its whole run recorded. Both printed the same two notes as
above (the kit's extra rules and density not run). The partition's draw caught 28 of 30
again (its whole run of the same RTL and bench caught 29).


Both levels were then routed again (record *Memory pins in the antenna check*), so these
release runs stand for the earlier layout only; the release runs have not been repeated on
the new one.
