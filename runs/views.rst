Timing views against their netlists
===================================

Each level's Liberty views are now written as ``flow/abstract.tcl`` describes: one session
for each corner, loading only that corner, on sign-off's extraction of that corner of the
final database (``signoff run --only parasitics``), with the transition that the
constraints' driving cell (``sg13g2_buf_4``) gives at each input port set as that port's
input transition (``flow/port_slews.tcl``). ``write_timing_model`` leaves the derates out,
so the session times every input port twice more, with input delays of zero against its
clock, once with the constraints' 5% derates and once without, and adds the difference of
the worst slacks to that port's check arcs. Delay arcs are left as written, since the
reading timer applies its own derates to them as to any cell.

The partition's views were rebuilt this way from the partition of record *Repairs on
sign-off's extraction*, and the top was then built again from its floorplan on them. The
top's views were written by ``make handoff`` from the rebuilt top.

View against netlist, port by port
----------------------------------

``make handoff`` now compares each view with its own netlist at its own corner
(``scripts/check_handoff.py``, group ``views``, with ``scripts/view_timing.tcl``). Both
forms read the hand-off's functional constraints of that corner with every port delay
set to zero against the port's clock, the driving cells at the data inputs, and the
clock ports at the transitions that the view was written with. The netlist form reads the
corner's SPEF. The view form wraps the view in a module of one instance. The tables give,
for each port group, the largest amount by which the view's slack exceeds the netlist's
(positive: the view is optimistic).

``make handoff`` took 16.9 min and passed all 317 items of its check. Its last step, the
manifest, then stopped on the six port transition files, which
``scripts/handoff_manifest.py`` did not yet list. The script now lists them, and that
step alone wrote the manifest afterwards. ``make handoff-bad`` failed as expected on all
three bad inputs. The view tables below are its
``views`` group, from ``build/handoff/check.txt``. Not compared: the partition's
``sch_enable``, whose only path is a crossing bounded by ``set_max_delay``, and the
top's 106 register-interface ports, which are timed on ``clk_cfg``, a clock generated
inside the block, and have no arc in the top's views.

.. list-table:: ``brr_top``, view less netlist (ns), worst port of each group
   :header-rows: 1

   * - Ports
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``beam*_data`` (inputs)
     - +0.0000
     - +0.0002
     - +0.0000
     - +0.0001
   * - ``beam*_ovf`` (outputs)
     - +0.0006
     - +0.0055
     - +0.0005
     - +0.0014
   * - ``beam*_sof`` (inputs)
     - +0.0000
     - +0.0002
     - +0.0000
     - +0.0001
   * - ``beam*_tag`` (inputs)
     - +0.0000
     - +0.0004
     - +0.0000
     - +0.0002
   * - ``beam*_valid`` (inputs)
     - +0.0000
     - +0.0002
     - +0.0000
     - +0.0002
   * - ``cfg_phase`` (outputs)
     - +0.0001
     - +0.0056
     - +0.0003
     - +0.0015
   * - ``out_data`` (outputs)
     - +0.0004
     - +0.0063
     - +0.0003
     - +0.0017
   * - ``out_last`` (outputs)
     - -0.0001
     - +0.0060
     - +0.0002
     - +0.0016
   * - ``out_ready`` (inputs)
     - -0.0031
     - -0.0027
     - -0.0009
     - -0.0008
   * - ``out_valid`` (outputs)
     - +0.0003
     - +0.0057
     - +0.0001
     - +0.0017
   * - ``scan_in`` (inputs)
     - none
     - +0.0138
     - none
     - +0.0089
   * - ``scan_out`` (outputs)
     - none
     - +0.0058
     - none
     - +0.0016
   * - ``tx_event`` (inputs)
     - -0.0030
     - +0.0001
     - +0.0000
     - +0.0000
   * - ``tx_first`` (inputs)
     - -0.0031
     - -0.0027
     - -0.0007
     - +0.0000
   * - ``tx_tag`` (inputs)
     - -0.0031
     - -0.0028
     - -0.0014
     - +0.0001

