Release runs
============

Release 1.2
-----------

Release 1.2 is commit 146ccb4, the last commit that changes the flow, the RTL or a check.
The commits after it change documents and records, and add the trial target ``make
trial-bound-views`` with its two scripts and an option of ``scripts/port_groups.tcl``
for the records; no stage, check or release target runs them.

Clean checkout
~~~~~~~~~~~~~~

A fresh clone of 146ccb4 with its ``build`` link pointing at an empty folder, the
installed tools alone and the default of 8 threads, started ``make -k -j3 signoff`` on
2026-12-26 at 23:15:47 UTC, with a watcher that started the partition's release run when
``make`` started the partition's whole run, as for release 1.1. CI ran from another fresh
clone of the same commit beside the partition's flow. The build had to stop after the
top's GDS, while the top's whole run was going. On 2026-12-27 at 05:25:32 UTC
``make -k -j3 signoff`` started again in the same checkout and build folder: it kept
every stage of both levels, since their inputs' content had not changed, ran both whole
runs again (``beam-signoff`` and ``top-signoff`` always run) and the own checks, and
``make handoff`` followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - ``make -k -j3 signoff``: the partition from synthesis to its views and GDS
     - no failure
     - 67 min, to the start of the partition's whole run at 00:22:32
   * - the partition's whole run, ``signoff run signoff/brr_beam.toml -j 8`` within it
     - SIGNOFF PASS, 30 checks (``record`` 17 of 17 items)
     - 1,102 s (to 00:40:54)
   * - ``signoff run signoff/brr_beam.toml --release -j 4``, from the start of the
       partition's whole run
     - SIGNOFF PASS, 30 checks, release bars
     - 1,670 s (27.8 min)
   * - the top from its floorplan to its GDS
     - no failure
     - about 269 min, from the partition's views at 00:22 to the GDS at 04:51: routed at 01:33, the ECO sessions and final hold rounds 3 h 18 min
   * - ``make -k -j3 signoff`` again, in the same build folder: both whole runs, the own
       checks and their bad inputs
     - no failure (status 0); both whole runs SIGNOFF PASS
     - 8,404 s (2 h 20 min, to 07:45:36)
   * - the partition's whole run within it
     - SIGNOFF PASS, 30 checks (``record`` 17 of 17 items)
     - 1,153 s (05:26:58 to 05:46:11)
   * - the top's whole run within it, ``signoff run signoff/brr_top.toml -j 8``
     - SIGNOFF PASS, 31 checks (``goals`` 4 of 4, ``record`` 17 of 17 items)
     - 5,724 s (05:46:15 to 07:21:39)
   * - ``make handoff``, after it
     - 317 of 317 items
     - 1,660 s (27.7 min, to 08:13:16)
   * - CI, ``bash .ci/run`` with three jobs and an empty HOME
     - 41 passed, 0 failed
     - 1,880 s

CI ran again from a fresh clone of commit 5b519f5, the first commit that states the
release in the README, with three jobs and an empty HOME, beside a development flow in
another checkout: 41 passed, 0 failed, in 2,388 s.

The partition's two runs of the first part shared the machine with the top's flow and
with each other (about 20 threads on 15 cores), and CI with the partition's flow. The
second part shared it with development runs in another checkout (a rebuild of the
partition and timing-view trials, 4 to 8 threads), which is why the top's whole run took
5,724 s where release 1.1's took 4,096 s: its DRC alone ran 5,721 s of it. All three
partition runs of the clean build read 28 of 30 mutants caught where the earlier whole
run on the same layouts read 29: mutant 15's equivalence proof, which ended in 11.95 s
there, was stopped at sign-off's 20 s CPU limit each time, after the same bounded step
(record *Testbench, coverage and mutant runs*). The bar is 26.

The same layouts
~~~~~~~~~~~~~~~~

The clean build repeats the layouts of the record *Clock power profile*, section *After*,
which were built at 8 threads in a build folder that earlier commits filled. Compared
file by file with those (``cmp``): the partition's synthesis netlist, every database from
the floorplan to the ECO, the global-route one included this time, its routed netlist,
DEF, LEF, the three Liberty views and their port transition files are the same files,
its SPEF differs only in the ``*DATE`` line, and ``scripts/compare_gds.py`` reads its GDS
as SAME apart from the dates of the library and cell records. The top's synthesis netlist, databases from the floorplan
to the tree, routed and final databases (``6_route.odb``, ``6_final.odb``), its ECO
database ``7_eco.odb``, routed netlist and DEF are the same files, its SPEF differs only
in the ``*DATE`` line, and ``scripts/compare_gds.py`` reads its GDS as SAME apart from the
dates. Only its global-route database (``6_grt.odb``) differs in its bytes, as it did for
releases 1.0 and 1.1, while every later database is the same file.

