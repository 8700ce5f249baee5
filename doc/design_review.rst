=============
Design review
=============

The plan was reviewed before any design work by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. A second review of the plan added six
cases (R1 to R6). Every finding below held for the plan, and the specification carries the
fix.

Tests are runs of the top-level testbench, named by their ``+test=`` value. Flow runs are
named by the stage and report that show the result. "Planned" marks a test or run that does
not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The buffer macro has all pins on one edge, both ports' data pins interleaved bit
       by bit and both ports' address and clock pins in the middle. Mirroring a column
       only reverses the bit order, so separate write and read regions along the macros
       cannot exist.
     - serious
     - The central band is shared by both domains across its full width. Bit-slice
       registers of both ports stand along every pin edge, address and control at each
       macro's middle, and both clock trees reach every macro's middle and whole edge.
     - Floorplan check in CI (``scripts/check_floorplan.tcl``, orientations face the
       band). Placed and routed partition timing, run records *Partition placement and
       global route, TAPS = 3* and *Partition clock tree, routing and first whole sign-off
       run*.
   * - DR2
     - A second 32-bit AXI write to a 64-bit coefficient word overwrites the first half,
       and a partial-strobe write to a stagger word overwrites the whole word, when the
       bit masks are tied to ones.
     - minor
     - Bit masks driven by byte from ``WSTRB``, and by half from address bit 2 for the
       coefficient memory.
     - ``axi`` (half-word and partial-strobe writes read back).
   * - DR3
     - With the divider held by the core reset, a core reset early in a ``clk_cfg`` high
       phase leaves a runt pulse to cfg flops that are not in reset. A joint release frees
       the cfg domain 3.5 cfg cycles after the pins, and a core reset alone freezes AXI in
       mid-transfer.
     - serious
     - The divider is held only by the cfg reset, synchronized on ``clk_core``, which also
       releases the cfg domain as a synchronous recovery path. ``clk_cfg`` runs through a
       core reset.
     - ``reset_each`` (AXI accesses straight after a core reset alone).
       ``scripts/check_reset_release.sh`` for all four domains, on the RTL
       and not yet on the routed top.
   * - DR4
     - A reset announced to the other domain by a synchronized flag is never seen while
       ``clk_smp`` is stopped, so the writer drops every window. With both clocks running,
       Gray bits and the flag resolve in different cycles and the reader can start a line
       on an unwritten slot.
     - serious
     - Crossing state is cleared by each domain's own reset and, on the other side, by the
       crossing-clear handshake of the specification, section Resets.
     - ``reset_each`` (during a ``clk_smp`` stop and with a partition clock gated),
       ``reset_sweep`` (each of the first 6 to 8 cycles of a descriptor, completion and
       FIFO transfer, near the minimum length), ``reset_all``.
   * - DR5
     - A partition disabled between two lines and enabled 40 pulses later never rejoins,
       since its writer drops every window against an old release count, or, if the count
       jumps forward, reads slots written 40 pulses earlier.
     - serious
     - A disabled writer stores nothing and flags nothing. Enabling sends a restart
       descriptor that clears both sides, and the partition rejoins at the first line
       whose oldest pulse is that descriptor's window.
     - ``beam_gate`` (each partition stopped and restarted mid-stream, no stale sample,
       no overflow while disabled).
   * - DR6
     - With ``out_ready`` low long enough, window k + 5 is dropped while line k holds its
       slot. Line k + 5 then waits for a window that never completes, and the block hangs.
     - serious
     - Every window completes, dropped ones with good = 0. A dropped pulse is blind over
       the line, and a cell with two blind pulses is output as zero and counted.
     - ``backpressure`` (stall past four windows, then release, and a window without a
       descriptor), ``blind`` (a window cut short and dropped, two blind pulses).
   * - DR7
     - With the FIFO stalled mid-line, an AXI access to a scheduler memory waits for the
       end of the line, and the whole register bus hangs with it.
     - serious
     - The line's stagger entries and coefficient words are copied into registers at line
       start, so the memories are free during a line. Every access completes within 16
       ``clk_cfg`` cycles.
     - ``axi`` (bound asserted on every access, also during a stalled line).
   * - DR8
     - Each partition clock gate drives its port 745 to 2,235 um away directly. That stage
       takes 0.53 to 1.22 ns at slow, so near and far partitions differ by 0.7 to 1.8 ns
       against the 0.7 ns skew cap.
     - serious
     - Each gate drives a ``sg13g2_buf_16`` and a scripted post-gate trunk. The four are
       matched in length (2.98 mm as built, four legs of half a partition pitch) with the
       inner two running out and back. Top trunks have ``buf_16`` repeaters every 1 to
       1.5 mm.
     - ``scripts/clock_skew.tcl`` on the routed top, flat, slow corner, for ``clk_core``
       and ``clk_smp``; run record *Top clock trunks and tree*.
   * - DR9
     - TopMetal2 is horizontal like the Metal1 rails, so a top grid on TopMetal2 alone
       reaches neither the strip's cells nor the top SRAMs' Metal4 supply pins.
     - minor
     - Vertical straps on Metal4 or TopMetal1 in the strip and Metal5 straps over the
       three top SRAMs, within the top's 1.0% drop.
     - Routed top, ``signoff`` grid and IR checks.
   * - DR10
     - The interpolated samples leave on the north edge and so go up the top-row channel,
       which also carries the ``sch_*`` signals down and both clocks. The plan had them
       going down.
     - minor
     - Channel contents corrected. The channel above the central band is sized for about
       170 signals and both clock trunks.
     - Placed partition, global-route congestion map, run record *Partition
       global-route congestion, TAPS = 4*.
   * - R1
     - Arrival time counted in ``clk_smp`` cycles stops during a transmit gap, so every
       sample after the gap lands as many cells early as the gap is long, and the tail
       keeps data eight pulses old. A model with the same count agrees.
     - serious
     - A window is one or two segments, each with its own sof and a cell offset in the
       descriptor. The window completes after its last segment.
     - ``blind`` (gaps inside a beam, over its start and over its end, two segments),
       ``smp_stops`` (at least 20 random-phase stops, some inside a segment).
   * - R2
     - The combined reset clears the running domain's side asynchronously, so a count
       can be captured half-cleared or metastable by registers that are not in reset, and
       an fmt reset moves the FIFO write pointer inside the SRAM's setup window.
     - serious
     - A crossing-clear handshake, in which the running side clears synchronously on a
       synchronized request, and the crossing stays closed until both sides have cleared.
     - ``reset_sweep`` (core and fmt resets swept over crossing transfers),
       ``reset_each``.
   * - R3
     - After a core reset alone the scheduler numbers events from 0 while the beamformer's
       tags go on. Windows are dropped or written with descriptors made for other events,
       with no overflow.
     - serious
     - A ``tx_tag`` input carries the event count mod 8 with ``tx_event``. Descriptors,
       slots and lines are numbered by it, and the scheduler realigns to it after a reset.
     - ``sequence`` (core reset with ignored events and a tag jump, realignment).
   * - R4
     - A long output stall lets dropped windows advance a narrow completion count until it
       wraps, overwriting the valid bits of stored pulses. Later lines pair data with the
       wrong stagger entries for good.
     - serious
     - A window that finds its slot busy is dropped without completion and sets a sticky
       overrun flag. After the current line all enabled partitions restart from one
       common pulse.
     - ``overrun`` (stall until a window meets a busy slot, restart at the next event),
       ``backpressure`` (stall of four windows without an overrun).
   * - R5
     - When ``tx_first`` comes with the first event of a new sequence, the partitions
       already hold the descriptor from the old sequence, and the correction cannot cross
       while ``clk_smp`` is stopped. The window is written at the wrong cells and marked
       good. After a reset the first window has no descriptor at all.
     - serious
     - ``tx_first`` is given with the event before the first event of the sequence. After
       a core reset the first event is a priming event whose window is not stored.
     - ``sequence`` (``tx_first`` mid-sequence, priming).
   * - R6
     - An fmt reset in mid-line clears the output word count while the core side goes on,
       so ``out_last`` is misplaced on every later line. A core reset alone does the
       reverse.
     - serious
     - Whenever the FIFO is cleared, the word count is cleared with it and the core side
       abandons the line in progress. The first word afterwards is cell 0 of a line.
     - ``reset_each`` (fmt and core reset mid-line), ``reset_sweep``.