.. list-table:: ``brr_beam``, view less netlist (ns), worst port of each group
   :header-rows: 1

   * - Ports
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``beam_data`` (inputs)
     - +0.0000
     - +0.0002
     - +0.0000
     - +0.0001
   * - ``beam_ovf`` (outputs)
     - +0.0005
     - +0.0158
     - +0.0004
     - +0.0053
   * - ``beam_sof`` (inputs)
     - +0.0000
     - +0.0001
     - +0.0000
     - +0.0001
   * - ``beam_tag`` (inputs)
     - +0.0000
     - +0.0001
     - +0.0000
     - +0.0001
   * - ``beam_valid`` (inputs)
     - +0.0000
     - +0.0001
     - -0.0001
     - +0.0000
   * - ``ip_*`` (outputs)
     - +0.0008
     - +0.0160
     - +0.0009
     - +0.0041
   * - ``rst_core_n`` (inputs)
     - -0.0003
     - -0.0030
     - -0.0001
     - -0.0008
   * - ``rst_smp_n`` (inputs)
     - -0.0246
     - +0.0093
     - -0.0150
     - +0.0104
   * - ``scan_in`` (inputs)
     - -0.0003
     - +0.0002
     - -0.0001
     - +0.0001
   * - ``scan_out`` (outputs)
     - +0.0005
     - +0.0157
     - +0.0004
     - +0.0052
   * - ``sch_*`` (inputs)
     - -0.0002
     - +0.0006
     - -0.0001
     - +0.0003
   * - ``st_*`` (outputs)
     - +0.0007
     - +0.0160
     - +0.0006
     - +0.0040


Where the residue comes from
----------------------------

At the partition's data inputs the view and its netlist agree within 0.3 ps at both
corners, in setup and in hold, and at the top's inputs other than ``scan_in`` within
3.1 ps. The derate step is exact there, because it measures the same paths with the same
timer. The top's ``scan_in`` hold is 14 ps better in the view at slow, and the
partition's ``rst_smp_n`` reads up to 25 ps worse in recovery and 10 ps better in
removal.

These input differences come from the driving cell, not from the arcs. ``make
handoff-transitions`` repeats the comparison with every input driven by the transition
that the views were written with, in place of the constraints' driving cell
(``PORT_DRIVE=transition`` in ``scripts/view_timing.tcl``). Run on the hand-off of the
table above, every input of both levels then agrees within 0.1 ps at all three corners,
and every output reads as before (252 of 252 items, ``build/records/views_transition.txt``).
With a driving cell, the netlist's driver works into the extracted wire of the port's net
and the view's driver into the pin's lumped capacitance, which gives another delay and
another transition at the first cell, while the view's check arcs are scalars written at
the port's transition. The top's ``scan_in[1]`` is the longest such net (0.084 pF, across
the die through the repeaters ``wire4262`` to ``wire4260`` into
``u_ofifo.skid_data[8]_reg``):

.. list-table:: ``brr_top`` at slow, ``scan_in[1]`` falling, hold (ns)
   :header-rows: 1

   * - Form
     - Driver's delay
     - Transition at ``wire4262/A``
     - Port to ``wire4262/X``
     - Slack
   * - netlist, driving cell
     - 0.0964
     - 0.1344
     - 0.2892
     - -0.8555
   * - netlist, transition
     - 0
     - 0.1547
     - 0.2130
     - -0.9314
   * - view, driving cell
     - 0.0898
     - inside the arc
     - 0.0898 and the arc
     - -0.8417
   * - view, transition
     - 0
     - inside the arc
     - the arc
     - -0.9315

The driving cell adds 76 ps to the netlist's path, since its sharper edge speeds up the
first repeater, and 90 ps to the view's. The chip's own driver and wire take the place of
the constraints' driving cell, so this part of the residue lies in the hand-off
constraints' model of the outside, not in the views. The figures are from the whole
paths that ``make handoff-transitions`` writes for that port in both ways of driving it
(``build/records/views_cell`` and ``build/records/views_transition``).

At the outputs, the early (hold) arrival in the view is later than in the netlist. A
Liberty arc carries one delay for each edge, and ``write_timing_model`` writes it from the
late path, at the late transition that the driving cell gives at the clock port (0.333 ns
at slow for ``clk_smp``). The netlist's early path sees the early transition (0.275 ns),
so its clock insertion, and with it the output's early arrival, is shorter. A single
table cannot be right for both analyses, so this residue stands, and the hand-off check
allows 20 ps of it.