Top release run on the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the top's whole run could not end within the first part of the build, ``signoff
run signoff/brr_top.toml --release -j 6`` ran in a second checkout of 146ccb4 whose ``build``
link points at the build folder of the earlier record, whose top layouts the clean build
repeats as above (04:01:20, 4,523 s, beside the clean build's ECO): SIGNOFF PASS, 31
checks, release bars, ``record`` 17 of 17 items, ``goals`` 4 of 4 items. Setup +1.1215 ns,
hold +0.061 ns, power 48.448 mW, mutants 29 of 30 and 17 of 20 (survivors 3, and 109, 111
and 112 of the control draw), DRC no marker (4,503 s), LVS pass (3,756 s). Its last
lines (wrapped here):

.. code-block:: text

   figures: bench_line_cycles=2185 bench_cycles=2185 synth_cells=20234
     die_area_um2=1.6203e+07 core_area_um2=1.6109e+07 cell_area_um2=5.3384e+05
     wire_length_um=2.6355e+06 power_mw=48.448 period_ns=9.523 setup_slack_ns=1.1215
     hold_slack_ns=0.061081 timed_endpoints=22411 exceptions=24 excepted_endpoints=154
     max_delays_ns=32.023
   SIGNOFF PASS brr_top: 31 passed; not applicable: frozen, rebuilt, faults

The clean checkout's own whole run of the top printed the same figures line, character
for character. The partition's release run's last lines:

.. code-block:: text

   figures: bench_line_cycles=2185 bench_cycles=2185 synth_cells=15376
     die_area_um2=2.5988e+06 core_area_um2=2.5652e+06 cell_area_um2=3.0478e+05
     wire_length_um=1.0287e+06 power_mw=7.7077 period_ns=9.523 setup_slack_ns=0.078478
     hold_slack_ns=0.062631 timed_endpoints=12074 exceptions=13 excepted_endpoints=253
     max_delays_ns=59.523
   SIGNOFF PASS brr_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level, run
     - Verdict
     - Setup
     - Hold
     - Power (clock network)
     - Mutants (all, control)
     - Time
   * - ``brr_beam``, whole (first part)
     - SIGNOFF PASS, 30 checks
     - +0.078 ns
     - +0.063 ns
     - 7.708 mW (4.099)
     - 28 of 30, 16 of 20
     - 1,102 s, 8 jobs
   * - ``brr_beam``, release
     - SIGNOFF PASS, 30 checks
     - +0.078 ns
     - +0.063 ns
     - 7.708 mW (4.099)
     - 28 of 30, 16 of 20
     - 1,670 s, 4 jobs
   * - ``brr_beam``, whole (second part)
     - SIGNOFF PASS, 30 checks
     - +0.078 ns
     - +0.063 ns
     - 7.708 mW (4.099)
     - 28 of 30, 16 of 20
     - 1,153 s, 8 jobs
   * - ``brr_top``, whole (second part)
     - SIGNOFF PASS, 31 checks
     - +1.121 ns
     - +0.061 ns
     - 48.448 mW (8.414, the top's own cells)
     - 29 of 30, 17 of 20
     - 5,724 s, 8 jobs
   * - ``brr_top``, release (second checkout)
     - SIGNOFF PASS, 31 checks
     - +1.121 ns
     - +0.061 ns
     - 48.448 mW (8.414)
     - 29 of 30, 17 of 20
     - 4,523 s, 6 jobs

The partition's survivors are 10 and 15 (all) and 93, 96, 97 and 104 (control), the
top's 3 (all) and 109, 111 and 112 (control), in every run. DRC found no marker and LVS
passed in each; the notes that earlier release runs printed stand (the kit's extra rules
and density not run, the partitions and memories black boxes at the top).

Own checks under ``make -k signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every own check passed, and each bad-input run stopped with the status and line that it
must (``make`` ended with status 0 in both parts):

- flat timing across the hierarchy, on sign-off's corner extractions of both whole
  runs: setup +0.892 ns at slow in both modes, +3.016 ns (func) and +6.342 ns (shift) at
  fast; hold +0.216 ns at slow and +0.061 ns at fast, in both modes;
- insertion delay and skew across the four partitions, slow: ``clk_core`` 3.405 to
  3.756 ns (0.351 ns), ``clk_smp`` 2.880 to 3.453 ns (0.573 ns), limits 5.1 ns and
  0.7 ns; the top's own registers spread 0.606 ns on ``clk_core`` (3.308 to 3.914 ns,
  2,928 registers), 0.547 ns on ``clk_fmt`` and 0.229 ns on ``clk_cfg``, limit 0.7 ns;
- channels 30.00 um between neighbours (limit 30), partition utilization 53.07% routed
  with filler left out (limit 54%);
- static IR drop across the levels: worst 0.0975% on ``VSS`` at the top's cells,
  0.0442% (``VDD``) and 0.0313% (``VSS``) inside the partitions, against 3% per rail;
- scan shift on the routed netlists: both partition chains (1,348 and 573 flops) and all
  ten chains of the top, each shifting at its traced length;
- the partition's floorplan and flow checks in both modes;
- four-state reset simulation on the RTL and both routed netlists (13 control outputs
  of the top and 20 of the partition known after reset, idle and under traffic); reset
  release 2 to 3 own edges in all four domains on the RTL and the top's netlist, and
  1 edge from the partition's own pins on its netlist, 300 deassertions each;
- read-to-FIFO latency: 12 core cycles for each of 194,483 cells in the 11 bench runs,
  and the bad-input run at a limit of 11 fails as it must;
- the stricter antenna deck: no marker at either level (1,281 s in the partition and
  5,493 s at the top, on one thread).

Release 1.1
-----------

Release 1.1 is commit 00f851f. It was built from a clean checkout: a fresh clone of the
commit whose ``build`` link pointed at an empty folder, with the installed tools alone
and the default of 8 threads, on 2026-12-26 from 05:19 to 10:03 UTC. In that checkout,
in this order and in part side by side:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - ``make -k -j3 signoff``: both levels from synthesis to GDS, both whole
       ``signoff run`` calls (``-j 8``), the own checks and their bad inputs
     - no failure; both whole runs SIGNOFF PASS
     - 15,661 s (4 h 21 min): the partition to its views and GDS in 36 min, the top from
       its floorplan to GDS in 138 min, its whole run 4,096 s (68 min), and the own
       checks that read both whole runs 14 min after that
   * - ``make handoff``, after it
     - 317 of 317 items
     - 1,161 s (19.4 min)
   * - ``signoff run signoff/brr_beam.toml --release -j 4``, from the start of the
       partition's whole run
     - SIGNOFF PASS, 30 checks
     - 1,115 s (18.6 min)
   * - ``signoff run signoff/brr_top.toml --release -j 6``, from the start of the top's
       whole run
     - SIGNOFF PASS, 31 checks
     - 4,131 s (68.9 min)
   * - CI, ``bash .ci/run`` with three jobs, from a fresh clone of the commit and an
       empty HOME, beside the partition's flow
     - 39 passed, 0 failed
     - 1,430 s

The build took 1 h 5 min longer than release 1.0's. The partition's ECO and views now
start with sign-off's extraction of the database (two ``signoff run --only parasitics``
calls), the top's repair sessions with six more, and ``make signoff`` now also runs the
stricter antenna deck (4,067 s on one thread at the top, 812 s in the partition, beside
the whole runs) and the reset checks of both routed netlists.

