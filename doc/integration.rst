=================
Integration notes
=================

Petoskey-BRR is delivered as one hard block, ``brr_top``, with its four ``brr_beam``
partitions and 19 SRAMs inside. The receiver uses four copies, one per quarter of the
swath. Each copy takes three clocks, four resets, one transmit-event source on
``clk_core``, four beam buses from the beamformer, one output stream to the downlink
formatter and an AXI4-Lite master on ``clk_core``. The rules at each port are given in
the interface specification. These notes give what the chip must provide around the
block, its timing and power at the boundary, and the sequences that the payload
controller runs.

These notes describe release 1.1 (commit 00f851f). Every figure below names the run that
made it. Block-level figures come from the whole sign-off run of each level (``signoff``
1.6d; SIGNOFF PASS at both levels) and from ``make handoff`` on the same databases, on the
layouts of the record *Repairs on sign-off's extraction*, which the release's clean build
(record *Release 1.1*) repeated exactly (its GDS and SPEF files apart from their dates).


Hand-off views
==============

``make handoff`` writes every view into one folder, ``build/handoff``, from the final
(ECO) database of each level. The folder holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``brr_top.gds``, ``brr_beam.gds``
     - Layout. ``brr_top.gds`` holds the four partitions (cell ``brr_beam``, from the
       partition's own GDS) and the 19 SRAMs from the kit's layouts.
   * - ``brr_top.v``, ``brr_beam.v``
     - Final netlists after routing and ECO, with the scan chains stitched. The top
       instantiates ``brr_beam`` four times.
   * - ``brr_top_<c>.spef``, ``brr_beam_<c>.spef``
     - Parasitics for c = ``slow`` (max RC, 1.08 V, 125 C), ``typ`` (typical RC,
       1.20 V, 25 C) and ``fast`` (min RC, 1.32 V, -40 C), exactly as sign-off extracted
       them for its timing.
   * - ``brr_top.lef``, ``brr_beam.lef``
     - Abstracts with pins, supply pins and obstructions.
   * - ``brr_top_<c>.lib``, ``brr_beam_<c>.lib``
     - Timing models at slow, typical and fast, each written in a session that loads
       only that corner, from sign-off's extraction of that corner. Each input was
       driven at the transition that the constraints' driving cell (``sg13g2_buf_4``)
       gives there, but the partition's inputs on the late side at the bound that the top
       keeps (0.30, 0.20 and 0.15 ns at slow, typical and fast), which its input pins
       carry as ``max_transition``. Each check arc carries the constraints' 5% derates. Delay arcs
       are written without derates, since the reading timer applies its own to them as
       to any cell.
   * - ``brr_top_port_slews_<c>.tcl``, ``brr_beam_port_slews_<c>.tcl``
     - The input transitions that each view was written with, as
       ``set_input_transition`` commands.
   * - ``brr_top_<m>_<c>.sdc``, ``brr_beam_<m>_<c>.sdc``
     - Constraints for m = ``func`` and ``shift`` at each corner c, written by
       ``write_sdc`` from the project's constraints on the routed database. They stand
       alone: no sourced file, no project procedure, every budget a number. A mode has
       one file for each corner because its port budgets count from the register nearest
       each clock's mean arrival, which is not the same register at every corner; the
       files of one mode differ only in those reference pins.
   * - ``check.txt``
     - The folder's own consistency check (below).
   * - ``manifest.tsv``
     - Every file with its size, SHA-256, the commit and the run that made it.

For flat timing of the top, read ``brr_beam.v`` with ``brr_beam_<c>.spef`` for each
instance ``u_beam0`` to ``u_beam3``. For timing with the partitions as blocks, read
``brr_beam_<c>.lib`` instead, as sign-off does.

Each SDC starts with a header that names the level, the mode, the corner and the commit, and sets
``set_units -time ns -capacitance pF``. It ends with ``set_operating_conditions
-analysis_type on_chip_variation``, which ``write_sdc`` leaves out. The clocks are
propagated. Sign-off also times recovery, removal and clock-gating checks, which a
timer may need to be told to time.

Consistency check
-----------------

``scripts/check_handoff.py``, run by ``make handoff``, checks the folder as the chip
receives it:

- Each level's ports, with direction and width, are the same in the netlist, the LEF,
  the three Liberty views and the GDS pin labels, every label lies on a pin shape, and
  both supply pins are in the LEF and labelled in the GDS.
- ``brr_top.gds`` holds four ``brr_beam`` cells and every SRAM of both netlists (19).
- Each sign-off run judged exactly these GDS files (and, for the top, these partition
  views), and each SPEF is that run's file for its corner.
- OpenSTA reads each level's netlist, SPEF, the kit's Liberty and the stand-alone SDC,
  and gives the worst setup and hold slack of sign-off's report, within 1%, in both
  modes at all three corners.
- Each Liberty view, as the one cell of a wrapper, gives at every port no better setup
  or hold slack than its netlist with that corner's SPEF (``scripts/view_timing.tcl``),
  under the functional constraints with every port delay at zero against the port's
  clock and the clock ports at the transitions above. A view may read up to 20 ps
  better at hold than its netlist (see *Not in the views, not checked*). Ports on a
  crossing bounded by ``set_max_delay`` (the partition's ``sch_enable``) and ports timed
  on ``clk_cfg`` (the top's register interface) are listed and not compared.

On the layouts of record *Repairs on sign-off's extraction* the check passed all 317
items (``make handoff``, ``check.txt``): every one of the 24 slacks lies within 1% of
sign-off's, and every view within 0.3 ps of its netlist at the partition's inputs, 3.1 ps
at the top's, apart from the residue below (record *Timing views against their
netlists*). ``make handoff-bad`` shows it failing on a partition netlist with one bit of
``beam_tag`` removed, on a partition SDC with a 10% late derate, and on a partition view
whose checks at ``beam_valid`` are optimistic.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Frequency
     - Period (ns)
     - Source
   * - ``clk_core``
     - 105 MHz
     - 9.523
     - West pin. Continuous in functional mode.
   * - ``clk_cfg``
     - 52.5 MHz
     - 19.047
     - Made inside from ``clk_core``. Never leaves the block.
   * - ``clk_smp``
     - 80 MHz
     - 12.5
     - West pin, from the beamformer. Asynchronous. Stops at any phase for each transmit
       event.
   * - ``clk_fmt``
     - 100 MHz
     - 10.0
     - West pin, from the downlink formatter. Asynchronous.

``clk_smp`` and ``clk_fmt`` are asynchronous to ``clk_core`` and to each other. Every
path between them ends in a two-flop synchronizer or a Gray-coded pointer, and is only
bounded to one ``clk_core`` period, so the chip need not relate their phases. In shift
mode every clock runs at 20 MHz (50 ns), and the tester may drive them with no fixed
phase.

``clk_cfg`` is ``clk_core`` through a clock gate (``u_clkrst.u_cfg_gate.u_gate``, an
``sg13g2_slgcp_1``) whose enable is ``cfg_phase``, a ``clk_core`` register that is high
on alternate cycles. The gate passes every second ``clk_core`` pulse. ``clk_cfg``
therefore rises with a ``clk_core`` rising edge, is high for half a ``clk_core`` period
(4.76 ns) and low for one and a half (14.29 ns), and is defined as a generated clock on
the gate's output with edges 1, 2 and 5 of ``clk_core``. It is synchronous to
``clk_core`` and its paths are timed normally. While the cfg reset holds the divider,
``cfg_phase`` is low and ``clk_cfg`` does not pulse. In test mode the gate is open and
``clk_cfg`` is ``clk_core``.

Insertion delay
---------------

Insertion delay from each clock pin, as the mean of early and late arrival with the 5%
derates, with the smallest and largest register in brackets:

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Clock, sinks
     - Run
     - Slow (ns)
     - Fast (ns)
   * - ``clk_core``, top registers (2,931)
     - top sign-off
     - 3.519 (2.867 to 4.261 flat)
     - 1.560
   * - ``clk_cfg``, top registers (264)
     - top sign-off
     - 3.589 (3.485 to 3.735 flat)
     - 1.562
   * - ``clk_smp``, top registers (2)
     - top sign-off
     - 3.035
     - 1.304
   * - ``clk_fmt``, top registers (135)
     - top sign-off
     - 1.555 (1.141 to 1.673 flat)
     - 0.676
   * - ``clk_core``, at the partitions' clock pins
     - ``make handoff``
     - 1.785 to 1.869
     - 0.896 to 0.947
   * - ``clk_smp``, at the partitions' clock pins
     - ``make handoff``
     - 1.586 to 1.633
     - 0.824 to 0.842
   * - ``clk_core``, inside a partition from its pin (1,372)
     - partition sign-off
     - 1.621 (1.439 to 1.795)
     - 0.696 (0.613 to 0.799)
   * - ``clk_smp``, inside a partition from its pin (597)
     - partition sign-off
     - 1.525 (1.425 to 1.589)
     - 0.647 (0.606 to 0.678)

The top's figures are sign-off's mean clock arrivals over the top's own register clock
pins, the memories left out, in functional mode, with the range of the flat clock table
of ``scripts/clock_skew.tcl`` at slow. The pin arrivals come from the check's timing
of the top at each corner (``make handoff``, logs ``brr_top_func_slow.log`` and
``brr_top_func_fast.log``). Flat over all
four partitions, with sign-off's slow extraction, ``clk_core`` reaches its partition
registers in 3.163 to 3.568 ns and ``clk_smp`` in 2.847 to 3.115 ns
(``scripts/clock_skew.tcl``), within the specification's 5.1 ns and 0.7 ns. The top's own
registers are brought to the partitions' mean arrival on the routed top, timed on
sign-off's extraction: ``clk_core`` at 3.519 ns and ``clk_smp`` at 3.035 ns at slow.

The chip must balance each clock pin as a sink with the insertion delay above, so that
the registers outside that launch into and capture from the block see each edge when the
block's port registers do. The port budgets below count from the block's own arrival,
not from the pin. In particular, the beamformer's ``beam<b>_*`` registers must be
balanced to the block's ``clk_smp`` arrival, since the beam buses keep 4.4 ns of their
12.5 ns inside the block, and the AXI master and transmit-event source to the block's
``clk_core`` arrival. No skew is required between the four clocks.


Port timing
===========

Each budget is the time outside the block, as an input or output delay on the named
clock. In the hand-off SDC it counts from the clock's arrival at a named reference
register of the block (``-reference_pin``), the register nearest the mean arrival of that
clock at the file's corner, as sign-off counts it. The minimum delay is 0 throughout, so
the outside must hold each input until the block's edge. Inputs are driven by an
``sg13g2_buf_4`` and outputs see 20 fF in both modes.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 28

   * - Ports
     - Dir
     - Clock
     - Outside (ns)
     - Period (ns)
   * - ``beam<b>_data``, ``beam<b>_valid``, ``beam<b>_sof``, ``beam<b>_tag``
     - in
     - ``clk_smp``
     - 8.1
     - 12.5
   * - ``beam<b>_ovf``
     - out
     - ``clk_smp``
     - 8.1
     - 12.5
   * - ``out_ready``
     - in
     - ``clk_fmt``
     - 4.5
     - 10.0
   * - ``out_data``, ``out_valid``, ``out_last``
     - out
     - ``clk_fmt``
     - 4.5
     - 10.0
   * - ``tx_event``, ``tx_first``, ``tx_tag``
     - in
     - ``clk_core``
     - 3.8
     - 9.523
   * - ``s_axi_*`` inputs and outputs
     - in, out
     - ``clk_cfg``
     - 7.6
     - 19.047
   * - ``cfg_phase``
     - out
     - ``clk_core``
     - 3.81
     - 9.523
   * - ``scan_in``, ``scan_out``, shift mode
     - in, out
     - own chain's clock
     - 30.0
     - 50.0

The budgets are the specification's (specification, section Budgets). Each reset pin is
bounded to one period of the clock of its synchronizer (9.523 ns for ``rst_core_n`` and
``rst_cfg_n``, 12.5 ns for ``rst_smp_n``, 10.0 ns for ``rst_fmt_n``) from the pin,
without clock latency, and has no hold check, since it asserts and releases with no
relation to any clock. ``test_mode`` and ``scan_en`` are constant in each mode. In
functional mode setup from ``scan_in`` and to ``scan_out`` is a false path, because with
``scan_en`` low every scan flop takes its functional input.

The ``s_axi_*`` budget applies to an AXI master on ``clk_core`` as follows. ``clk_cfg``
never leaves the block, so the master uses ``cfg_phase`` as the clock enable of every
register that drives or samples ``s_axi_*``. ``cfg_phase`` is high in the ``clk_core``
cycle that ends on a rising edge of ``clk_cfg``, so the enabled registers change and
sample exactly at ``clk_cfg`` edges. The chip SDC times the paths between the master and
``s_axi_*`` on ``clk_core`` as multicycle paths of two cycles for setup and one for hold,
which the enable makes true. The master must not start or complete a transfer on
``cfg_phase`` while it asserts ``rst_cfg_n``, since ``cfg_phase`` can then fall at any
phase (specification, section Resets).


Power
=====

The block has one supply pair, ``VDD`` (1.2 V) and ``VSS``, on horizontal TopMetal2
straps 5 um wide at a pitch of 60 um: 47 ``VDD`` and 46 ``VSS`` straps, each across the
whole width from x = 4.8 to 5,964.96 um (the southmost ``VDD`` strap, at the core's edge,
is 2.5 um wide). The pair nearest the north edge (y = 2,681.28 and
2,691.28 um) lies half a pitch off the pattern, over the band above the top memories. The partitions take their
supply from the top's grid through their own TopMetal1 straps and have no pins that the
chip reaches.

The specification allows a static IR drop of 3% per rail, counted from the block's
TopMetal2 pins: 2.0% inside a partition and 1.0% in the top. On the released databases
the worst drop is 0.135% on ``VDD`` in the top's strip, and the two levels together drop
0.072% (``VDD``) and 0.063% (``VSS``) inside the partitions (``make ir-levels``, record
*Static IR drop across the levels*). The top's analysis held the whole of every strap at the
supply, so the drop along the straps themselves belongs to the chip. The chip must feed
every full-width strap at both ends, at the west and east edges, and keep its own drop,
along the straps included, within its budget. The block's 3% starts at its pins.

The block draws 81.2 mW (81.15) at typical (1.20 V, 25 C) in the bench's sustained workload
(top sign-off run, ``power``), about 68 mA. Each partition counts with the 14.74 mW of its
own run. The activity comes from a run without cell delays, so glitch power is left out.
By kind, from both whole runs (``make power-split``, record *Power by kind*):

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - ``brr_beam``, each
     - ``brr_top``, own cells
     - Block
   * - Clock network
     - 8.32
     - 10.53
     - 43.82
   * - Registers
     - 5.15
     - 7.83
     - 28.42
   * - Combinational logic
     - 0.93
     - 1.66
     - 5.36
   * - Memories
     - 0.35 (4 SRAMs)
     - 2.17 (3 SRAMs)
     - 3.55
   * - Total
     - 14.74
     - 22.19
     - 81.15

The clock networks take more than half of the block's power.


Layout
======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Value
   * - Outline
     - ``brr_top`` 5,970 x 2,714 um. Each ``brr_beam`` 1,460 x 1,780 um, placed at
       x = 20, 1,510, 3,000 and 4,490 um, y = 20 um.
   * - South edge
     - ``beam<b>_*`` on Metal2, below each partition's own beam pins.
   * - North edge
     - ``out_*`` and ``tx_*`` on Metal2.
   * - West edge
     - ``s_axi_*``, ``cfg_phase``, clocks, resets, ``test_mode`` and ``scan_*`` on
       Metal3.
   * - East edge
     - No pins.
   * - Obstructions
     - Every layer from Metal1 to TopMetal2 over the whole block (to x = 5,964.96 um).
   * - Supply
     - TopMetal2 straps, as in Power.

The block uses every routing layer of the kit, so the chip may route nothing over it.
Wires from outside must reach the pins at the edges on the pins' own layers.


Operation
=========

The times below use the nominal periods (``clk_core`` 9.523 ns, ``clk_cfg`` 19.047 ns,
``clk_smp`` 12.5 ns, ``clk_fmt`` 10.0 ns). With TAPS = 3 in the released design, a line
takes 2,185 ``clk_core`` cycles (20.8 us) with the output always ready (bench run
``workload``).

Power-up
--------

#. Hold ``test_mode`` and ``scan_en`` low and all four resets low.
#. Start ``clk_core``, ``clk_smp`` and ``clk_fmt``.
#. Keep each reset low for at least its minimum length with its clock running:
   ``rst_core_n`` 4 cycles (38.1 ns), ``rst_cfg_n`` 4 ``clk_cfg`` cycles (76.2 ns) with
   ``clk_core`` running, ``rst_smp_n`` 4 cycles (50.0 ns), ``rst_fmt_n`` 4 cycles
   (40.0 ns). Holding all four for 76.2 ns covers every one.
#. Release the resets in any order. Each domain leaves reset within three of its own
   cycles. The cfg flops and the divider leave reset within three ``clk_core`` cycles
   (28.6 ns), ``cfg_phase`` rises one ``clk_core`` cycle later, and the first ``clk_cfg``
   edge follows one cycle after that, at most five ``clk_core`` cycles (47.6 ns) after
   the pin.
#. Wait until ``cfg_phase`` toggles, then write over AXI: ``SEQ_LAST``, the stagger
   entries 0 to ``SEQ_LAST``, the coefficient words in use (two 32-bit halves each),
   ``SEG_START<b>`` and ``WEIGHT<b>``. The memories hold no defined value until written.
   Every access completes within 16 ``clk_cfg`` cycles (305 ns).
#. Write ``CTRL`` with ``RUN`` = 1 and the wanted ``BEAM_EN`` bits. ``STATUS[3:0]`` shows
   the enabled partitions at once, since no line is active.
#. Send the priming event, the first ``tx_event``, with ``tx_first`` and the current
   ``tx_tag``. Its window is not stored. It may raise one ``beam_ovf`` pulse per partition
   and one count each in ``DROP_COUNT``.
#. Send every later event with consecutive tags, at least 32 ``clk_core`` cycles
   (305 ns) apart and at a mean interval of at least one line time. The windows from the
   event after the priming event on are stored, and the first line leaves once three of
   them have completed.

A window that arrives before the priming event, in an enabled partition, has no
descriptor. It is dropped with one ``beam_ovf`` pulse and counted in ``DROP_COUNT``.

Stopping ``clk_smp`` for a transmit event
-----------------------------------------

The beamformer stops ``clk_smp`` for each transmit event, at any phase, high or low, and
for any time, and restarts it when it has samples again. No register access or other
action is needed, and no sample is lost, repeated or corrupted. Every high and low phase,
including the first after a restart, must last at least 5.0 ns. A window split by a
transmit gap is sent as two segments, each starting with ``beam<b>_sof`` and the
window's tag. A stop inside a segment is equally safe, since only valid samples advance
the cell.

The descriptor of a window goes out at the event before it and crosses into the sample
domain in about 10 ``clk_core`` and 6 ``clk_smp`` cycles while ``clk_smp`` runs. A window
whose first sof comes earlier is dropped as having no descriptor (interface specification,
section Beam bus).

``clk_fmt`` may stop under the same rule. This acts as ``out_ready`` held low.
``clk_core`` must run throughout.

Disabling and enabling a partition
----------------------------------

A partition's ``clk_core`` is stopped and restarted by the block under register control.
The chip does nothing at the clock pins.

#. To disable partition b, clear ``BEAM_EN[b]`` in ``CTRL``. At the next line boundary
   the partition leaves the lines, ``STATUS[b]`` falls, and its writer abandons its
   window in progress and stops storing and flagging. The block closes the partition's
   clock gate 32 ``clk_core`` cycles (305 ns) later. Poll ``STATUS[b]`` until it reads 0,
   within one line time (about 21 us) while lines run, or at once when no line is
   active.
#. To enable partition b, set ``BEAM_EN[b]``. The gate opens and ``STATUS[b]`` rises at
   the next line boundary, or at once when no line is active. The window of the next
   event is not stored and may raise one ``beam_ovf`` pulse. The partition joins the first
   line whose oldest pulse is the window of the event after that, three lines later.
#. To stop the lines, write ``RUN`` = 0. The line in progress finishes and no new line
   starts. The partitions keep their enables and go on storing windows, so to stop
   everything write ``BEAM_EN`` = 0 as well and wait for ``STATUS`` to read 0. Writing
   ``RUN`` = 1 and the wanted ``BEAM_EN`` bits then enables the partitions as in step 2.

Changing the stagger sequence
-----------------------------

``tx_first`` goes with the event before the first event of a new sequence, at any
position. Without it the sequence wraps from ``SEQ_LAST`` to 0 by itself. The scheduler
reads stagger entry i at the event before the one that uses it, that is, at the event of
index i - 1, and at the event of index ``SEQ_LAST`` for entry 0. A new sequence can be
loaded without stopping:

#. During the last pass of the old sequence, write each new entry i of 1 to the old
   ``SEQ_LAST`` after the event of index i - 1 of that pass, and the new entry 0 at any
   time in that pass before its last event. Entries above the old ``SEQ_LAST`` can be
   written at any time before. One 32-bit write takes at most 16 ``clk_cfg`` cycles
   (305 ns), against a pulse interval of about 21 us.
#. Send ``tx_first`` with the last event of the old sequence. That event reads the new
   entry 0.
#. Write the new ``SEQ_LAST`` after that event and before the first event of the new
   sequence. ``SEQ_LAST`` applies from the next event.

The simpler alternative is to write ``RUN`` = 0 and ``BEAM_EN`` = 0, wait for ``STATUS``
to read 0, write the entries and ``SEQ_LAST``, enable again and send ``tx_first`` with
the next event. The partitions then rejoin three lines later. Change ``SEG_START<b>`` only
while ``RUN`` = 0, since a change while running gives up to three lines read with a
start that differs from their windows' placement.

Recovering from overrun
-----------------------

An output stall longer than the stored headroom, five windows with TAPS = 3, makes a
window find its slot still in use. The block recovers by itself. It raises ``beam_ovf``,
finishes the current line and restarts every enabled partition at the first ``tx_event``
after the current line has issued its last read. ``OVERRUN_COUNT`` increments. The window
of that event is not stored, the lines whose pulses span the stall are skipped, and
output resumes three lines after the restart. No ``tx_first`` and no register write is
needed. The controller may read ``OVERRUN_COUNT`` to log the event. An overrun is avoided
by keeping every stall of ``out_ready`` or ``clk_fmt`` shorter than five pulse intervals
(about 105 us).

Each reset alone
----------------

A reset can be applied to any domain alone, at any time, also while its own clock or
another clock is stopped. It asserts at once. Applied while its own clock is stopped, it
is released two cycles after the clock restarts. No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 13 17 13 57

   * - Reset
     - Minimum length
     - Out of reset
     - Cleared, and what the controller does after
   * - ``rst_core_n``
     - 4 cycles, 38.1 ns
     - 3 cycles, 28.6 ns
     - The scheduler, the merge, every partition's read side, the FIFO, the partition
       clock gates and the counters. ``out_valid`` can fall in mid-line, and the
       formatter discards a line that ends without ``out_last``. The registers keep
       their values, AXI keeps working and ``cfg_phase`` keeps running. The partitions
       that ``CTRL`` enables are enabled again when the domain leaves reset. After
       release, send a priming event (``tx_first`` with the first ``tx_event``). Output
       resumes three lines after it.
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles, 76.2 ns, with ``clk_core`` running
     - 5 ``clk_core`` cycles to the first ``clk_cfg`` edge, 47.6 ns
     - Every register returns to 0, so after the line in progress every partition is
       disabled. The memories and counters keep their contents. AXI ready and valid
       outputs and ``cfg_phase`` are low. Events go on moving the stagger index against
       ``SEQ_LAST`` = 0, so reload as in *Changing the stagger sequence*: wait for
       ``STATUS`` to read 0, write the registers and the entries in use, write ``CTRL``,
       and send ``tx_first`` with the next event.
   * - ``rst_smp_n``
     - 4 cycles, 50.0 ns, with ``clk_smp`` running
     - 3 cycles, 37.5 ns
     - Every partition's writer, stored windows and descriptors, and their core side
       through the crossing's clear. Beam samples are ignored until the crossing
       reopens, at most 16 ``clk_smp`` cycles (200 ns) after the domain leaves reset
       while ``clk_core`` runs. The line in progress goes on without the partitions.
       Windows are stored again from the second event after the reopening, and the
       lines before the one whose oldest pulse is that window are output as zero lines.
       No action is needed.
   * - ``rst_fmt_n``
     - 4 cycles, 40.0 ns, with ``clk_fmt`` running
     - 3 cycles, 30.0 ns
     - The FIFO, the word count and the skid register. ``out_valid`` and ``out_last``
       are low, and the line in progress is abandoned. The formatter discards the
       partial line. The next line starts at cell 0 once the crossing reopens. No action
       is needed.

The detailed behaviour is in the interface specification, sections Resets and Overrun.

All resets together
-------------------

Several resets together act as the union of the above. With all four asserted for at
least 76.2 ns with every clock running, the block starts as from power-up: run the
power-up sequence from step 4. The memories keep their contents through any reset, so
unless the supply was removed only the registers need writing again.


Not in the views, not checked
=============================

- The GDS carries filler cells but no metal or active fill. The kit's density rules were
  not run at either level (sign-off note ``density was not checked``), so the chip's fill
  must meet them over the block.
- The kit's extra DRC rule sets were not run. A release of over 10,000 cells leaves them
  out, and on the partition one of them (the latch-up rules LU.c and LU.c1, run flat on
  one thread) had not finished after 180 minutes. The main rules (front end, back end,
  wells) pass at both levels with no marker (whole and release runs, record *Release 1.1*).
- DRC and LVS take the kit's SRAMs as black boxes, and the top's runs take the partition
  as a black box that passed its own run.
- Neither LEF carries antenna information, so the top's antenna check could not check
  the partition inputs, and a chip-level check cannot check the block's inputs. The
  kit's antenna deck, with the credit for a driver that only a higher metal joins taken
  out (``scripts/check_antenna_strict.sh``, in ``make signoff``), finds no marker in
  either GDS (record *Stricter antenna check*). It is not part of sign-off.
- The Liberty views list ``VDD`` and ``VSS`` as plain input pins, not as supply pins.
- A Liberty arc carries one delay for each edge, written from the late path. The early
  arrival at a view's output is up to 16 ps later than its netlist's at slow (5 ps at
  fast), so a hold analysis through those pins with the views is that much optimistic
  (record *Timing views against their netlists*). Flat timing with the netlists and SPEF
  files is exact.
- The views' check arcs are scalars, and their input pins carry a lumped capacitance. A
  driver outside works into that capacitance, where in the netlist it would work into
  the port's extracted wire. The top puts a buffer beside each data input port, so that
  its port wires are stubs, and its inputs agree with its netlist within 3.7 ps; the
  partition's ``rst_core_n`` hold reads 14.8 ps better in the view than in its netlist at
  slow with the hand-off constraints' driving cell. Release 1.1's arcs were written at the transition that
  ``sg13g2_buf_4`` gives at the lone pin, and a slower edge at the pin slows the block's
  first cells behind it, which the view did not show: in that top, the reset tree's
  0.218 ns at the partition's ``rst_core_n`` (against 0.039 ns written) made the
  partition's recovery check 47 ps worse flat than with the views. The partition's views
  of the work toward release 1.2 are written at the bound above on the late side; the
  top's own views still take the driving cell's transition, so time such pins of the top
  flat, or keep that margin.
- The top's views carry no arc for the register interface (``s_axi_*``), which is timed
  on ``clk_cfg``, a clock generated inside the block, since ``write_timing_model``
  writes none for such a clock. Nor do they carry the functional-mode hold check of a
  scan input whose first register of the chain is a ``clk_cfg`` register
  (``scan_in[0]``, whose chain starts at a register of the register interface): the
  port is timed on ``clk_core``, the register on ``clk_cfg``. Time that interface and
  those scan inputs from ``brr_top.v``, its SPEF and the SDC.
- A port budget counts from one register of the block, the one nearest the clock's mean
  arrival at that corner. The top's own ``clk_core`` registers spread over 0.61 ns at
  slow, so a chip team that balances its own registers to another register of the
  block's sees other budgets.
- Power leaves out glitches, and the IR-drop figure adds the two levels' drops rather
  than solving them together (record *Static IR drop across the levels*).