A driving cell at a clock port is timed into the view's lumped pin capacitance but into
the netlist's extracted wires, which gave the view's clock some 20 ps more insertion at
slow and made every input look that much better. The comparison therefore drives the
clock ports by a transition, as the views were written, and not by a cell.

Hierarchical against flat in the top
------------------------------------

``scripts/port_groups.tcl`` gives the worst slack through each group of the partitions'
pins in the top, timed once with the partitions' views (as the top's sign-off times them)
and once flat, with the partitions' netlists and sign-off's extraction of both levels.
Both read the hand-off's constraints of that mode and corner, so that the port delays
count from the same reference pins that sign-off chose.

.. list-table:: Worst slack through each group of partition pins, func mode (ns)
   :header-rows: 1

   * - Pins
     - Check
     - Hierarchical, slow
     - Flat, slow
     - Hierarchical, fast
     - Flat, fast
   * - beam inputs
     - setup
     - +1.214
     - +1.178
     - +3.099
     - +3.114
   * - beam inputs
     - hold
     - +1.038
     - +1.075
     - +0.167
     - +0.146
   * - beam_ovf
     - setup
     - +2.631
     - +2.635
     - +3.334
     - +3.309
   * - beam_ovf
     - hold
     - +1.065
     - +1.050
     - +0.510
     - +0.527
   * - north inputs
     - setup
     - +6.523
     - +6.481
     - +8.259
     - +8.269
   * - north inputs
     - hold
     - +0.943
     - +1.006
     - +0.193
     - +0.181
   * - north outputs
     - setup
     - +4.128
     - +4.125
     - +7.282
     - +7.262
   * - north outputs
     - hold
     - +0.789
     - +0.790
     - +0.337
     - +0.356
   * - scan inputs
     - hold
     - +1.467
     - +1.487
     - +0.324
     - +0.316
   * - scan outputs
     - hold
     - +2.464
     - +2.484
     - +0.993
     - +1.020
   * - resets
     - setup
     - +1.929
     - +1.882
     - +6.485
     - +6.487
   * - resets
     - hold
     - +2.610
     - +2.591
     - +0.856
     - +0.829

.. list-table:: Worst slack through each group of partition pins, shift mode (ns)
   :header-rows: 1

   * - Pins
     - Check
     - Hierarchical, slow
     - Flat, slow
     - Hierarchical, fast
     - Flat, fast
   * - beam inputs
     - setup
     - +15.689
     - +15.653
     - +17.574
     - +17.589
   * - beam inputs
     - hold
     - +1.038
     - +1.075
     - +0.167
     - +0.146
   * - beam_ovf
     - setup
     - +17.106
     - +17.110
     - +17.809
     - +17.784
   * - beam_ovf
     - hold
     - +1.065
     - +1.050
     - +0.510
     - +0.527
   * - north inputs
     - setup
     - +8.755
     - +45.744
     - +9.374
     - +47.532
   * - north inputs
     - hold
     - +0.942
     - +1.006
     - +0.193
     - +0.181
   * - north outputs
     - setup
     - +43.391
     - +43.388
     - +46.544
     - +46.525
   * - north outputs
     - hold
     - +0.789
     - +0.790
     - +0.337
     - +0.356
   * - scan inputs
     - setup
     - +14.399
     - +14.361
     - +16.958
     - +16.961
   * - scan inputs
     - hold
     - +1.472
     - +1.492
     - +0.324
     - +0.316
   * - scan outputs
     - setup
     - +10.500
     - +10.507
     - +15.461
     - +15.437
   * - scan outputs
     - hold
     - +2.458
     - +2.479
     - +0.993
     - +1.020
   * - resets
     - setup
     - +9.212
     - +9.274
     - +14.898
     - +14.939
   * - resets
     - hold
     - +3.039
     - +3.091
     - +1.068
     - +1.061

Through the partition pins, hierarchical and flat timing differ by up to 63 ps. The
hierarchical figure is the better one by up to 47 ps in setup at slow (the resets, the
north inputs and the beam inputs, all capture checks inside the partitions) and by up to
27 ps in hold at fast (resets, beam inputs, north inputs), and the worse one elsewhere.
Stand-alone, the same views agree with their netlist within 0.3 ps at these inputs, so the
difference comes from the top around the partitions.