Same layouts as before
~~~~~~~~~~~~~~~~~~~~~~

The clean build repeated the layouts of the record *Repairs on sign-off's extraction*,
which were built at 8 threads in a build folder that earlier commits filled. Compared
file by file with those: the synthesis netlists, every database from the floorplan to
the ECO but the global-route ones, the routed netlists (``7_eco.v``), the DEF files and
the partition's LEF and three Liberty views are the same files (30 files). The SPEF files
differ only in their ``*DATE`` line, and ``scripts/compare_gds.py`` reads both levels'
GDS files as SAME, apart from the dates of their library and cell records. The
global-route databases (``6_grt.odb``) differ in their bytes at both levels, as they did
for release 1.0, while every later database is the same file. In the hand-off, the views,
netlists, LEF files and port transition files of both levels are the same files as that
record's hand-off (16 files), the twelve SDC files differ only in their first line, which
names the commit, and the check's ``views`` group reads the same figures.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level, run
     - Verdict
     - Checks
     - Setup
     - Hold
     - Mutants (all, control)
     - DRC, LVS
     - Time
   * - ``brr_beam``, whole
     - SIGNOFF PASS
     - 30 passed, N/A frozen, rebuilt, levels, faults
     - +0.466 ns
     - +0.077 ns
     - 29 of 30, 16 of 20
     - no marker, pass
     - 721 s, 8 jobs
   * - ``brr_beam``, release
     - SIGNOFF PASS
     - 30 passed, N/A frozen, rebuilt, levels, faults
     - +0.466 ns
     - +0.077 ns
     - 29 of 30, 16 of 20
     - no marker, pass
     - 1,115 s, 4 jobs
   * - ``brr_top``, whole
     - SIGNOFF PASS
     - 31 passed, N/A frozen, rebuilt, faults
     - +1.214 ns
     - +0.051 ns
     - 29 of 30, 17 of 20
     - no marker, pass
     - 4,096 s, 8 jobs
   * - ``brr_top``, release
     - SIGNOFF PASS
     - 31 passed, N/A frozen, rebuilt, faults
     - +1.214 ns
     - +0.051 ns
     - 29 of 30, 17 of 20
     - no marker, pass
     - 4,131 s, 6 jobs