Closure review
--------------

A read of the signed-off design against the requirements found nine more cases (C1 to
C9), and the closure runs two more (C10, C11). Each has the run or test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``clk_cfg`` came from the divider's register, so in RTL and zero-delay gate
       simulation it rose one delta after ``clk_core``, and every ``clk_cfg`` register
       took the value that a ``clk_core`` register took at the same edge. Balanced
       hardware takes the old value, so the register block's handshakes were simulated
       only in an order that silicon never has.
     - serious
     - ``clk_cfg`` is ``clk_core`` through the clock-gate wrapper, enabled by
       ``cfg_phase`` on alternate cycles, with a generated clock on the gate's output
       (edges 1, 2 and 5 of ``clk_core``, master named). This RTL change after the
       freeze has this case as its reason. A review of the changed plan against the
       requirements alone accepted it with changes: the release timing is now stated
       exactly (first ``clk_cfg`` edge two ``clk_core`` edges after the release), the
       simulation modes that have the hardware order are named, the controller must not
       use ``cfg_phase`` while it asserts ``rst_cfg_n`` (``cfg_phase`` clears
       asynchronously), and ``cfg_phase`` has no meaning in test mode. On its other
       points, the routed top's sign-off gives the gate's enable +6.20 ns of setup and
       +2.44 ns of hold, the ``cfg_phase`` output +3.30 ns of setup (func, slow), and
       the ``clk_cfg`` registers a mean arrival 0.18 ns ahead of the top's ``clk_core``
       registers.
     - A copy of the register block whose memory request lasts one ``clk_cfg`` cycle
       passes the bench with the old clocking and fails it with the new (record
       *Read-to-FIFO latency*, section *Register handshake in the old edge order*). The
       bench's ``overrun`` run read ``OVERRUN_COUNT`` on the counter's own edge and now
       reads it 300 ns later. Both levels' whole sign-off runs.
   * - C2
     - No run measured the read-to-FIFO latency, which the requirements hold to 14 core
       cycles and the specification plans at 12.
     - minor
     - An own simulation pairs every issued cell's reads with its FIFO write.
     - ``scripts/check_latency.sh`` (12 cycles for every cell of the 11 bench runs), with
       a lowered limit that must fail, in ``make signoff`` and CI.
   * - C3
     - Flat timing and the skew script read the flow's single nominal extraction at both
       corners, while sign-off extracts each corner.
     - minor
     - Both read sign-off's extraction of each corner and fail when it is missing or
       belongs to another layout.
     - ``scripts/flat_timing.tcl``, ``scripts/clock_skew.tcl`` (record *Flat timing with
       each corner's extraction*). On the rebuilt top, flat shift-mode hold missed at
       port inputs into the top's registers (record *Top rebuilt with the gated
       clk_cfg*); with C10 it passes in both modes at both corners.
   * - C4
     - The top's sign-off reads +0.074 ns of setup at ``beam0_data[16]``, flat timing
       +1.03 ns on the same path.
     - minor
     - None to the views. The top's ``at_mean_arrival clk_smp`` sees only its own two
       ``clk_smp`` flops, 1.02 ns later than the partitions' mean, so the hierarchical
       setup check is that much pessimistic and its hold check at the beam inputs that
       much optimistic. The partition's view is about 70 ps optimistic (written at zero
       input transition and without the derates). Flat timing covers both. Since C10 the
       two flops arrive with the partitions' registers (2.851 ns at slow on the layout of
       record *Memory pins in the antenna check*), and the top's sign-off reads +1.455 ns
       on the same path.
     - Record *Beam inputs, hierarchical against flat*; flat timing at both corners.
   * - C5
     - The PDN's channel repair filled the band above the top memories with short
       TopMetal2 straps at offsets of their own, and the routed-database repair bridged
       two that broke TM2.b.
     - minor
     - The top's grid places a full-width TopMetal2 pair in that band, half a pitch on
       from the core pattern. The bridging is removed.
     - Top PDN stage (no channel strap in the band), top DRC in the whole sign-off run.
   * - C6
     - The top's repair copied the shift constraints' list of register-interface outputs
       for its shift-mode hold pass.
     - minor
     - The pass reads every minimum port delay of ``constraints/brr_top_shift.sdc`` and
       adds those on a clock that the functional constraints don't give the port.
     - Top repair logs (``repair: N shift-mode port delays added``), shift-mode hold in
       the top's whole sign-off run.
   * - C7
     - A restart that reaches a partition while an earlier clear ends leaves the sample
       side open between the two clears, and a sof there gave a ``beam_ovf`` pulse that
       no count showed.
     - minor
     - The specification and the model settle it: such a sof is dropped with one
       ``beam_ovf`` pulse and is not counted in ``DROP_COUNT``. The RTL already does so.
     - ``beam_gate`` (restart during a clear) and ``reset_sweep`` (core reset after a
       clear), record *Testbench, coverage and mutant runs*.
   * - C8
     - Mutant survivors with a port-visible case had no test: an acknowledge
       synchronizer stage without reset at the top, and partition survivors.
     - minor
     - Bench cases at the ports. The acknowledge stage and the partition's enable
       mutant are now caught. The partition survivors 93 and 10 have no port-visible
       case, and the reasoning is recorded.
     - ``reset_sweep``, ``beam_gate``; mutant runs of both whole sign-off runs.
   * - C9
     - The specification planned 13,000 top cells and 77,000 in all, against about
       20,000 and 81,400 measured.
     - minor
     - The plan is corrected unit by unit (the merge's eight weight products, the
       scheduler's register copies, the port retiming registers), and the floorplan
       sections say which bands are blocked and why the whitespace stands.
     - Specification, sections Sizing and Floorplan; record *Cell counts by unit*.
   * - C10
     - The balance chains ahead of the top's clock taps were set after the tree on the
       placement's wire estimates, which put the partitions' clock pins 1.1 ns late at
       slow. Routed and extracted, the top's ``clk_core`` registers arrived 0.62 ns and
       its ``clk_smp`` flops 1.15 ns after the partitions' registers, and flat shift-mode
       hold missed at port inputs into the top's registers (-0.124 ns at slow).
     - serious
     - A first session on the routed top, ahead of the ECO sessions, takes cells off the
       end of each chain (or adds them) until the top's registers arrive at the
       partitions' mean arrival on the extracted wires: the mean on the partitions' clock
       pins plus the insertion delay of the partition's slow view. ``clk_cfg`` follows
       the new ``clk_core`` mean through its gate's clock pin.
     - The session's log (``balance.log``), the flat clock-arrival table of
       ``scripts/clock_skew.tcl`` and flat timing in both modes at both corners (record
       *Balance chains set on the routed top*).
   * - C11
     - OpenROAD's antenna check counts only the wire that the router adds to a memory
       input pin, and leaves out the metal that the memory joins to its gate inside its
       own layout (the LEF's ``ANTENNAMAXAREACAR``, up to 82 of the 200 allowed). Two
       address nets into each partition's ``u_buf0.u_ram`` read 172 and 187 in the flow
       and 245 and 243 in the layout; sign-off's antenna check and the kit's deck passed
       them, and the stricter deck of ``signoff help closing`` flagged them.
     - serious
     - ``flow/macro_antenna.tcl``, at global route on both levels, lowers each memory
       input pin's gate area in the database by the share that the memory already
       uses, so that the flow's repair counts the whole net.
     - The stricter deck on the partition's GDS, and on the top's (record *Memory pins in
       the antenna check*).

Hand-off review for release 1.1
-------------------------------

A read of release 1.0 as a chip team's block reviewer reads a hand-off found ten more
cases (H1 to H10). None eases a requirement. Each has the run or test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The partition's timing views were written from the flow's single nominal
       extraction, at zero input transition and without the derates, so each check arc
       was up to about 70 ps short of the partition's own sign-off (record *Beam inputs,
       hierarchical against flat*). The top's sign-off and a chip team both time with
       these views.
     - serious
     - ``flow/abstract.tcl`` writes each corner's view in a session of its own from that
       corner's sign-off extraction (``signoff run --only parasitics`` on the routed
       partition), sets at every input the transition that the constraints' driving cell
       gives there (``flow/port_slews.tcl``), and adds to each check arc the share of the
       derates that the timer finds in the port's worst path, with and without them.
     - The hand-off check's ``views`` group: every input within 0.1 ps of the netlist
       when driven by the transition that the view was written with (``make
       handoff-transitions``), and up to 14 ps (the top's ``scan_in[1]``) with the
       constraints' driving cell; outputs' early arrival up to 16 ps late, which one
       Liberty arc per edge cannot avoid and the check allows to 20 ps. The side-by-side
       of hierarchical and flat slack by port group, whose 47 ps comes from the slower
       edges that the top gives at the partition pins (``make port-groups``,
       ``make trial-views``; record *Timing views against their netlists*).
   * - H2
     - The top's timing views were also written from the flow's nominal extraction.
     - minor
     - ``make handoff`` writes the top's views as the partition's, from the top's
       sign-off extraction of each corner, and the hand-off check compares every view of
       both levels with its netlist at its own corner.
     - ``make handoff``, group ``views`` (record *Timing views against their netlists*).
   * - H3
     - The flow's repairs timed the routed database on its own nominal extraction. The
       partition's ECO set a hold margin of 0.06 ns and sign-off read +0.008 ns at fast;
       the top's balance session aimed at 3.239 ns and sign-off read 3.386 ns.
     - serious
     - Every repair round on a routed database (the partition's ECO, the top's balance,
       ECO and repair sessions) first runs ``signoff run --only parasitics`` on the
       database that it repairs and reads that corner's SPEF.
     - The partition's whole sign-off run: hold +0.077 ns at fast against the 0.06 ns
       margin. The top's balance aims at 3.521 ns, and sign-off reads its ``clk_core``
       registers at 3.519 ns (record *Repairs on sign-off's extraction*).
   * - H4
     - Power was given as one figure per level.
     - minor
     - The integration notes and a record give each level's split by clock network,
       registers, combinational logic, memories and partitions, from the whole runs.
     - ``scripts/power_split.py`` (``make power-split``), record *Power by kind*.
   * - H5
     - ``flow/eco.tcl`` kept a resized cell locked through legalisation, so a larger cell
       could overlap its neighbours.
     - minor
     - ``flow/eco_round.tcl`` holds the steps that the partition's ECO and the top's
       repair sessions share: locking, freeing every cell whose master changed before
       legalisation, the changed-net list, antenna rounds and rerouting.
     - ``placement`` and ``routing`` in both whole sign-off runs; the ECO logs
       (``eco: N resized cells legalised``).
   * - H6
     - The stricter antenna deck of ``signoff help closing`` was run by hand, and not on
       the release build's GDS.
     - minor
     - ``scripts/check_antenna_strict.sh`` derives the deck from the kit's at run time
       and fails on a marker over the ratio that may stand (220 at the top, none in the
       partition).
     - ``make check-antenna-strict`` and its bad input (record *Stricter antenna check*).
   * - H7
     - The unit cell counts and the GDS comparison of the clean build came from scripts
       that were not kept.
     - minor
     - ``scripts/unit_cells.py``, ``scripts/layout_cells.tcl`` and
       ``scripts/compare_gds.py``, each with a bad input.
     - ``make unit-cells``, ``make compare-gds`` (records *Cell counts by unit* and
       *Release runs*).
   * - H8
     - The reset-release and four-state checks ran on the RTL alone.
     - minor
     - Both run also on each level's routed netlist, in ``make signoff``.
     - ``make beam-reset-release top-reset-release beam-fourstate top-fourstate`` and
       ``bad-netlist-resets`` (record *Reset checks on the routed netlists*).
   * - H9
     - The worst paths of the final layouts were in no record, and the partition's
       binding setup path was named nowhere.
     - minor
     - ``scripts/path_excerpts.py`` writes each level's worst setup path at slow and
       hold path at fast, per mode, from the whole runs.
     - ``make path-excerpts``, record *Worst paths*.
   * - H10
     - The README was not the short README of a deliverable.
     - minor
     - It opens with the design, one picture and the table of targets, and the known
       weaknesses moved to their own document.
     - README, *Known weaknesses*.

Clock-power review for release 1.2
----------------------------------

The plan for clock-power recovery (specification, *Clock power*) was read against the
requirements before the RTL changed, working stops, resets, gate closing and opening, the
enables' timing, scan, the trees and the mutant draw step by step. It found six cases (G1
to G6). The review of release 1.1 added five more (P1 to P5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The partition's command input registers were to be gated by ``sch_rd_valid``, a
       register on the top's free ``clk_core``, while the gate stands behind the partition
       gate. In a simulation without delays the gated clock comes a step later, so the
       gate could take the enable's new low on the edge that loads the last cell of a
       line, and every line's cell 511 would read the previous cell's address. The top's
       retiming of the partitions' samples, gated by ``ip_valid``, crosses the same way.
     - serious
     - A gate takes its enable only from a register on its own clock level. The
       partition's command and descriptor input registers and the top's sample retiming
       load every cycle.
     - Gate-level runs of every bench test on both netlists (sign-off ``gatesim``).
   * - G2
     - The plan said that a mutant which keeps a clock running is set aside as
       equivalent. A mutant of a valid bit held high also changes ``ip_valid`` at the
       partition's port, where the merge ignores it, so neither the bench nor the proof
       settles it (release 1.1's survivors 97 and 102 are of this kind).
     - serious
     - The plan now says which mutants the proof replaces (an enable held high) and
       which it cannot (a valid bit held high). The locked testbench cannot be changed,
       so such survivors stay listed as a known weakness.
     - ``mutants`` in both whole sign-off runs.
   * - G3
     - One gate per enable hung 178 registers along the four macro pin edges below
       ``read_valid`` on a tree five levels deep, so gated registers arrived up to 0.5 ns
       after free ones, against the 0.4 ns planned inside a partition.
     - serious
     - ``flow/clone_gates.tcl`` copies each gate once for every 16 of its registers, each
       copy at its cluster, and the roots and branches are ``sg13g2_buf_8``. At the
       tree stage the partition's ``clk_core`` spread fell from 0.533 to 0.239 ns.
     - The skew script, flat and on the partition alone (``make clock-skew
       partition-insertion``).
   * - G4
     - The target of 0.7 ns for the top's own registers named no sinks and no check, and
       release 1.1 had 1.395 ns.
     - serious
     - The specification names the sinks (the top's own register clock pins per clock,
       without memories and partitions). The skew script fails above the limit, with a
       bad netlist that delays one register of the merge.
     - ``make clock-skew`` and ``bad-own-checks``.
   * - G5
     - The plan cited a clock slew limit without a figure.
     - minor
     - It gives sign-off's limit, 150 ps at the registers' clock pins at the typical
       corner, and the buffer's slew at slow.
     - ``clock_slew`` in both whole sign-off runs.
   * - G6
     - The flop counts of the gated groups were for four taps and counted valid bits.
     - minor
     - The counts come from the synthesized netlists at ``TAPS`` = 3.
     - Specification, *Clock gates*.
   * - P1
     - The top's worst-path excerpts were written from a whole run whose verdict was
       FAIL.
     - minor
     - ``scripts/path_excerpts.py`` refuses a run that is not SIGNOFF PASS or that left
       checks out, and removes any old output.
     - ``make bad-path-excerpts`` (a failed and a partial run).
   * - P2
     - The top's worst hold was +0.051 ns, 9 ps under the ECO's margin of 0.06 ns,
       because the later repair sessions rerouted nets after the hold repair.
     - minor
     - A final round after the last routing change times hold on sign-off's extraction
       at slow and fast in both modes and repairs until the margin holds.
     - The top's whole sign-off run and ``build/top/reports/hold_final_slow.txt`` and
       ``hold_final_fast.txt``.
   * - P3
     - The partition's views were written at the transition that a lone driving cell
       gives, and the top drives 142 of 144 inputs more slowly, so hierarchical timing
       read up to 47 ps of setup slack that flat timing does not have.
     - minor
     - The top keeps every net into a partition input within a bound (0.30 ns at slow,
       0.20 ns at typical, 0.15 ns at fast), the views are written at that bound on the
       late side, and each view's input pins carry it as their limit, which the top's
       repairs and sign-off's slew check hold.
     - ``make port-groups`` (hierarchical against flat by port group), ``slew`` in the
       top's whole sign-off run. On the rebuilt top setup is met; hold at the inputs
       reads up to 35 ps better hierarchically and stays open. Its causes were
       measured on the two worst paths: the early input transition taken from the
       driving cell, a long partition port wire timed from a ramp, and at fast the
       clock pins' late transition, which the top's leg wires double (record *Timing
       views against their netlists*, section *Why hold reads better
       hierarchically*). Trial views with an early floor at the data inputs and a late
       bound at the clock pins leave no input group better than flat; the outputs'
       one-valued delay arcs then read up to 29 ps better for hold, and an early view for
       them as well leaves no group better than flat (``make trial-bound-views``, same
       record). Not applied, since it changes the views that the top was built on; open
       for hold.
   * - P4
     - The README's partition insertion delay came from the flow's own extraction.
     - minor
     - It comes from sign-off's slow extraction of the partition alone.
     - ``make partition-insertion``.
   * - P5
     - The layout picture was mostly supply grid.
     - minor
     - The README's picture shows the partitions, memories and the top's units, and a
       record holds pictures of both levels' clock trees.
     - ``make top-unit-image clock-tree-images``.

Repairs of release 1.2
----------------------

The repairs of eight faults of release 1.2 (record *Repairs of release 1.2*) change the
scheduler's partition tracking and releases, the register copy in ``clk_core``, the
scheduler memories' pins and one partition output. One fresh reviewer worked cases
through the changed plan and RTL before the top was laid out.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A window that starts 400 ns after its event completes after seven more events
       40 ``clk_core`` cycles apart. Its slot took, as it turned pending, the number of
       the latest descriptor for its tag, which was the window's eight events later, so
       its line did not release it and that window overran on every beam.
     - major
     - A release checks which pulse a slot holds only where the partition was cleared
       since the pulse's descriptor went out. Without a clear the slot holds its pulse
       until the release.
     - Run ``repairs``, the late-completion cases at 40 and 84 cycles.
   * - R2
     - A cfg reset 2 ns after the fifth ``clk_core`` edge after a line's last sample
       cleared the line settings on the edge on which ``RUN`` fell, so a line that
       started on it latched zero placement and weights.
     - major
     - The settings clear one edge after ``RUN`` and the enables.
     - Run ``repairs``, ``cfg_reset_line_start`` at that edge.
   * - R3
     - The coefficient memory's turn register sampled the request and the line's load,
       which resets clear between edges, and drove the address select and the write
       enable. Caught by a reset in its setup window, it could resolve differently in
       the two, and move a write.
     - minor
     - The request passes two registers without reset before the turn, and the turn one
       more before it selects and enables.
     - Structure only: zero-delay simulation cannot show it.
   * - R4
     - The specification said the copy of the registers takes a write as the register
       block performs it, the settings clear with ``RUN``, a slot's pulse is the latest
       descriptor's, and the memory port is chosen from signals that no reset changes.
       The integration notes said windows before the priming event raise no
       ``beam_ovf``.
     - minor
     - The documents state what the RTL does: the copy takes a write one edge ahead, the
       settings clear one edge after ``RUN``, the release rule of R1, the turn of R3,
       and windows before the priming event are dropped and counted.
     - Run ``repairs``, ``events_before_priming`` (``beam_ovf`` and ``DROP_COUNT``).