The largest case was traced path by path (``make port-groups``, which writes each group's
figures in ``build/records/port_groups_*.txt`` and the worst reset setup path in full, and
``make handoff-transitions`` for the partition alone). It is the recovery check from
``u_clkrst.core_sync_n_reg`` through ``u_beam2/rst_core_n`` to
``u_rd.command_coef[20]_reg``, +1.929 ns hierarchical and +1.882 ns flat at slow. Up to
the partition pin both analyses agree within 0.5 ps. Behind it, the view's check arc was
written at the transition that the constraints' driving cell gives at the lone pin, while
the top's reset tree drives the pin much more slowly:

.. list-table:: ``rst_core_n`` of ``u_beam2`` to ``u_rd.command_coef[20]_reg``, slow (ns)
   :header-rows: 1

   * - Quantity
     - Partition alone (view written so)
     - Flat in the top
   * - transition at ``rst_core_n``
     - 0.039 (``sg13g2_buf_4``, 7 fF)
     - 0.218 (``fanout2822``, ``sg13g2_buf_2``, 66 fF)
   * - delay of the first buffer ``fanout1733``
     - 0.142
     - 0.219
   * - pin to ``RESET_B``
     - 2.296
     - 2.376
   * - transition at ``clkbuf_regs_0_clk_core/A``, capture
     - 0.272
     - 0.368
   * - delay of ``clkbuf_regs_0_clk_core``, capture
     - 0.189
     - 0.215

The data reach the register 80 ps later flat, and the capture clock 30 ps later, so flat
timing reads 47 ps less. The views are scalars, so no view written at one transition can
follow the top's. They are accurate for the partition's own constraints, and optimistic
wherever the top drives a partition pin more slowly than ``sg13g2_buf_4`` does.

In shift mode the partition views carry their functional arcs, so the hierarchical setup at the north inputs (8.76 ns)
is far below the flat one (45.7 ns), a pessimism that stands.

Every hierarchical and flat figure here is positive, and the smallest margins, +0.146 ns
flat hold at the beam inputs at fast and +0.167 ns hierarchical, leave the 27 ps many
times over. Flat timing, which ``make signoff`` runs in both modes at both corners, is
the exact figure for the whole block.

Trial: views at the top's pin transitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make trial-views`` writes the partition's slow and fast views once more, from the same
database and extraction, with each input port at the transition that the top gives at
that pin instead of the driving cell's (``scripts/pin_transitions.tcl``: timed flat, read
at the antenna diode beside each pin, the slowest of the four partitions for the late
transition and the fastest for the early one), and times the port groups with them. In
the top, 142 of the 144 input pins see a slower edge at slow than the views were written
with: about 0.24 ns at the north inputs against 0.04 ns, 0.219 ns at ``rst_core_n`` and
0.317 ns at ``clk_core`` against 0.262 ns. ``clk_smp`` and ``rst_smp_n`` are faster.

.. list-table:: Func mode, hierarchical less flat (ns; positive: hierarchical optimistic)
   :header-rows: 1

   * - Pins
     - Check
     - Views as released, slow
     - Trial views, slow
     - Views as released, fast
     - Trial views, fast
   * - beam inputs
     - setup
     - +0.036
     - -0.011
     - -0.016
     - -0.005
   * - beam inputs
     - hold
     - -0.037
     - +0.004
     - +0.021
     - +0.003
   * - north inputs
     - setup
     - +0.042
     - -0.042
     - -0.011
     - -0.021
   * - north inputs
     - hold
     - -0.063
     - -0.017
     - +0.012
     - -0.001
   * - resets
     - setup
     - +0.047
     - -0.022
     - -0.002
     - -0.009
   * - resets
     - hold
     - +0.019
     - +0.005
     - +0.027
     - +0.000
   * - beam_ovf
     - hold
     - +0.015
     - +0.007
     - -0.016
     - +0.003
   * - north outputs
     - hold
     - -0.001
     - +0.017
     - -0.019
     - +0.007

At the inputs the trial views leave at most 5 ps of optimism, against 47 ps. At the
outputs, the slower clock edge that they were written with moves the early arrival, and
``north outputs`` hold reads 17 ps optimistic at slow, the size of the one-arc residue
above. Views written at the transitions of the routed top depend on the top, which is
built on them, so a flow that adopts this needs a bound set before the top is built, or a
second pass. Release 1.1 keeps the views as described above.