The partition's hold is at fast, at ``B_ADDR[3]`` of ``u_buf3.u_ram``, and the top's at
slow, into ``u_ofifo.u_ram``. ``record`` passed 17 of 17 items in every run, against the
figures of the record *Repairs on sign-off's extraction*. Both release runs printed the
notes that earlier release runs printed (the kit's extra rules and density not run). The
partition's draw left survivors 10 (all) and 93, 96, 97 and 102 (control), and the top's
survivors 3 (all) and 107, 109 and 110 (control), in the whole and the release runs
alike.

The last lines of the two release runs (the figures lines wrapped here):

.. code-block:: text

   figures: bench_line_cycles=2185 bench_cycles=2185 synth_cells=15328
     die_area_um2=2.5988e+06 core_area_um2=2.5652e+06 cell_area_um2=3.0623e+05
     wire_length_um=9.7627e+05 power_mw=14.741 period_ns=9.523 setup_slack_ns=0.46647
     hold_slack_ns=0.076645 timed_endpoints=11812 exceptions=13 excepted_endpoints=253
     max_delays_ns=59.523
   SIGNOFF PASS brr_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_line_cycles=2185 bench_cycles=2185 synth_cells=20168
     die_area_um2=1.6203e+07 core_area_um2=1.6109e+07 cell_area_um2=5.2248e+05
     wire_length_um=2.5623e+06 power_mw=81.153 period_ns=9.523 setup_slack_ns=1.214
     hold_slack_ns=0.051068 timed_endpoints=21794 exceptions=24 excepted_endpoints=148
     max_delays_ns=32.023
   SIGNOFF PASS brr_top: 31 passed; not applicable: frozen, rebuilt, faults

Own checks under ``make -k signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every own check passed, and each bad-input run stopped with the status and line that it
must (``make`` ended with status 0):

- flat timing across the hierarchy, on sign-off's corner extractions of both whole
  runs: setup +1.015 ns at slow in both modes, +2.961 ns (func) and +6.402 ns (shift) at
  fast; hold +0.051 ns at slow and +0.053 ns at fast, in both modes;
- insertion delay and skew across the four partitions, slow: ``clk_core`` 3.163 to
  3.568 ns (0.405 ns), ``clk_smp`` 2.847 to 3.115 ns (0.268 ns), limits 5.1 ns and
  0.7 ns;
- channels 30.00 um between neighbours (limit 30), partition utilization 53.13% routed
  with filler left out (limit 54%);
- static IR drop across the levels: worst 0.1349% on ``VDD`` at the top's cells,
  0.0718% (``VDD``) and 0.0633% (``VSS``) inside the partitions, against 3% per rail;
- scan shift on the routed netlists: both partition chains (1,348 and 573 flops) and all
  ten chains of the top, each shifting at its traced length;
- the partition's floorplan and flow checks in both modes;
- four-state reset simulation on the RTL and both routed netlists (13 control outputs
  of the top and 20 of the partition known after reset, idle and under traffic); reset
  release 2 to 3 own edges in all four domains on the RTL and the top's netlist, and
  1 edge from the partition's own pins on its netlist, 300 deassertions each;
- read-to-FIFO latency: 12 core cycles for each of 194,483 cells in the 11 bench runs,
  and the bad-input run at a limit of 11 fails as it must;
- the stricter antenna deck: no marker in the partition, and at the top three nets
  within the 220 that may stand (203.38, 200.38 and 200.22).

The README of commit 00f851f gave the flat shift-mode hold as +0.098 ns at slow and
+0.063 ns at fast. Those were release 1.0's figures. The flat runs on these layouts, in
the cached build of the earlier record as in this one, read +0.051 ns and +0.053 ns, the
same paths as in func mode. The README now gives these.

Release 1.0
-----------

Release 1.0 is commit 811fd74. It was built from a clean checkout: a fresh clone of the
commit whose ``build`` link pointed at an empty folder, with the installed tools alone
and the default of 8 threads, on 2026-12-25 from 17:24 to 20:51 UTC. In that checkout,
in this order and in part side by side:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - ``make -k -j3 signoff``: both levels from synthesis to GDS, both whole
       ``signoff run`` calls (``-j 8``), the own checks and their bad inputs
     - no failure; both whole runs SIGNOFF PASS
     - 11,745 s (3 h 16 min): the partition to its views and GDS in 31 min, the top from its floorplan to GDS in 92 min, its whole run 61.5 min, and the own checks that read both whole runs 11 min after that
   * - ``make handoff``, after it
     - 65 of 65 items
     - 420 s (7.0 min)
   * - ``signoff run signoff/brr_beam.toml --release -j 4``, from the partition's GDS on
     - SIGNOFF PASS, 30 checks
     - 1,142 s (19.0 min)
   * - ``signoff run signoff/brr_top.toml --release -j 6``, from the top's GDS on
     - SIGNOFF PASS, 31 checks
     - 3,690 s (61.5 min)
   * - CI, ``bash .ci/run`` with three jobs, from a fresh clone of the commit and an
       empty HOME
     - 38 passed, 0 failed
     - 1,612 s

The release runs started as soon as each level's GDS was written, beside the rest of
``make -k signoff``: the partition's beside the top's flow, the top's beside the top's
whole run. CI ran beside the partition's flow.

Same layouts as before
~~~~~~~~~~~~~~~~~~~~~~

The clean build repeated the layouts of the record *Memory pins in the antenna check*
(built at 8 threads in a build folder that earlier commits filled). Compared file by
file with those: both levels' synthesis netlists, databases up to the tree, routed
netlists (``7_eco.v``), DEF files and the partition's LEF and three Liberty views are the
same files. The SPEF files differ only in their ``*DATE`` line, and the GDS files only in
the dates of their library and cell records. That comparison was first made by a one-off
script. It was repeated with ``scripts/compare_gds.py`` (``make compare-gds``), which
compares the streams record by record and skips only the dates of the library and cell
records, on copies of the same two pairs of files: SAME at both levels (7 s for the
partition, 29 s for the top). The global-route databases of both levels differ in
their bytes (the partition's in 647) while their logs read the same apart from times,
and every routed and ECO database (``6_route.odb``, ``6_final.odb``, ``7_eco.odb``) is the
same file at both levels. Every slack, power, IR-drop and mutant figure of the whole and
release runs below equals that record's; the whole runs count one check more (30 and 31),
since ``record``, not applicable in a run that writes the figures, now compared them.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level, run
     - Verdict
     - Checks
     - Setup
     - Hold
     - Mutants (all, control)
     - DRC, LVS
     - Time
   * - ``brr_beam``, whole
     - SIGNOFF PASS
     - 30 passed, N/A frozen, rebuilt, levels, faults
     - +0.461 ns
     - +0.008 ns
     - 29 of 30, 16 of 20
     - no marker (736 s), pass (621 s)
     - 736 s, 8 jobs
   * - ``brr_beam``, release
     - SIGNOFF PASS
     - 30 passed, N/A frozen, rebuilt, levels, faults
     - +0.461 ns
     - +0.008 ns
     - 29 of 30, 16 of 20
     - no marker (956 s), pass (941 s)
     - 1,142 s, 4 jobs
   * - ``brr_top``, whole
     - SIGNOFF PASS
     - 31 passed, N/A frozen, rebuilt, faults
     - +1.455 ns
     - +0.062 ns
     - 29 of 30, 17 of 20
     - no marker (3,683 s), pass (2,997 s)
     - about 3,690 s (61.5 min), 8 jobs
   * - ``brr_top``, release
     - SIGNOFF PASS
     - 31 passed, N/A frozen, rebuilt, faults
     - +1.455 ns
     - +0.062 ns
     - 29 of 30, 17 of 20
     - no marker (3,672 s), pass (2,998 s)
     - 3,690 s (61.5 min), 6 jobs

The partition's hold figure is at fast, at ``B_ADDR[8]`` of ``u_buf3.u_ram``; its
release run reads the same. ``record`` passed 17 of 17 items in every run. Both release
runs printed the notes that earlier release runs printed (the kit's extra rules and
density not run); the partition's draw left survivors 10 (all) and 93, 96, 97 and 102
(control), as its whole run did, and the top's survivors 3 (all) and 107, 109 and 110
(control), as its whole run did. The time of each run is its own clock's; that of the
top's whole run is taken from the dates of its GDS and its report.

The last lines of the two release runs (the figures lines wrapped here):

.. code-block:: text

   figures: bench_line_cycles=2185 bench_cycles=2185 synth_cells=15328
     die_area_um2=2.5988e+06 core_area_um2=2.5652e+06 cell_area_um2=3.0619e+05
     wire_length_um=9.7688e+05 power_mw=14.741 period_ns=9.523 setup_slack_ns=0.46087
     hold_slack_ns=0.008427 timed_endpoints=11812 exceptions=13 excepted_endpoints=253
     max_delays_ns=59.523
   SIGNOFF PASS brr_beam: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_line_cycles=2185 bench_cycles=2185 synth_cells=20168
     die_area_um2=1.6203e+07 core_area_um2=1.6109e+07 cell_area_um2=5.2264e+05
     wire_length_um=2.5616e+06 power_mw=81.082 period_ns=9.523 setup_slack_ns=1.4551
     hold_slack_ns=0.062184 timed_endpoints=21796 exceptions=24 excepted_endpoints=152
     max_delays_ns=32.023
   SIGNOFF PASS brr_top: 31 passed; not applicable: frozen, rebuilt, faults

Own checks under ``make -k signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every own check passed, and each bad-input run stopped with the status and line that it
must (``make`` ended with status 0):

- flat timing across the hierarchy, on sign-off's corner extractions of both whole
  runs: setup +1.015 ns at slow in both modes, +2.948 ns (func) and +6.402 ns (shift) at
  fast; hold +0.215 ns (func, slow), +0.098 ns (shift, slow), +0.063 ns (fast, both
  modes);
- insertion delay and skew across the four partitions, slow: ``clk_core`` 3.066 to
  3.519 ns (0.453 ns), ``clk_smp`` 2.823 to 3.054 ns (0.231 ns), limits 5.1 ns and
  0.7 ns;
- channels 30.00 um between neighbours (limit 30), partition utilization 53.13% routed
  with filler left out (limit 54%);
- static IR drop across the levels: worst 0.1353% on ``VDD`` at the top's cells,
  0.0718% (``VDD``) and 0.0633% (``VSS``) inside the partitions, against 3% per rail;
- scan shift on the routed netlists: both partition chains (1,348 and 573 flops) and all
  ten chains of the top, each shifting at its traced length;
- the partition's floorplan and flow checks in both modes;
- four-state reset simulation: 13 control outputs known after reset, idle and under
  register traffic; reset release 2 to 3 own edges in all four domains, 300 deassertions
  each;
- read-to-FIFO latency: 12 core cycles for each of 194,483 cells in the 11 bench runs,
  and the bad-input run at a limit of 11 fails as it must.

The whole run figures, the flat slacks, the skew and the IR drop equal those of the
record *Memory pins in the antenna check*.

Earlier release runs
--------------------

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
release runs stand for the earlier layout only; section *Release 1.0* above repeats them on
the new one.
