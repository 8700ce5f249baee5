Hand-off views and their check
==============================

``make handoff`` on the databases of the release runs (partition from the flow of commit
75a988a, top from the flow of commit 829c60a, whole sign-off runs with ``signoff``
1.6d), in a folder of its own with ``TOP``, ``BEAM``, ``SIGNOFF_DIR`` and ``HANDOFF`` set
to copies of those builds and ``-o`` on each final database, so that nothing upstream was
rebuilt. That top predates the ``clk_cfg`` clock gate, so its ``func`` SDC was read from
the constraints of commit 33470ac (``top_func_sdc``). The run took 7 to 8 minutes with four
sessions at a time and wrote 23 files, 494 MB.

What changed
------------

The earlier rule copied the flow's single nominal extraction as each level's SPEF and
the project's SDCs as they stand, which source the sign-off command's helper and call
``at_mean_arrival``, so a chip team could not read them. Neither was checked.

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - Now
   * - SPEF
     - one per level, flow's nominal rules
     - three per level, sign-off's own extraction at slow (max RC), typical and fast
       (min RC)
   * - SDC
     - project files, source ``/opt/signoff/sdc.tcl``
     - ``write_sdc`` on the routed database after the constraints, header with level,
       mode and commit
   * - GDS
     - top only
     - top and partition
   * - Manifest, check
     - none
     - ``manifest.tsv`` and ``check.txt``

``scripts/handoff_sdc.tcl`` reads the kit's slow libraries, the final database and
sign-off's slow SPEF, sets ``clock_tree_built`` and reads the mode's constraints, so that
every budget resolves against the routed tree, propagates every clock and writes the SDC.
It fails when the written file lacks a kind of command that the constraints called
(generated clocks, case analysis, exceptions, derates) or still calls a script. The
written ``brr_top_func.sdc`` equals sign-off's own ``effective.sdc`` of the same mode at
slow, line for line, apart from the load unit (pF here, fF there), and so do the other
three. ``write_sdc`` leaves
out the analysis type, so the file ends with ``set_operating_conditions -analysis_type
on_chip_variation``. It keeps ``-edges {1 2 5}`` of a generated clock on a clock gate, as
the new ``clk_cfg`` needs, shown on the partition's netlist and on the new top's
synthesized netlist with the new constraints.

Check
-----

.. code-block:: text

   PASS ports: brr_top netlist and LEF: 56 ports alike
   PASS ports: brr_top netlist and GDS labels: 328 bits alike
   PASS gds: brr_top.gds holds 16 RM_IHPSG13_2P_1024x32_c2_bm_bist, netlists 16
   PASS gds: brr_top.gds holds 4 brr_beam, netlist 4
   PASS timing: brr_top func slow setup +0.074419 ns, sign-off +0.074419 ns
   PASS timing: brr_beam func fast setup +2.505693 ns, sign-off +2.506868 ns
   handoff check: 57 passed, 0 failed

All 24 worst slacks (two levels, two modes, three corners, setup and hold) agree with
sign-off's within 1%, and 22 of them to 1 fs. The partition's functional setup at typical
and fast differs by 1.0 and 1.2 ps, because the SDC names the reference register that
``at_mean_arrival`` picks at slow, while sign-off picks one per corner
(``read_data[9]_reg`` at slow, ``read_data[116]_reg`` at fast for ``clk_core``).

``make handoff-bad`` builds a copy of the folder with two faults, one at a time:

.. code-block:: text

   FAIL ports: brr_beam netlist and LEF: beam_tag netlist input [1:0], LEF input [2:0]
   FAIL ports: brr_beam netlist and GDS labels: missing ; extra beam_tag[2]
   FAIL timing: brr_beam func slow setup -0.006482 ns, sign-off +0.460989 ns

The first comes from a partition netlist with ``beam_tag`` cut to two bits, the second
from a partition ``func`` SDC with a late derate of 1.10.

Not covered
-----------

- The run was made on the previous top. The new top, with ``clk_cfg`` from a clock gate,
  needs ``make signoff`` and then ``make handoff`` on its own databases.
- The manifest gives the commit of the checkout at ``make handoff``. Make brings every
  stage up to date with it, but a run with ``-o``, as here, does not, and this run's
  databases were made by earlier commits.
- The top's Liberty views come from the flow's nominal SPEF through the project's
  abstract script, not from sign-off's corner extraction, and list ``VDD`` and ``VSS``
  as input pins.
- The check compares ports, cell counts and worst slacks. It does not compare the
  Liberty views' arcs with the netlist's timing.

Since the record *Balance chains set on the routed top*, the hand-off holds one SDC for
each mode and corner (``brr_top_func_typ.sdc`` and so on), since a mode's files written
at the slow corner alone gave the rebuilt top's shift-mode hold at typical as +0.1227 ns
against sign-off's +0.1057 ns: sign-off counts port budgets from the register nearest
each clock's mean arrival at each corner, and at typical that is another ``clk_core``
register (``u_merge.input_sample[51]_reg`` in place of ``u_merge.input_weight[54]_reg``).