Port wires of the rebuilt top
-----------------------------

The top rebuilt for the clock-power work (record *Clock power profile*, After), as it stood
after its final hold rounds and before its input ports had buffers, failed the hand-off
check on 2 of 317 items: ``scan_in`` hold read 34 ps better in the view than in its
netlist at slow and 27 ps better at typical, against the 20 ps allowed (19 ps at fast).
The worst port was ``scan_in[8]``, whose routed wire ran 0.153 pF from the port to its
first repeater, ``wire4294``; the view's pin carries the same capacitance, lumped.
``scripts/view_timing.tcl`` on that hand-off, at slow with ``REPORT_PORTS=scan_in[8]``:

.. list-table:: ``brr_top`` at slow, ``scan_in[8]``, hold slack (ns), before the port buffers
   :header-rows: 1

   * - Form
     - Driving cell
     - Transition
   * - netlist
     - -0.7987
     - -0.9170
   * - view
     - -0.7651
     - -0.9170

Driven by the transition the two forms agree to the picosecond, so the 34 ps lie in the
driving cell working into a lumped 0.153 pF in the view and into the routed wire in the
netlist. The heavier the port's own wire, the larger this part, and release 1.1's
heaviest was 0.084 pF. The top's last repair session at slow now puts a ``sg13g2_buf_4``
beside each input port other than the clocks (specification, *The top's input ports*),
so that each port's own wire is a stub.

On the top rebuilt with those buffers (commit 0ccde99), ``make handoff`` passed 317 of
317 items (1,070 s). ``scan_in`` hold then reads at most 0.6 ps better in the view than
in its netlist at slow (``scan_in[7]``), and every input of the top agrees within 3.7 ps
at every corner (``beam1_data`` hold at slow). The partition's ``rst_core_n`` hold, at
14.8 ps, is now its largest input residue, and the outputs' early arrival is up to
17.7 ps late (``beam_ovf`` at slow), both within the 20 ps allowed.

Port groups on the rebuilt top
------------------------------

The views of the rebuilt partition are written at the input transition bound on the late
side (specification, *Partition input transitions*). ``make port-groups`` on the final
layouts of commit 0ccde99, after ``make handoff``, gives hierarchical less flat slack by
port group (ns, worst path of each group; ``build/records/port_groups_*``):

.. list-table:: Hierarchical less flat, worst slack by port group
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - beam inputs
     - -0.049
     - -0.031
     - -0.046
     - +0.016
   * - north inputs
     - -0.109
     - -0.043
     - -0.073
     - +0.016
   * - resets
     - -0.108
     - +0.035
     - -0.066
     - +0.033
   * - scan inputs
     - no path (func)
     - -0.026
     - no path (func)
     - +0.014
   * - beam_ovf (output)
     - -0.012
     - +0.021
     - +0.020
     - -0.014
   * - north outputs
     - -0.006
     - -0.007
     - +0.022
     - -0.023
   * - scan outputs
     - no path (func)
     - -0.004
     - no path (func)
     - -0.020

These are the functional mode's figures. Shift mode gives the same hold figures; its
setup differs at ``north inputs``, ``resets`` and the scan ports, where it times other
paths, and is at most 20 ps better hierarchically there (``scan outputs`` at fast). At the
partition's inputs setup is now never better hierarchically than flat (release 1.1: up to
47 ps better), which is what the bound was for. Hold is not: at the inputs it reads up to
35 ps better hierarchically (``resets`` at slow, 33 ps at fast), and 16 ps at the data
inputs at fast; at the outputs setup at fast and hold at slow read up to 22 ps better, the
size of the one-arc residue above.

Why hold reads better hierarchically
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path of each of the two groups was reported in full both ways
(``REPORT_GROUP='resets hold'`` at slow and ``REPORT_GROUP='beam inputs hold'`` at fast,
``scripts/port_groups.tcl``, functional mode), and the partition's routed database was
timed alone with sign-off's extraction of it, the constraints and the port transition
file of each view's session, once with the transition that the view was written with
and once with the one that the top gives at the pin. These probe sessions are not
kept as scripts. Each view arc below is the constraint that the top adds at the
partition's clock pin, and the flat figure the constraint that gives flat timing's
slack from the same pin arrivals.

``resets``, slow: ``u_clkrst.core_sync_n_reg`` into ``u_beam0/rst_core_n``, and flat into
``u_interp.sum_valid_reg/RESET_B`` (removal). The view's arc is 1.1213 ns and flat timing
needs 1.1565 ns, 35 ps more. The partition alone gives 1.1213 ns at the view's early
transition of 0.202 ns (the constraints' driving cell), and 1.1388 ns at the 0.142 ns
that the top's ``sg13g2_buf_8`` gives at the pin: 17.6 ps of the 35 come from the early
transition. The other 17.7 ps come from the partition's own port wire (0.146 pF to its
first buffer, ``fanout1742``). Timed from a ramp at the port, that wire adds 28 ps and
slows the edge to 0.202 ns at the buffer's input; driven by the top's buffer in flat
timing, the edge there is 0.173 ns and the reset reaches the flop's pin 22 ps sooner.

``beam inputs``, fast: ``beam0_data[29]`` into ``u_beam0/beam_data[29]``, flat into
``sample_data[29]_reg/D`` (hold). The view's arc is 0.3400 ns and flat timing needs
0.3565 ns, 16.5 ps more. Here the data side is not the cause: the view's early
transition (0.011 ns) is sharper than the top's (0.031 ns), which makes the view
pessimistic. The clock side is. The view is written with ``clk_smp`` at the driving
cell's late transition, 0.106 ns at fast, and the top's last leg buffer drives 0.30 pF
of wire to the pin, where the edge is 0.208 ns (0.022 ns at the buffer's output). At
0.208 ns the partition's first clock buffer (``delaybuf_37_clk_smp``) is 21 ps slower, and
the arc grows by 23.2 ps. ``clk_core`` at fast behaves the same way: from its view
transition of 0.093 ns to 0.18 ns, the reset's removal arc grows by 23 ps. At slow the
views' clock transitions (``clk_core`` 0.274 ns late) agree with the top's edge at the
pin (0.272 to 0.276 ns), which is why the data inputs' hold at slow is not better
hierarchically.

So the views hold setup within the bound, as planned, but three things make their hold
arcs optimistic in the top: the early transition taken from the constraints' driving
cell at an input that the top drives faster; a long port wire inside the partition that
the view times from an ideal ramp; and, at fast, the clock pins' late transition, which
the top's leg wires exceed by a factor of two. None of them was changed in this release:
each would change the views, and so the top that was built and signed off on them.
A fix at the cause would bound the clock pins' transition as the data inputs' is bounded
and write the views' late clock edge at that bound, write the early side of each input at
a floor that the top cannot beat, and give the partition's long input wires a buffer at
the port, as the top's inputs have. Finding P3 of the design review is therefore met
for setup and open for hold; the trial below measures a fix. Flat timing, which passes in both modes at both corners,
stays the measure at the partition pins.

Trial: views bounded on both sides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make trial-bound-views`` wrote the partition's slow and fast views again from the
release's routed partition, its extraction and its port transition files, in the build
of the record *Clock power profile*, section *After*, whose layouts the release build
repeats (2026-12-27, 8 min 13 s at 4 threads). Its late views change five lines of each
port transition file (``scripts/bound_port_slews.py``): every input but the clocks takes
at most 0.04 ns (slow) or 0.02 ns (fast) on the early side, where the files hold the
driving cell's 0.202, 0.190 and 0.256 ns at ``rst_core_n``, ``rst_smp_n`` and ``scan_en``
at slow (0.065, 0.061 and 0.083 ns at fast); and ``clk_core`` and ``clk_smp`` take at least
0.35 ns (slow) or 0.25 ns (fast) on the late side, where the files hold 0.274 and
0.317 ns (0.093 and 0.106 ns). With the release's views loaded, the top gives 0.262 to
0.338 ns at the four partitions' clock pins at slow and 0.168 to 0.229 ns at fast. Its
early views are the late views with the 54 output pins' arcs taken from a session in
which both clock pins are at most 0.20 ns (slow; 0.226 and 0.262 ns in the files) or
0.12 ns (fast; the files' 0.076 to 0.106 ns stand) on both sides
(``scripts/merge_early_view.py``). The port groups were timed with the late views alone,
as sign-off and the top's flow read one view a corner, and with both, the early one
read as OpenSTA's minimum library (``read_liberty -min``), in both modes at both corners,
and set against the flat figures of ``make port-groups``. Hierarchical minus flat slack
in ns, functional mode (a negative figure: the views are the more pessimistic); shift
mode gives the same differences within 0.1 ps, and its scan groups are listed from it:

.. list-table::
   :header-rows: 1

   * - Group, check
     - slow, release views
     - slow, trial late views
     - slow, trial early and late
     - fast, release views
     - fast, trial late views
     - fast, trial early and late
   * - beam inputs, hold
     - -0.031
     - -0.040
     - -0.040
     - +0.016
     - -0.015
     - -0.015
   * - north inputs, hold
     - -0.043
     - -0.069
     - -0.069
     - +0.016
     - -0.020
     - -0.020
   * - scan inputs, hold
     - -0.026
     - -0.052
     - -0.052
     - +0.014
     - -0.022
     - -0.022
   * - resets, hold
     - +0.035
     - -0.044
     - -0.044
     - +0.033
     - -0.016
     - -0.016
   * - beam_ovf, hold
     - +0.021
     - +0.029
     - -0.019
     - -0.014
     - +0.014
     - -0.014
   * - north outputs, hold
     - -0.007
     - +0.017
     - -0.033
     - -0.023
     - +0.010
     - -0.023
   * - scan outputs, hold
     - -0.004
     - +0.004
     - -0.038
     - -0.020
     - +0.005
     - -0.020
   * - beam_ovf, setup
     - -0.012
     - -0.021
     - -0.021
     - +0.020
     - -0.011
     - -0.011
   * - north outputs, setup
     - -0.006
     - -0.032
     - -0.032
     - +0.022
     - -0.014
     - -0.014
   * - scan outputs, setup
     - -0.001
     - -0.021
     - -0.021
     - +0.020
     - -0.012
     - -0.012

The inputs' setup figures do not change (beam inputs -0.049 at slow, resets -0.108).
With the late views alone every input group is no better hierarchically than flat, in
both modes at both corners, for setup and for hold: the early floor covers
``rst_core_n``'s port wire as well as its transition, and the clock bound covers the top's
leg wires. The output groups are not. Their arcs from a clock pin to an output are delay
tables indexed by load only, with one value for early and late analysis, which the
view's session writes at the clock pin's late transition, and the top derates that one
value early and late alike. At the release views' clock transitions the outputs read
better hierarchically for hold at slow (``beam_ovf``, 21 ps) and for setup at fast (up to
22 ps, where setup is not a sign-off check); at the trial's late bound they are
pessimistic for setup and read up to 29 ps better for hold (``beam_ovf`` at slow). With
the early views as well, every group is no better hierarchically than flat, in both
modes at both corners, by 11 to 109 ps.

That is the fix that P3 still needs, and it was not applied to the release: it changes
the views that the top was built and signed off on. Two limits stand in its way.
Sign-off takes one Liberty file for each corner of a hardened block (``lib`` under its
``[[macro]]``), so the top's sign-off could only read the late view at slow and either
view at fast; its slack at the partitions' outputs would stay one-sided there, and flat
timing (``scripts/flat_timing.tcl``) stays the measure, as sign-off itself leaves flat
timing to the project. And the bounds are the trial's: the top's flow would have to hold
its clock pins within the late bound and stay above the early floors, and neither is
checked yet.

Not covered
-----------

- The in-context difference of release 1.1's top is explained by reasoning, not by a
  measurement of each stage. On the rebuilt top the two worst hold paths were measured
  stage by stage; the other groups' paths were not.
- The top's views leave out the register interface (``s_axi_*``), and the comparison
  of a view with its netlist lists those ports without comparing them.
- The views were compared in functional mode only. Shift mode uses the same views.
- ``make trial-views`` was run on the rebuilt top to write views at the top's own pin
  transitions, early and late, as for release 1.1. It stopped at its first check
  (``FAIL diodes: 0 partition diodes on the net of u_beam1/scan_en``, ``PIN TRANSITIONS
  FAIL (cannot run)``): the repair sessions put a buffer (``wire7562``) at that pin, and the
  script reads each pin's transition at the partition diode on the pin's net, which is
  now on the buffer's input side. No trial views were written for the rebuilt top, so the
  fix proposed above is not shown by a run.
